# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing across both levels
# ----------------------------------------------------------------------

set_thread_count 4

# ----------------------------------------------------------------------
# Both levels at one corner, clocks propagated
# ----------------------------------------------------------------------
set corner $::env(CORNER)
set block  $::env(BLOCK)
set checks $::env(CHECKS)
set report [open $::env(REPORT) w]
set paths_file $::env(REPORT).paths
close [open $paths_file w]

proc note {text} {
    global report
    puts $report $text
    puts "FLAT $text"
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

set instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
if {[llength $instances] == 0} {
    error "no instance of $block in $::env(TOP)"
}

read_spef $::env(TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(BLOCK_SPEF)
}

# The port budgets count from the mean arrival, so the parasitics come first
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

note "corner $corner"
note "mode $::env(MODE)"
note "checks $checks"
note "libraries $::env(LIBS)"
note "netlists $::env(TOP_NETLIST) $::env(BLOCK_NETLIST)"
note "parasitics $::env(TOP_SPEF) $::env(BLOCK_SPEF)"
note "constraints $::env(SDC)"
note "instances $instances"

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set open_outputs {}
foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    # An output on no net (a spare cell's, left open for a metal fix) has
    # no wire to annotate and no load to time
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 1 && [llength [get_nets -quiet -of_objects $pin]] == 0} {
        lappend open_outputs $driver
        continue
    }
    lappend unannotated $driver
}
note "open_outputs [llength $open_outputs]"
note "unannotated_drivers [llength $unannotated] $unannotated"

proc scope_of {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# ----------------------------------------------------------------------
# Mean clock arrival, from which the port delays count
# ----------------------------------------------------------------------
# Read flat, the top's constraints take the mean over the blocks' registers
# too, while the top's own sign-off sees only its own registers. Linked from
# Liberty alone, a memory shows as is_memory and not as is_macro.
set clock_means [dict create]
foreach clock [all_clocks] {
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        dict lappend arrivals all $arrival
        dict lappend arrivals [scope_of [get_full_name $pin]] $arrival
    }
    set line "clock_mean [get_name $clock]"
    foreach scope [concat all top $instances] {
        set values [dict get $arrivals $scope]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set clock_means [get_name $clock] $scope $mean
        append line [format " %s %.3f" $scope $mean]
    }
    note $line
    note [format "clock_period %s %.3f" [get_name $clock] [get_property $clock period]]
}

# ----------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------
# A group name with a space matches nothing as -path_group and lets every
# path through, so the path ends are sorted by their own group instead.
set sides {setup max hold min}
set latches [lmap cell [all_registers -level_sensitive] { get_full_name $cell }]
note "latches [llength $latches] $latches"

foreach check $checks {
    set side [dict get $sides $check]
    set worst_ends   [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set failing_ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $worst_ends {
        set group [$path_end path_group_name]
        set total 0.0
        set failing 0
        set at_latches 0
        foreach failing_end $failing_ends {
            if {[$failing_end path_group_name] ne $group} continue
            set total [expr {$total + [sta::time_sta_ui [$failing_end slack]]}]
            incr failing
            if {[get_full_name [[$failing_end pin] instance]] in $latches} {
                incr at_latches
            }
        }
        note [format "path_group %s %s wns_ns %.3f tns_ns %.3f failing %d at_latches %d" [string map {" " _} $group] \
            $check [sta::time_sta_ui [$path_end slack]] $total $failing $at_latches]
    }
    note [format "design %s wns_ns %.3f tns_ns %.3f" $check \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# ----------------------------------------------------------------------
# Worst endpoint of each kind and scope
# ----------------------------------------------------------------------
# Latches borrow up to their slack, so the flip-flops' worst is given apart,
# with what the paths launched from the latches have left.
foreach check $checks {
    set side [dict get $sides $check]
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $side -slack_max 2.0 -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[get_property $pin is_port]} {
            set kind port
        } else {
            set cell [$pin instance]
            if {[get_full_name $cell] in $latches} {
                set kind latch
            } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
                set kind memory
            } else {
                set kind flip_flop
            }
        }
        set key "[scope_of [get_full_name $pin]] $kind"
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [get_full_name [[$path_end startpoint] pin]] [get_full_name $pin]]
        }
    }
    foreach scope [concat top $instances] {
        foreach kind {flip_flop latch memory port} {
            if {[dict exists $worst "$scope $kind"]} {
                lassign [dict get $worst "$scope $kind"] slack from to
                note [format "endpoint %s %s %s %.3f from %s to %s" $check $scope $kind $slack $from $to]
            } else {
                note "endpoint $check $scope $kind over 2.0"
            }
        }
    }

    # Paths launched from each latch
    foreach latch $latches {
        set path_end [lindex [find_timing_paths -path_delay $side -from [get_cells $latch] -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            note "latch_launch $check $latch none"
        } else {
            note [format "latch_launch %s %s %.3f to %s" $check $latch [sta::time_sta_ui [$path_end slack]] \
                [get_full_name [$path_end pin]]]
        }
    }
}

