# ----------------------------------------------------------------------
# boundary_diodes.tcl    Antenna diodes at the quarters' pins
# ----------------------------------------------------------------------

# The router judges a net across a quarter's edge only by the antenna areas
# that the abstract gives for the pin, while the layout check of the merged
# GDS counts the gates inside, and a diode joined only through a higher metal
# does not protect a lower one. A diode goes beside each quarter input pin and
# beside each top-level gate that a quarter output drives, so that long
# top-level nets across the boundary pass both checks.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::boundary_diodes 0

proc add_boundary_diode {block diode net x y} {
    set inst [odb::dbInst_create $block $diode "boundary_diode_$::boundary_diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::boundary_diodes
}

# Just outside the quarter's nearest edge, in the top's rows
proc outside_point {inst pin_box dbu} {
    set box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {round(2.0 * $dbu)}]
    set to_north [expr {[$box yMax] - $y}]
    set to_south [expr {$y - [$box yMin]}]
    set to_east  [expr {[$box xMax] - $x}]
    set to_west  [expr {$x - [$box xMin]}]
    set nearest [lindex [lsort -integer [list $to_north $to_south $to_east $to_west]] 0]
    if {$nearest == $to_north} {
        return [list $x [expr {[$box yMax] + $gap}]]
    } elseif {$nearest == $to_south} {
        return [list $x [expr {[$box yMin] - $gap - round(3.78 * $dbu)}]]
    } elseif {$nearest == $to_east} {
        return [list [expr {[$box xMax] + $gap}] $y]
    }
    return [list [expr {[$box xMin] - $gap - round(1.44 * $dbu)}] $y]
}

foreach inst [$block getInsts] {
    if {![string match u_quarter_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [outside_point $inst [$iterm getBBox] $dbu] x y
            add_boundary_diode $block $diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]} {
                    set box [$load getBBox]
                    add_boundary_diode $block $diode $net [$box xMin] [$box yMin]
                }
            }
        }
    }
}
puts "Boundary diodes: $::boundary_diodes"

global_connect
detailed_placement
check_placement
