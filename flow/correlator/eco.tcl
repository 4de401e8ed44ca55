# ----------------------------------------------------------------------
# eco.tcl    Capacitance and setup ECO on the routed top
# ----------------------------------------------------------------------

# Timed with the flow's constraints (constraints/correlator_flow.sdc), so that
# the ECO holds the top's reset trunks to the quarter pins within their 3.2 ns
# bound too: on run 077 rst_n reached u_quarter_0 at 3.39 ns in the flow and
# 3.94 ns flat, against the 3.633 ns that the quarter's own bound leaves.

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
proc time_slow_corner {name} {
    upvar #0 result_dir result_dir cap_scale cap_scale
    set nominal $result_dir/$name.nominal.spef
    set scaled  $result_dir/$name.slow.spef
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

# Output pins of standard cells over their capacitance limit, with the load
# and the limit. Macro pins without a limit in their Liberty are left out.
proc capacitance_violators {} {
    with_output_to_variable text {
        report_check_types -max_capacitance -violators
    }
    set violators {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit load slack]} continue
        if {$limit == 0.0} continue
        set inst [[get_pins $pin] instance]
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
        lappend violators [list $pin $limit $load]
    }
    return $violators
}

# Pins over their slew limit, with the limit and the slew
proc slew_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set violators {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} continue
        if {[lsearch -exact -index 0 $violators $pin] >= 0} continue
        lappend violators [list $pin $limit $slew]
    }
    return $violators
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(BLOCK_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc constraints/correlator_eco.sdc
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
time_slow_corner before

set block [ord::get_db_block]
set before [capacitance_violators]
set slow_pins [slew_violators]
note [format "before: %d pins over their capacitance limit, %d over their slew limit, setup WNS %.3f ns" \
    [llength $before] [llength $slow_pins] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

set target_ns $::env(ECO_SETUP_TARGET)
# Flat timing counts the top's port delays from the mean clock arrival over
# every register, the quarters' included, which lay 0.11 to 0.17 ns before the
# top's own mean on run 074, where stub_lane[30] then missed flat by 0.069 ns
# behind an inv_1 that the ECO's own timing had passed. Paths to the top's
# output ports are therefore taken up to 0.25 ns.
set port_target_ns 0.25
proc setup_ends {limit} {
    sta::find_timing_paths -path_delay max -slack_max $limit \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack
}

# Endpoints under their target, each with its target: every endpoint under
# the general one, and the top's output ports under theirs
proc eco_ends {target port_target} {
    set ends {}
    foreach path_end [setup_ends [expr {max($target, $port_target)}]] {
        set pin [[$path_end path] pin]
        set limit [expr {[$pin is_top_level_port] ? $port_target : $target}]
        if {[sta::time_sta_ui [$path_end slack]] < $limit} {
            lappend ends [list [get_full_name $pin] [$pin is_top_level_port] $limit]
        }
    }
    return $ends
}
# Delay cells in front of quarter clk pins, chosen by flow/correlator/clock_plan.tcl:
# one line a cell, the quarter pin and the cell, nearest the driver first
set clock_plan {}
set stream [open $::env(CLOCK_PLAN) r]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+/clk) (sg13g2_buf_[0-9]+)$} $line -> pin cell]} {
        error "ECO: unparsed line of $::env(CLOCK_PLAN): $line"
    }
    lappend clock_plan [list $pin $cell]
}
close $stream
note "clock plan: [llength $clock_plan] delay cells"

set violated [expr {[llength $before] > 0 || [llength $slow_pins] > 0 || [llength [eco_ends $target_ns $port_target_ns]] > 0}]
if {!$violated && [llength $clock_plan] == 0} {
    write_db $result_dir/6_1_fill.odb
    close $report
    exit 0
}

# ----------------------------------------------------------------------
# Each driver over its limit takes the smallest larger equivalent that
# meets it, with the scaled parasitics of its net kept
# ----------------------------------------------------------------------
proc cell_area {lib_cell} {
    set master [[ord::get_db] findMaster [get_name $lib_cell]]
    expr {[$master getWidth] * [$master getHeight]}
}

