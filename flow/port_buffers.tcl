# ----------------------------------------------------------------------
# port_buffers.tcl    A buffer at every port that meets logic directly
# ----------------------------------------------------------------------

# The reset ports are held during global placement and the scan ports are stitched
# after it, so the port buffering of the stock flow passes them by.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set added  {}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    if {[$bterm getName] in $clock_ports} continue

    set inner [$net getITerms]
    if {[llength $inner] == 0 || ([llength $inner] == 1 && [is_buffer [[lindex $inner 0] getInst]])} continue

    # The port keeps its net, and the cells behind it move to a new one
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $master "port_buffer_[llength $added]"]
    set moved  [odb::dbNet_create $block "port_net_[llength $added]"]
    foreach iterm $inner {
        $iterm disconnect
        $iterm connect $moved
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $moved
    } else {
        [$buffer findITerm A] connect $moved
        [$buffer findITerm X] connect $net
    }

    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend added $name
}

# Timing repair removes buffers it finds of no use, these too
foreach index [lsort -integer [lsearch -all $added *]] {
    set_dont_touch [get_cells port_buffer_$index]
}

global_connect
detailed_placement
puts "Port buffers added: [llength $added] ([join $added {, }])"
