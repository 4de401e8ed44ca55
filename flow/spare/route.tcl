# ----------------------------------------------------------------------
# route.tcl    Detailed route of the tie nets, antennas and fill
# ----------------------------------------------------------------------

set result_dir  $::env(SPARE_DIR)
set report_file $::env(SPARE_REPORT)
set level       $::env(LEVEL)
set report [open $report_file w]

proc note {text} {
    upvar #0 report report
    puts $report $text
    puts "SPARE $text"
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $result_dir/spare_grt.odb
set db    [ord::get_db]
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$level/route_layers.tcl
source flow/$level/global_route.tcl

detailed_route -output_drc $result_dir/spare_route_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $result_dir/spare_route_drc.rpt -verbose 1
    incr antenna_rounds
}
note "antenna repair rounds: $antenna_rounds"

# Fillers of the start database where no new cell stands, then new ones,
# named fill_spare_*, in the gaps that are left
set fill_file [open $result_dir/fill_masters.txt r]
set fill_masters [string trim [read $fill_file]]
close $fill_file

set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set filler_file [open $result_dir/fillers.txt r]
set kept 0
set dropped 0
while {[gets $filler_file filler] >= 0} {
    lassign $filler name master orient x0 y0 x1 y1
    set free 1
    if {[dict exists $taken $y0]} {
        foreach span [dict get $taken $y0] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr kept
}
close $filler_file
note "fillers: $dropped taken out for spares, $kept kept"

filler_placement -prefix fill_spare_ $fill_masters
global_connect
check_placement -verbose

write_db $result_dir/6_1_fill.odb
close $report
