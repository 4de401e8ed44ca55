# ----------------------------------------------------------------------
# place.tcl    Quarter placement settings
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# A band under the north edge is kept half empty, so that the pins find their way in
set band [expr {round(12.0 * $dbu)}]
set blockage [odb::dbBlockage_create $block [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]
$blockage setMaxDensity 50.0

proc is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# Output of a buffer or inverter, or NULL for any other cell. Registers that
# reset to 1 hold their port's value inverted, behind an inverter.
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [$inst findITerm X]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [$inst findITerm Y]
    }
    return NULL
}

# The register whose D pin a net reaches, through buffers and inverters
proc capture_register {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            set output [repeater_output $inst]
            if {$output ne "NULL"} {
                set next [$output getNet]
            }
        }
        set net $next
    }
    return NULL
}

# The register that drives a net, through buffers
proc driving_register {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[is_flop $driver]} {
            return $driver
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# The other register that meets a hit register's output at its first gate
proc mask_register {hit} {
    set hit_net [[$hit findITerm Q] getNet]
    foreach iterm [$hit_net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {D SCD}} continue
        foreach input [[$iterm getInst] getITerms] {
            set net [$input getNet]
            if {![$input isInputSignal] || $net eq "NULL" || $net eq $hit_net} continue
            foreach driver [$net getITerms] {
                set inst [$driver getInst]
                if {[$driver isOutputSignal] && $inst ne $hit && [is_flop $inst]} {
                    return $inst
                }
            }
        }
    }
    return NULL
}

# Groups {x {inst ...}} dealt out over the rows in order of x, each row packed from
# both ends so that every group lies as close to its x as the row allows
proc place_in_rows {groups rows} {
    set count [llength $rows]
    for {set k 0} {$k < $count} {incr k} {
        set lane($k) {}
    }
    set k 0
    foreach group [lsort -integer -index 0 $groups] {
        lappend lane([expr {$k % $count}]) $group
        incr k
    }

    for {set k 0} {$k < $count} {incr k} {
        set row  [lindex $rows $k]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set widths {}
        set xs {}
        set edge [$box xMin]
        foreach group $lane($k) {
            set width 0
            foreach inst [lindex $group 1] {
                incr width [[$inst getMaster] getWidth]
            }
            set x [expr {[$box xMin] + round(double([lindex $group 0] - $width / 2 - [$box xMin]) / $site) * $site}]
            set x [expr {max($x, $edge)}]
            lappend widths $width
            lappend xs $x
            set edge [expr {$x + $width}]
        }
        set edge [$box xMax]
        for {set i [expr {[llength $xs] - 1}]} {$i >= 0} {incr i -1} {
            set x [expr {min([lindex $xs $i], $edge - [lindex $widths $i])}]
            lset xs $i $x
            set edge $x
        }

        foreach group $lane($k) x $xs {
            foreach inst [lindex $group 1] {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                incr x [[$inst getMaster] getWidth]
            }
        }
    }
}

proc pin_x {bterm} {
    set box [$bterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# Rows below the pin band, top first
set rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= [$die yMax] - $band} {
        lappend rows [list [[$row getBBox] yMin] $row]
    }
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]

# ----------------------------------------------------------------------
# Hit and mask registers under their pins
# ----------------------------------------------------------------------
# Left to the placer, hit registers drift along the edge toward the shared logic, up
# to 1,100 um from their columns, and their wires overflow the global route. Each hit
# register is fixed under its pin with its mask register beside it, so that row
# clustering forms under its own columns.
set hit_rows 10
set groups {}
set unpaired 0
foreach bterm [$block getBTerms] {
    if {![regexp {^hit(_west|_east)?\[} [$bterm getName]]} continue
    set hit [capture_register [$bterm getNet]]
    if {$hit eq "NULL"} {
        error "no register captures [$bterm getName]"
    }
    # A mask register that meets two hit registers goes beside the first
    set mask [mask_register $hit]
    if {$mask ne "NULL" && [info exists paired([$mask getName])]} {
        set mask NULL
    }
    if {$mask eq "NULL"} {
        incr unpaired
        lappend groups [list [pin_x $bterm] [list $hit]]
    } else {
        set paired([$mask getName]) 1
        lappend groups [list [pin_x $bterm] [list $hit $mask]]
    }
}
place_in_rows $groups [lrange $rows 0 [expr {$hit_rows - 1}]]
puts "Hit registers: [llength $groups] fixed under their pins in $hit_rows rows, $unpaired without a mask register"

# ----------------------------------------------------------------------
# Other port registers under their pins
# ----------------------------------------------------------------------
# Port registers drift toward the logic they feed, and the top pays for every um on
# its 12 mm broadcast. Each is fixed under its pin below the hit rows, and so are
# both stages of each reset synchronizer. The output registers that reset to 1
# stay with their logic: fixed under the pins as well (run 045), they crowded
# the pin cluster past the router's capacity, and the stub and L1 outputs meet
# their budgets from where the placer puts them.
set port_rows 6
set groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(hit|hit_west|hit_east|scan_in|scan_out)\[} $name] || $name in {clk ring_clk scan_en test_mode}} continue
    set net [$bterm getNet]
    set registers {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        set registers [driving_register $net]
    } elseif {$name in {rst_n ring_rst_n}} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B" && [is_flop [$iterm getInst]]} {
                lappend registers [$iterm getInst]
            }
        }
    } else {
        set registers [capture_register $net]
    }
    set registers [lsearch -all -inline -not $registers NULL]
    if {[llength $registers] > 0} {
        lappend groups [list [pin_x $bterm] $registers]
    }
}
place_in_rows $groups [lrange $rows $hit_rows [expr {$hit_rows + $port_rows - 1}]]
puts "Port registers: [llength $groups] fixed under their pins in $port_rows rows"


# ----------------------------------------------------------------------
# Reset nets held during global placement
# ----------------------------------------------------------------------
# The placer's own repair strings the reset release into chains of buffers along the
# row that miss the recovery time. The reset nets are held until global placement
# ends, and the repair after it buffers them as a tree.
set ::reset_nets {}
set frontier [lmap port {rst_n ring_rst_n} {[$block findBTerm $port] getNet}]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        if {[$net getName] in $::reset_nets} continue
        lappend ::reset_nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_flop $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}
set_dont_touch [get_nets $::reset_nets]
puts "Reset nets held during global placement: [llength $::reset_nets]"
