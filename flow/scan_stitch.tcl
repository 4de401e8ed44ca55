# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Chains 0 to 7 run on clk, chain 8 on ring_clk
set chain_clocks {clk clk clk clk clk clk clk clk ring_clk}
set column_width [expr {round(30.0 * $dbu)}]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next [net_of $driver CLK]
        if {$next eq "NULL"} {
            set next [net_of $driver A]
        }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Columns of a group from west to east, each run down and the next up
proc serpentine {flops column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set column [expr {$x / $column_width}]
        lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc input_terms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The net that a net's buffers and inverter pairs lead to, where a net feeds one of them alone
proc through_buffers {net} {
    while {$net ne "NULL"} {
        set loads [input_terms $net]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [net_of $inst X]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [net_of $inst Y]
        } else {
            break
        }
    }
    return $net
}

# The pin that feeds a port: the input of its port buffer, or the port itself
proc port_feed {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

# A lockup latch, open while its clock is low, placed at a pin and fed from a net;
# the loads given move onto its output
proc lockup_latch {name clock_net source near loads} {
    set block [ord::get_db_block]
    set box  [$near getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {[$box yMax] + 3780}]
    set latch [new_cell sg13g2_dllrq_1 $name $x $y]
    set tie   [new_cell sg13g2_tiehi ${name}_tie [expr {$x + 7680}] $y]
    set high  [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm D] connect $source
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# ----------------------------------------------------------------------
# Scan flip-flops by clock and place
# ----------------------------------------------------------------------
foreach clock [lsort -unique $chain_clocks] {
    set flops($clock) {}
}
set others 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [net_of $inst CLK]]
    if {[info exists flops($clock)]} {
        lappend flops($clock) [list [lindex [centre $inst] 0] $inst]
    } else {
        incr others
    }
}
if {$others > 0} {
    error "$others scan flip-flops are clocked from neither clk nor ring_clk"
}

# Each clock's flip-flops are cut into equal slices from west to east, one slice a chain
foreach clock [lsort -unique $chain_clocks] {
    set chains [llength [lsearch -all $chain_clocks $clock]]
    set sorted [lsort -integer -index 0 $flops($clock)]
    set total [llength $sorted]
    set slice 0
    foreach index [lsearch -all $chain_clocks $clock] {
        set first [expr {$total * $slice / $chains}]
        set last  [expr {$total * ($slice + 1) / $chains - 1}]
        set members($index) [serpentine [lmap entry [lrange $sorted $first $last] {lindex $entry 1}] $column_width]
        incr slice
    }
}

# ----------------------------------------------------------------------
# Own flip-flops of each chain, in front of the scan output
# ----------------------------------------------------------------------
# In a quarter the scan input feeds nothing and a tie drives the scan output, so
# the flip-flops run from one to the other. At the top the RTL chains the scan input
# through the four quarters to the scan output, and the top's flip-flops, in the
# shared logic at the east end, go behind a lockup latch after the last quarter.
set latches 0
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set clock_net [[$block findBTerm [lindex $chain_clocks $index]] getNet]
    set head [through_buffers [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set port [$block findBTerm "scan_out\[$index\]"]

    if {[llength [input_terms $head]] == 0} {
        set net $head
        set old [$port getNet]
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        $port disconnect
        odb::dbNet_destroy $old
        set feed $port
    } else {
        set feed [port_feed $port]
        set source [$feed getNet]
        set near $feed
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set near $iterm
            }
        }
        $feed disconnect
        set net [lockup_latch "scan_lockup_${index}_exit" $clock_net $source $near {}]
        incr latches
    }

    foreach inst $members($index) {
        set scan [$inst findITerm SCD]
        $scan disconnect
        $scan connect $net
        set net [net_of $inst Q]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $net
        }
    }
    $feed connect $net
    puts [format "Scan chain %d on %s: %d flip-flops" $index [lindex $chain_clocks $index] [llength $members($index)]]
}

# ----------------------------------------------------------------------
# Lockup latches between hardened blocks
# ----------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index] || [$iterm getNet] eq "NULL"} continue
        set net [through_buffers [$iterm getNet]]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
                lappend loads $load
            }
        }
        if {[llength $loads] == 0} continue
        set clock_net [[$block findBTerm [lindex $chain_clocks $index]] getNet]
        lockup_latch "scan_lockup_${index}_[$inst getName]" $clock_net $net [lindex $loads 0] $loads
        incr latches
    }
}

# The new cells join the supply nets
global_connect
puts "Scan stitching: [llength $chain_clocks] chains, $latches lockup latches"
