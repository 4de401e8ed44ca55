# ----------------------------------------------------------------------
# stage_report.tcl    Timing, clock and size of a level behind the tree
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set stage  $::env(STAGE)
set report_file $::env(REPORT_DIR)/${stage}_$corner.txt
set report [open $report_file w]

proc figure {name value} {
    upvar #0 report report
    puts $report [format "%-28s %s" $name $value]
    puts [format "FIGURE %-21s %s" $name $value]
}

# ----------------------------------------------------------------------
# Design at one corner, clocks propagated
# ----------------------------------------------------------------------
set libraries [string toupper $corner]_LIBS
foreach lib [concat $::env($libraries) [expr {[info exists ::env(BLOCK_$libraries)] ? $::env(BLOCK_$libraries) : ""}]] {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
}

puts $report "$::env(LEVEL) $stage, $corner corner, $::env(PARASITICS) parasitics, propagated clocks"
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
    figure hold_failing_endpoints [llength [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}

# ----------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} continue
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    figure ${name}_latency_ns [format "%.3f (min %.3f, max %.3f, %d registers)" \
        $mean [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

# Clock pins of macros and blocks, whose own latency comes on top
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        figure "arrival [get_full_name $pin]" [format %.3f [get_property $pin arrival_max_rise]]
    }
}

# ----------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr clock_cells
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure cells $cells
figure clock_tree_cells $clock_cells
figure cell_area_um2 [format %.0f $cell_area]
figure utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------
# Failing paths
# ----------------------------------------------------------------------
puts $report ""
close $report
if {$corner eq "slow"} {
    report_clock_skew >> $report_file
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end >> $report_file
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {fanout capacitance slew} >> $report_file
} else {
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report_file
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack >> $report_file
}