set chosen_cells [dict create]
set original_cells [dict create]
foreach inst [get_cells *] {
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
    set cell [get_property $inst liberty_cell]
    if {$cell ne ""} {
        dict set original_cells [get_full_name $inst] [get_name $cell]
    }
}
foreach violator $before {
    lassign $violator pin limit load
    set inst [[get_pins $pin] instance]
    set name [get_full_name $inst]
    set original [get_property $inst liberty_cell]
    regsub {_[0-9]+$} [get_name $original] {} family
    set candidates {}
    foreach candidate [get_lib_cells */${family}_*] {
        if {![sta::equiv_cells $original $candidate]} continue
        if {[cell_area $candidate] <= [cell_area $original]} continue
        lappend candidates [list $candidate [cell_area $candidate]]
    }
    set fixed 0
    foreach candidate [lsort -real -index 1 $candidates] {
        replace_cell $inst [lindex $candidate 0]
        set still 0
        foreach other [capacitance_violators] {
            if {[lindex $other 0] eq $pin} { set still 1 }
        }
        if {!$still} {
            dict set chosen_cells $name [get_name [lindex $candidate 0]]
            note [format "  %-22s %-14s -> %-14s %s %.3f pF, limit %.3f pF" $name \
                [get_name $original] [get_name [lindex $candidate 0]] $pin $load $limit]
            set fixed 1
            break
        }
    }
    replace_cell $inst $original
    if {!$fixed} {
        note "  $name: no equivalent meets the limit at $pin"
    }
}
# ----------------------------------------------------------------------
# Each net whose load pin is over its slew limit: its driver takes the
# smallest larger equivalent under which the pin meets it
# ----------------------------------------------------------------------
dict for {name cell} $chosen_cells {
    replace_cell [get_cells $name] [get_lib_cells */$cell]
}
foreach violator $slow_pins {
    lassign $violator pin limit slew
    set sta_pin [get_pins $pin]
    set driver [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        note "  $pin: no single driver"
        continue
    }
    set inst [$driver instance]
    set name [get_full_name $inst]
    set original [get_property $inst liberty_cell]
    regsub {_[0-9]+$} [get_name $original] {} family
    set candidates {}
    foreach candidate [get_lib_cells */${family}_*] {
        if {![sta::equiv_cells $original $candidate]} continue
        if {[cell_area $candidate] <= [cell_area $original]} continue
        lappend candidates [list $candidate [cell_area $candidate]]
    }
    set fixed 0
    foreach candidate [lsort -real -index 1 $candidates] {
        replace_cell $inst [lindex $candidate 0]
        if {[get_property $sta_pin slew_max] <= $limit} {
            dict set chosen_cells $name [get_name [lindex $candidate 0]]
            note [format "  %-22s %-14s -> %-14s %s slew %.3f ns, limit %.3f ns" $name \
                [get_name $original] [get_name [lindex $candidate 0]] $pin $slew $limit]
            set fixed 1
            break
        }
    }
    if {!$fixed} {
        replace_cell $inst $original
        note "  $name: no equivalent brings $pin under its slew limit"
    }
}
dict for {name cell} $chosen_cells {
    replace_cell [get_cells $name] [get_lib_cells */[dict get $original_cells $name]]
}

# ----------------------------------------------------------------------
# Setup: the drivers of each path under the target are tried at each
# larger equivalent, and the one that gains most is changed first
# ----------------------------------------------------------------------
proc usable {cell_name} {
    foreach pattern $::env(ECO_DONT_USE) {
        if {[string match $pattern $cell_name]} { return 0 }
    }
    expr {![string match *dlygate* $cell_name]}
}

proc best_size {inst end_pin} {
    set original [get_property $inst liberty_cell]
    set baseline [get_property $end_pin slack_max]
    set best {}
    set best_slack $baseline
    regsub {_[0-9]+$} [get_name $original] {} family
    foreach candidate [get_lib_cells */${family}_*] {
        if {![usable [get_name $candidate]]} continue
        if {![sta::equiv_cells $original $candidate]} continue
        if {[cell_area $candidate] <= [cell_area $original]} continue
        replace_cell $inst $candidate
        set slack [get_property $end_pin slack_max]
        if {$slack > $best_slack + 0.005 && [llength [capacitance_violators]] == 0} {
            set best_slack $slack
            set best $candidate
        }
    }
    replace_cell $inst $original
    if {$best eq ""} { return {} }
    return [list [expr {$best_slack - $baseline}] $best $baseline $best_slack]
}

