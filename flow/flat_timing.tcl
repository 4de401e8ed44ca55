# ----------------------------------------------------------------------
# flat_timing.tcl    Extraction per level, flat timing across both
# ----------------------------------------------------------------------

set_thread_count 4

# ----------------------------------------------------------------------
# Extraction of one level, scaled for each corner
# ----------------------------------------------------------------------
# The extraction rules are nominal. Each corner's copy gets its capacitance
# unit scaled in the header, which scales ground and coupling alike and
# leaves the resistance nominal.
if {$::env(STEP) eq "extract"} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)

    # Cut resistances of the technology LEF, in place of the 2 ohm estimates in the database
    foreach {layer ohms} $::env(CUT_OHMS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(SPEF_BASE)_nominal.spef
    write_spef $nominal

    foreach {corner scale} $::env(CAP_SCALES) {
        set in  [open $nominal r]
        set out [open $::env(SPEF_BASE)_$corner.spef w]
        set scaled 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
                puts $out "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
                break
            }
            puts $out $line
        }
        fcopy $in $out
        close $in
        close $out
        if {!$scaled} {
            error "no *C_UNIT line in $nominal"
        }
        puts "FLAT extracted $::env(SPEF_BASE)_$corner.spef, capacitance x $scale"
    }
    file delete $nominal
    exit 0
}

# ----------------------------------------------------------------------
# Both levels at one corner, clocks propagated
# ----------------------------------------------------------------------
set corner $::env(CORNER)
set block  $::env(BLOCK)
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
note "libraries $::env(LIBS)"
note "netlists $::env(TOP_NETLIST) $::env(BLOCK_NETLIST)"
note "parasitics $::env(TOP_SPEF) $::env(BLOCK_SPEF)"
note "constraints $::env(SDC)"
note "instances $instances"

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    lappend unannotated $driver
}
note "unannotated_drivers [llength $unannotated] $unannotated"

# ----------------------------------------------------------------------
# Mean clock arrival, from which the port delays count
# ----------------------------------------------------------------------
# Read flat, the top's constraints take the mean over the blocks' registers
# too, while the top's own sign-off sees only its own registers. Linked from
# Liberty alone, a memory shows as is_memory and not as is_macro.
foreach clock [all_clocks] {
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set scope top
        foreach instance $instances {
            if {[string match $instance/* [get_full_name $pin]]} {
                set scope $instance
                break
            }
        }
        dict lappend arrivals all $arrival
        dict lappend arrivals $scope $arrival
    }
    set line "clock_mean [get_name $clock]"
    foreach scope [concat all top $instances] {
        set values [dict get $arrivals $scope]
        append line [format " %s %.3f" $scope [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    note $line
}

# ----------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------
if {$corner eq "slow"} {
    set side max
    set check setup
} else {
    set side min
    set check hold
}

# A group name with a space matches nothing as -path_group and lets every
# path through, so the path ends are sorted by their own group instead.
set worst_ends   [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
set failing_ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $worst_ends {
    set group [$path_end path_group_name]
    set total 0.0
    set failing 0
    foreach failing_end $failing_ends {
        if {[$failing_end path_group_name] ne $group} continue
        set total [expr {$total + [sta::time_sta_ui [$failing_end slack]]}]
        incr failing
    }
    note [format "path_group %s %s wns_ns %.3f tns_ns %.3f failing %d" [string map {" " _} $group] \
        $check [sta::time_sta_ui [$path_end slack]] $total $failing]
}
note [format "design %s wns_ns %.3f tns_ns %.3f" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]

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
set clock_and_mode_ports {clk ring_clk scan_en test_mode}

# Every port of the block but the clocks and mode inputs falls in one group
set reference [lindex $instances 0]
set grouped {}
dict for {group patterns} $port_groups {
    set names [lmap pin [get_pins [lmap pattern $patterns { string cat $reference/ $pattern }]] {
        string range [get_full_name $pin] [string length $reference/] end
    }]
    set direction [get_property [lindex [get_pins $reference/[lindex $names 0]] 0] direction]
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

dict for {group patterns} $port_groups {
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
            continue
        }
        note [format "port_slack %s %s %s %.3f from %s to %s" $group $instance $check $worst \
            [get_full_name [[$worst_end startpoint] pin]] [get_full_name [$worst_end pin]]]
        set log [open $paths_file a]
        puts $log "\n==== $group $instance $check\n"
        close $log
        report_checks -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 \
            -fields {capacitance slew fanout} >> $paths_file
    }
}

# ----------------------------------------------------------------------
# Worst paths of the design
# ----------------------------------------------------------------------
close $report
report_checks -path_delay $side -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end >> $::env(REPORT)
report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} >> $::env(REPORT)
