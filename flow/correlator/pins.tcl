# ----------------------------------------------------------------------
# pins.tcl    Top-level pins: hits north, the rest east
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set north  [expr {double([$die yMax]) / $dbu}]

proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

proc bit_index {name} {
    regexp {\[([0-9]+)\]$} $name -> index
    return $index
}

# ----------------------------------------------------------------------
# Hits on the north edge, each group over its column
# ----------------------------------------------------------------------
# Column c is centred at 100 c + 50. Pins snap to the shifted Metal4 tracks, which puts
# each one exactly over the matching quarter pin.
set hit_pitch 0.96
foreach name [port_bits {hit\[*}] {
    set index  [bit_index $name]
    set column [expr {$index / 16}]
    set row    [expr {$index % 16}]
    set x [expr {100.0 * $column + 50.0 + ($row - 7.5) * $hit_pitch}]
    set x [expr {round(($x - 0.12) / 0.48) * 0.48 + 0.12}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $north] -pin_size {0.20 0.80} -force_to_die_boundary
}

# ----------------------------------------------------------------------
# Everything else on the east edge, in the band above the quarters
# ----------------------------------------------------------------------
set east {}
foreach pattern {
    stub_lane* l1_lane* scan_out* ring_out*
    scan_en test_mode rst_n clk ring_clk ring_rst_n
    ring_in* scan_in* trigger crossing_sync strip_lane*
} {
    foreach name [port_bits $pattern] {
        if {$name ni $east} {
            lappend east $name
        }
    }
}

set quarter_height 0.0
foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster quarter]
    if {$master ne "NULL"} {
        set quarter_height [expr {double([$master getHeight]) / $dbu}]
    }
}
set east_pitch 1.68
set middle [expr {($quarter_height + $north) / 2.0}]
set y [expr {round(($middle - [llength $east] * $east_pitch / 2.0) / 0.42) * 0.42}]
foreach name $east {
    place_pin -pin_name $name -layer Metal3 -location [list $width $y] -pin_size {0.80 0.20} -force_to_die_boundary
    set y [expr {$y + $east_pitch}]
}

puts "Top pins: [llength [port_bits {hit\[*}]] hits on the north edge, [llength $east] on the east edge up to y = [format %.1f $y] um"
