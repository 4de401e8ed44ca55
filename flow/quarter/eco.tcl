# ----------------------------------------------------------------------
# eco.tcl    Setup ECO on the routed quarter
# ----------------------------------------------------------------------

set target_ns   $::env(ECO_SETUP_TARGET)
set cap_scale   $::env(ECO_CAP_SCALE)
set result_dir  $::env(ECO_DIR)
set report_file $::env(ECO_REPORT)
file mkdir $result_dir
set report [open $report_file w]

proc note {text} {
    upvar #0 report report
    puts $report $text
    puts "ECO $text"
}

# ----------------------------------------------------------------------
# Slow corner on extracted wires, capacitance scaled as sign-off does
# ----------------------------------------------------------------------
# The extraction rules are nominal. Sign-off writes the slow corner's SPEF
# with the capacitance unit raised by ECO_CAP_SCALE, so the same is done here
# to the header of a nominal SPEF, which scales ground and coupling alike.
proc time_slow_corner {name} {
    upvar #0 result_dir result_dir cap_scale cap_scale
    set nominal $result_dir/$name.nominal.spef
    set scaled  $result_dir/$name.slow.spef
    foreach {layer ohms} $::env(ECO_CUT_OHMS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal

    set in  [open $nominal r]
    set out [open $scaled w]
    set header 1
    while {[gets $in line] >= 0} {
        if {$header && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $cap_scale}] $unit"
            set header 0
        }
        puts $out $line
    }
    close $in
    close $out
    file delete $nominal

    read_spef $scaled
}

proc setup_ends {limit} {
    sta::find_timing_paths -path_delay max -slack_max $limit \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack
}