dict for {name cell} $chosen_cells {
    replace_cell [get_cells $name] [get_lib_cells */$cell]
}
foreach end [eco_ends $target_ns $port_target_ns] {
    lassign $end endpoint is_port limit
    set end_pin [expr {$is_port ? [get_ports $endpoint] : [get_pins $endpoint]}]
    for {set step 0} {$step < 6} {incr step} {
        if {[get_property $end_pin slack_max] >= $limit} break
        set worst [lindex [sta::find_timing_paths -to $end_pin -path_delay max] 0]
        set best {}
        set best_gain 0.005
        foreach pin [[$worst path] pins] {
            if {[$pin is_top_level_port] || ![$pin is_driver]} continue
            set inst [$pin instance]
            if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
            # The port buffers are held as they are
            if {[[$block findInst [get_full_name $inst]] isDoNotTouch]} continue
            set trial [best_size $inst $end_pin]
            if {[llength $trial] && [lindex $trial 0] > $best_gain} {
                set best_gain [lindex $trial 0]
                set best [linsert $trial 0 $inst]
            }
        }
        if {[llength $best] == 0} break
        lassign $best inst gain cell slack_before slack_after
        set name [get_full_name $inst]
        set original [get_name [get_property $inst liberty_cell]]
        replace_cell $inst $cell
        dict set chosen_cells $name [get_name $cell]
        note [format "  %-22s %-14s -> %-14s %s %.3f -> %.3f ns" $name $original [get_name $cell] $endpoint $slack_before $slack_after]
    }
}
note [format "sized: setup WNS %.3f ns, %d cells resized" [sta::time_sta_ui [sta::worst_slack_cmd max]] [dict size $chosen_cells]]

# The changes are taken back here and made again once the router has the nets
dict for {name cell} $chosen_cells {
    set inst [get_cells $name]
    set original [dict get $original_cells $name]
    replace_cell $inst [get_lib_cells */$original]
}

if {$violated && [dict size $chosen_cells] == 0} {
    note "no driver could be resized"
    close $report
    exit 1
}

# ----------------------------------------------------------------------
# Legalize, route the touched nets, fill
# ----------------------------------------------------------------------
source flow/correlator/route_layers.tcl
source flow/correlator/global_route.tcl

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

# Scan outputs driven by flip-flops with reset
source flow/scan_end.tcl
set scan_nets [scan_end_fix $block]

# Only the resized cells may move. The database escapes the brackets of a
# name that are not a bus index, the timer does not (run 077: a resized
# u_broadcast.write_address_launch[5] was locked and overlapped its neighbour)
set chosen_plain [dict create]
dict for {name cell} $chosen_cells {
    dict set chosen_plain [string map {\\ {}} $name] $cell
}

# The planned delay cells go in series at each quarter pin, the last nearest
# the pin, and may move like the resized cells
proc clock_insert {block pin_name master name} {
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $inner setSigType CLOCK
    $iterm disconnect
    foreach cell_pin [$inst getITerms] {
        set mterm [$cell_pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $cell_pin connect $net
        } else {
            $cell_pin connect $inner
        }
    }
    $iterm connect $inner
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}
set clock_cells {}
foreach entry $clock_plan {
    lassign $entry pin cell
    set name clock_eco_[llength $clock_cells]
    set inst [clock_insert $block $pin [[ord::get_db] findMaster $cell] $name]
    set_dont_touch [get_cells $name]
    lappend clock_cells $name
    dict set chosen_plain $name $cell
    note "  $name $cell in front of $pin"
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $chosen_plain [string map {\\ {}} [$inst getName]]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
dict for {name cell} $chosen_plain {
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
foreach net $scan_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
note "nets rerouted: $touched"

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
set quarter_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "quarter"} {
        lappend quarter_pins [$inst getName]/clk
    }
}
set clock_times {}
foreach pin [lsort $quarter_pins] {
    lappend clock_times [format %.3f [get_property [get_pins $pin] arrival_max_rise]]
}
set dbu [$block getDefUnits]
foreach name $clock_cells {
    set box [[$block findInst $name] getBBox]
    note [format "  %s at (%.2f, %.2f) um" $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
note "quarter clk pins, late arrival at slow: [join $clock_times { }]"
set after [capacitance_violators]
note [format "after: %d pins over their capacitance limit, %d over their slew limit, setup WNS %.3f ns" \
    [llength $after] [llength [slew_violators]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

write_db $result_dir/6_1_fill.odb
close $report
