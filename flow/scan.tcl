# ----------------------------------------------------------------------
# scan.tcl    Flip-flops replaced by their scan twins
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# The clock port that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set net NULL
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

# The cell that drives a net, looking through buffers and inverters
proc source_inst {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [pin_net $driver A]
    }
    return NULL
}

proc is_port_net {net} {
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

proc is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# A synchronizer's first stage feeds only the second stage, in its own domain, and samples
# another domain or, in a reset synchronizer, a constant while its clear comes from a port.
# It stays off the chains.
proc first_sync_stage {inst} {
    set own_root [clock_root [pin_net $inst CLK]]
    set output [pin_net $inst Q]
    if {$output eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set next [[lindex $loads 0] getInst]
    if {![is_flop $next] || [[[lindex $loads 0] getMTerm] getName] ne "D" || [clock_root [pin_net $next CLK]] ne $own_root} {
        return 0
    }
    set source [source_inst [pin_net $inst D]]
    if {$source eq "NULL"} {
        return 0
    }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return [is_port_net [pin_net $inst RESET_B]]
    }
    if {[is_flop $source]} {
        return [expr {[clock_root [pin_net $source CLK]] ne $own_root}]
    }
    return [foreign_cone $source $own_root 4]
}

# Whether a gate's inputs reach a flip-flop of another clock within a few gates, as the test
# bypass multiplexer of a reset synchronizer does in front of a synchronizer of another domain
proc foreign_cone {inst own_root depth} {
    if {$depth == 0 || [is_flop $inst]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set source [source_inst [$iterm getNet]]
        if {$source eq "NULL"} {
            continue
        }
        if {[is_flop $source]} {
            if {[clock_root [pin_net $source CLK]] ne $own_root} {
                return 1
            }
        } elseif {[foreign_cone $source $own_root [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(dfrbpq?_[0-9])$} [[$inst getMaster] getName] -> stem]} {
        continue
    }
    if {[first_sync_stage $inst]} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster sg13g2_s$stem]

    # Until the chains are stitched, each scan input holds the flip-flop's own output
    set output [pin_net $inst Q]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_hold"]
        [$inst findITerm Q] connect $output
    }

    # The twin has two more pins, so the cell is built anew under its old name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $output
    incr swapped
}

puts "Scan swap: $swapped flip-flops replaced, [llength $kept] synchronizer first stages kept"
foreach name $kept {
    puts "  kept $name"
}