proc end_name {path_end} {
    get_full_name [[$path_end path] pin]
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
time_slow_corner before

set block [ord::get_db_block]
set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set ends_before [llength [setup_ends 0]]
note [format "before: setup WNS %.3f ns, %d failing endpoints, target %.3f ns" $wns_before $ends_before $target_ns]

# A layout that already meets the target passes through unchanged
if {[llength [setup_ends $target_ns]] == 0} {
    write_db $result_dir/6_1_fill.odb
    close $report
    exit 0
}

# ----------------------------------------------------------------------
# Cells that may drive after the change
# ----------------------------------------------------------------------
proc usable {cell_name} {
    foreach pattern $::env(ECO_DONT_USE) {
        if {[string match $pattern $cell_name]} { return 0 }
    }
    expr {![string match *dlygate* $cell_name]}
}

proc cell_area {lib_cell} {
    set master [[ord::get_db] findMaster [get_name $lib_cell]]
    expr {[$master getWidth] * [$master getHeight]}
}

# ----------------------------------------------------------------------
# Upsize the drivers of the failing paths
# ----------------------------------------------------------------------
# Every driver on a failing path is tried at each larger equivalent, with the
# scaled parasitics of its nets kept, and the endpoint slack decides. The
# driver that gains most is changed first. Of its candidates the smallest
# within 10 ps of the best is kept, because a larger input loads the stage before.
proc best_size {inst end_pin} {
    set original [get_property $inst liberty_cell]
    set original_area [cell_area $original]
    set baseline [get_property $end_pin slack_max]

    set trials {}
    regsub {_[0-9]+$} [get_name $original] {} family
    foreach candidate [get_lib_cells */${family}_*] {
        if {![usable [get_name $candidate]]} continue
        if {![sta::equiv_cells $original $candidate]} continue
        if {[cell_area $candidate] <= $original_area} continue
        replace_cell $inst $candidate
        lappend trials [list $candidate [get_property $end_pin slack_max] [cell_area $candidate]]
    }
    replace_cell $inst $original
    if {[llength $trials] == 0} { return {} }

    set best $baseline
    foreach trial $trials {
        if {[lindex $trial 1] > $best} { set best [lindex $trial 1] }
    }
    foreach trial [lsort -real -index 2 $trials] {
        if {[lindex $trial 1] >= $best - 0.010} {
            return [list [expr {[lindex $trial 1] - $baseline}] [lindex $trial 0] $baseline [lindex $trial 1]]
        }
    }
}

set resized [dict create]
foreach path_end [setup_ends $target_ns] {
    set endpoint [end_name $path_end]
    if {[[$path_end pin] is_top_level_port]} {
        set end_pin [get_ports $endpoint]
    } else {
        set end_pin [get_pins $endpoint]
    }

    for {set step 0} {$step < 6} {incr step} {
        if {[get_property $end_pin slack_max] >= $target_ns} break
        set worst [lindex [sta::find_timing_paths -to $end_pin -path_delay max] 0]

        set best {}
        set best_gain 0.005
        foreach pin [[$worst path] pins] {
            if {[$pin is_top_level_port] || ![$pin is_driver]} continue
            set inst [$pin instance]
            if {[get_property $inst is_macro]} continue
            set trial [best_size $inst $end_pin]
            if {[llength $trial] && [lindex $trial 0] > $best_gain} {
                set best_gain [lindex $trial 0]
                set best [linsert $trial 0 $inst $pin]
            }
        }
        if {[llength $best] == 0} break

        lassign $best inst pin gain cell slack_before slack_after
        set name [get_full_name $inst]
        set original [get_name [get_property $inst liberty_cell]]
        replace_cell $inst $cell
        if {![dict exists $resized $name]} {
            dict set resized $name $original
        }
        note [format "  %-22s %-14s -> %-14s net %-12s %6.1f fF  %s %.3f -> %.3f" \
            $name $original [get_name $cell] [get_full_name [$pin net]] \
            [expr {[sta::Net_capacitance [$pin net] [sta::cmd_scene] max] * 1e15}] \
            $endpoint $slack_before $slack_after]
    }
}

set wns_sized [sta::time_sta_ui [sta::worst_slack_cmd max]]
note [format "sized: setup WNS %.3f ns, %d cells resized, %d failing endpoints" \
    $wns_sized [dict size $resized] [llength [setup_ends 0]]]
if {[dict size $resized] == 0} {
    note "no driver on a failing path could be upsized"
    close $report
    exit 1
}

# Take the original cells back, so that the router sees the change as its own edit
set chosen_cells [dict create]
dict for {name original} $resized {
    set inst [get_cells $name]
    dict set chosen_cells $name [get_name [get_property $inst liberty_cell]]
    replace_cell $inst [get_lib_cells */$original]
}

# ----------------------------------------------------------------------
# Legalize, route the touched nets, fill
# ----------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/quarter/route_layers.tcl
source flow/quarter/global_route.tcl

# Fill again with the masters that the flow placed
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && [lsearch -exact $fill_masters [$master getName]] < 0} {
        lappend fill_masters [$master getName]
    }
}
remove_fillers
global_route -start_incremental

dict for {name cell} $chosen_cells {
    replace_cell [get_cells $name] [get_lib_cells */$cell]
}

# The resized cells and the placed cells within 20 um of them may move, so
# that a larger cell beside fixed port registers finds room; every cell that
# moved has its nets routed again
set reach [expr {20 * [$block getDefUnits]}]
set windows {}
dict for {name cell} $chosen_cells {
    set box [[$block findInst $name] getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set before [$inst getName] [$inst getLocation]
    if {[dict exists $chosen_cells [$inst getName]]} continue
    set box [$inst getBBox]
    set near 0
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set near 1
            break
        }
    }
    if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved [dict keys $chosen_cells]
dict for {name location} $before {
    if {[[$block findInst $name] getLocation] ne $location && $name ni $moved} {
        lappend moved $name
    }
}
set touched 0
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
note "cells moved: [llength $moved], nets rerouted: $touched"

global_route -end_incremental -congestion_report_file $result_dir/eco_congestion.rpt

detailed_route -output_drc $result_dir/eco_route_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $result_dir/eco_route_drc.rpt -verbose 1
    incr antenna_rounds
}

filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Result at the slow corner, then the database for the final report
# ----------------------------------------------------------------------
time_slow_corner after
set wns_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
note [format "after: setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
    $wns_after $tns_after [llength [setup_ends 0]]]
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} >> $report_file.paths

write_db $result_dir/6_1_fill.odb
close $report
