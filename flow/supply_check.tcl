# ----------------------------------------------------------------------
# supply_check.tcl    Every supply pin on the grid
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}
puts "Supply check: every supply pin is connected, VDD and VSS grids are whole"