# ----------------------------------------------------------------------
# Slack through the block's port groups, each placement
# ----------------------------------------------------------------------
set port_groups {
    hit             {hit[*]}
    hit_neighbour   {hit_west[*] hit_east[*]}
    strip           {strip[*]}
    crossing_phase  {crossing_phase[*]}
    l1_write        {l1_write_address[*]}
    l1_read         {l1_read l1_read_address[*]}
    quarter_index   {quarter_index[*]}
    stub            {stub[*]}
    l1_data         {l1_data[*] l1_valid}
    ring_in         {ring_in[*]}
    ring_out        {ring_out[*]}
    scan_in         {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    scan_out        {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    scan_in_ring    {scan_in[8]}
    scan_out_ring   {scan_out[8]}
    rst_n           {rst_n}
    ring_rst_n      {ring_rst_n}
}
set group_clocks {
    ring_in ring_clk ring_out ring_clk scan_in_ring ring_clk scan_out_ring ring_clk ring_rst_n ring_clk
}
set clock_and_mode_ports {clk ring_clk scan_en test_mode}

# Every port of the block but the clocks and mode inputs falls in one group
set reference [lindex $instances 0]
set grouped {}
set directions [dict create]
dict for {group patterns} $port_groups {
    set names [lmap pin [get_pins [lmap pattern $patterns { string cat $reference/ $pattern }]] {
        string range [get_full_name $pin] [string length $reference/] end
    }]
    set direction [get_property [lindex [get_pins $reference/[lindex $names 0]] 0] direction]
    dict set directions $group $direction
    note "port_group $group $direction pins [llength $names] first [lindex $names 0] patterns $patterns"
    lappend grouped {*}$names
}
set ungrouped {}
foreach pin [get_pins $reference/*] {
    set name [string range [get_full_name $pin] [string length $reference/] end]
    if {$name ni $grouped && $name ni $clock_and_mode_ports} {
        lappend ungrouped $name
    }
}
note "ungrouped_ports [llength $ungrouped] $ungrouped"

# The top's share of a port path, in the terms of the block's own budget:
# for an input, the data arrival at the block pin; for an output, the time
# that the top needs after the pin, each counted from the mean clock arrival
# at the block's registers in that placement. The uncertainty is left out,
# since the block's own timing adds it again.
proc top_share {check direction pin mean period} {
    if {$check eq "setup"} {
        set arrival [get_property $pin arrival_max]
        set slack   [get_property $pin slack_max]
    } else {
        set arrival [get_property $pin arrival_min]
        set slack   [get_property $pin slack_min]
    }
    if {$arrival eq "" || [string match *INF $arrival] || $slack eq "" || [string match *INF $slack]} {
        return ""
    }
    set uncertainty [expr {$check eq "setup" ? 0.25 : 0.05}]
    if {$direction eq "input"} {
        return [expr {$arrival - $mean}]
    }
    if {$check eq "setup"} {
        set required [expr {$arrival + $slack}]
        return [expr {$mean + $period - $uncertainty - $required}]
    }
    set required [expr {$arrival - $slack}]
    return [expr {$mean + $uncertainty - $required}]
}

foreach check $checks {
    set side [dict get $sides $check]
    dict for {group patterns} $port_groups {
        set clock clk
        if {[dict exists $group_clocks $group]} {
            set clock [dict get $group_clocks $group]
        }
        set period [get_property [get_clocks $clock] period]
        foreach instance $instances {
            set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
            set worst ""
            set worst_end {}
            foreach path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_end $path_end
                }
            }
            if {$worst eq ""} {
                note "port_slack $group $instance $check none"
            } else {
                note [format "port_slack %s %s %s %.3f from %s to %s" $group $instance $check $worst \
                    [get_full_name [[$worst_end startpoint] pin]] [get_full_name [$worst_end pin]]]
                set log [open $paths_file a]
                puts $log "\n==== $group $instance $check\n"
                close $log
                report_checks -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 \
                    -fields {capacitance slew fanout} >> $paths_file
            }

            # Largest share for setup, smallest for hold, over the group's pins. The
            # reset bounds run from the port, so their share is the arrival itself.
            set mean [dict get $clock_means $clock $instance]
            if {$group in {rst_n ring_rst_n}} {
                set mean 0.0
            }
            set share ""
            set share_pin ""
            foreach pin $pins {
                set value [top_share $check [dict get $directions $group] $pin $mean $period]
                if {$value eq ""} continue
                if {$share eq "" || ($check eq "setup" && $value > $share) || ($check eq "hold" && $value < $share)} {
                    set share $value
                    set share_pin [get_full_name $pin]
                }
            }
            if {$share eq ""} {
                note "share $group $instance $check none"
            } else {
                note [format "share %s %s %s %.3f at %s" $group $instance $check $share $share_pin]
            }
        }
    }
}

# ----------------------------------------------------------------------
# Endpoints named for correlation with another timer
# ----------------------------------------------------------------------
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    set stream [open $::env(ENDPOINTS) r]
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 3} continue
        lassign $line check from to
        set escape {[ \\[ ] \\]}
        set path_end [lindex [find_timing_paths -path_delay [dict get $sides $check] -through [get_pins [string map $escape $from]] \
            -to [get_pins [string map $escape $to]] -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            note "correlation $check $to none"
        } else {
            note [format "correlation %s %s %.4f" $check $to [sta::time_sta_ui [$path_end slack]]]
        }
    }
    close $stream
}

# ----------------------------------------------------------------------
# Worst paths of the design
# ----------------------------------------------------------------------
close $report
foreach check $checks {
    set side [dict get $sides $check]
    report_checks -path_delay $side -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end >> $::env(REPORT)
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
        -fields {capacitance slew fanout} >> $::env(REPORT)
}
