# ----------------------------------------------------------------------
# report.tcl    Timing, area and congestion of a placed level
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set report_file $::env(REPORT_DIR)/$::env(STAGE)_$corner.txt
set report [open $report_file w]

proc figure {name value} {
    upvar report report
    puts $report [format "%-28s %s" $name $value]
    puts [format "FIGURE %-21s %s" $name $value]
}

# ----------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------
set libraries [string toupper $corner]_LIBS
foreach lib [concat $::env($libraries) [expr {[info exists ::env(BLOCK_$libraries)] ? $::env(BLOCK_$libraries) : ""}]] {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

puts $report "$::env(LEVEL) $::env(STAGE), $corner corner, placement parasitics, ideal clocks"
puts $report ""

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------
if {$corner eq "slow"} {
    figure setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    figure setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    figure setup_failing_endpoints [llength [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
} else {
    figure hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    figure hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# ----------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure cells $cells
figure cell_area_um2 [format %.0f $cell_area]
figure macro_area_um2 [format %.0f $macro_area]
figure core_um [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
figure utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]

if {[info exists ::env(PLACE_LOG)] && [file exists $::env(PLACE_LOG)]} {
    set log [open $::env(PLACE_LOG)]
    set overflow ""
    foreach line [split [read $log] "\n"] {
        if {[regexp -nocase {overflow[^0-9]*([0-9.]+)} $line -> value]} {
            set overflow $value
        }
    }
    close $log
    figure placement_overflow $overflow
}

# ----------------------------------------------------------------------
# Failing paths
# ----------------------------------------------------------------------
if {$corner eq "slow"} {
    puts $report ""
    puts $report "Worst setup paths (one per endpoint):"
    close $report
    report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end >> $report_file
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout capacitance slew} >> $report_file
} else {
    puts $report ""
    puts $report "Worst hold paths (one per endpoint):"
    close $report
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report_file
}

# ----------------------------------------------------------------------
# Congestion by a global route that is not kept
# ----------------------------------------------------------------------
if {$corner eq "slow" && [info exists ::env(ROUTE_SETTINGS)]} {
    foreach script $::env(ROUTE_SETTINGS) {
        source $script
    }
    global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt
}
