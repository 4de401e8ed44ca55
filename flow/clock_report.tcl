# ----------------------------------------------------------------------
# clock_report.tcl    Clock insertion and port register skew, both levels
# ----------------------------------------------------------------------

set_thread_count 4

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

set skew_share       $::env(PORT_SKEW_SHARE)
set skew_floor       $::env(PORT_SKEW_FLOOR_NS)
set macro_skew_share $::env(MACRO_PORT_SKEW_SHARE)
set macro_skew_floor $::env(MACRO_PORT_SKEW_FLOOR_NS)
set spread_limit     $::env(PLACEMENT_SPREAD_NS)
set failures {}

puts [format "CLOCK %-12s %-8s %-6s %6s %7s %6s %7s %7s %7s %7s %7s %7s" \
    scope clock corner sinks mean ports min mean max skew off limit]

# ----------------------------------------------------------------------
# Clock arrival at a register pin, midway between early and late
# ----------------------------------------------------------------------
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] ($corner): $text"
    }
    expr {($early + $late) / 2}
}

proc scope_of {name instances} {
    foreach instance $instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# Pins with a timed data arrival; clocks, tied pins and pins held by case analysis have none
proc timed {pins} {
    set found {}
    foreach pin $pins {
        if {[llength [get_property $pin clocks]]} continue
        set time [get_property $pin arrival_max]
        if {$time eq "" || [string match *INF $time]} continue
        lappend found $pin
    }
    return $found
}

# ----------------------------------------------------------------------
# Arrivals of one level, by scope: the level, or the top and each instance
# ----------------------------------------------------------------------
# Registers clocked through a clock gate count, the gate and the memories do
# not; linked from Liberty alone, a memory shows as is_memory and not as
# is_macro. Port registers start or end a path at a timed pin of the scope.
proc measure {level instances} {
    global corners skew_share skew_floor macro_skew_share macro_skew_floor failures results

    set scope_pins [dict create]
    if {[llength $instances]} {
        dict set scope_pins top [timed [concat [all_inputs] [all_outputs]]]
        foreach instance $instances {
            dict set scope_pins $instance [timed [get_pins $instance/*]]
        }
    } else {
        dict set scope_pins $level [timed [concat [all_inputs] [all_outputs]]]
    }

    set port_registers [dict create]
    dict for {scope pins} $scope_pins {
        set inputs {}
        set outputs {}
        foreach pin $pins {
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        set ends {}
        if {[llength $inputs]} {
            lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
        }
        if {[llength $outputs]} {
            lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
        }
        foreach end $ends {
            set cell [get_full_name [$end instance]]
            if {[llength $instances] == 0 || [scope_of $cell $instances] eq $scope} {
                dict set port_registers $cell 1
            }
        }
    }

    # A scope that holds a memory gets the wider limits, on every clock
    set macros [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            dict set macros [expr {[llength $instances] ? [scope_of [get_full_name $pin] $instances] : $level}] 1
        }
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        set sinks [dict create]
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            set scope [expr {[llength $instances] ? [scope_of [get_full_name $pin] $instances] : $level}]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
            dict lappend sinks $scope $pin
        }

        foreach corner $corners {
            dict for {scope pins} $sinks {
                set all {}
                set ports {}
                foreach pin $pins {
                    set time [arrival $pin $name $corner]
                    lappend all $time
                    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                        lappend ports [list $time [get_full_name $pin]]
                    }
                }
                set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
                dict set results $level $name $corner $scope $mean

                if {[dict exists $macros $scope]} {
                    set limit [expr {max($macro_skew_share * $period, $macro_skew_floor)}]
                } else {
                    set limit [expr {max($skew_share * $period, $skew_floor)}]
                }
                if {[llength $ports] == 0} {
                    puts [format "CLOCK %-12s %-8s %-6s %6d %7.3f %6d  no port registers" \
                        $scope $name $corner [llength $all] $mean 0]
                    continue
                }
                set times [lsort -real [lmap entry $ports { lindex $entry 0 }]]
                set worst [lindex [lsort -real -decreasing -index 0 \
                    [lmap entry $ports { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0]
                set off [lindex $worst 0]
                puts [format "CLOCK %-12s %-8s %-6s %6d %7.3f %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" \
                    $scope $name $corner [llength $all] $mean [llength $ports] [lindex $times 0] \
                    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
                    [expr {[lindex $times end] - [lindex $times 0]}] $off $limit \
                    [expr {$off <= $limit ? "pass" : "FAIL at [lindex $worst 1]"}]]
                if {$off > $limit} {
                    lappend failures [format "port skew %s %s %s %.3f ns over %.3f ns at %s" \
                        $scope $name $corner $off $limit [lindex $worst 1]]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------
# The quarter alone, from its own constraints and parasitics
# ----------------------------------------------------------------------
set ::clock_tree_built 1
set results [dict create]

read_verilog $::env(BLOCK_NETLIST)
link_design $::env(BLOCK)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/$::env(BLOCK)_$corner.spef
}
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
measure $::env(BLOCK) {}

# ----------------------------------------------------------------------
# The top flat, each placement apart
# ----------------------------------------------------------------------
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)
set instances [lsort [lmap cell [get_cells -filter "ref_name == $::env(BLOCK)" *] { get_full_name $cell }]]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/$::env(TOP)_$corner.spef
    foreach instance $instances {
        read_spef -corner $corner -path $instance $::env(SPEF_DIR)/$::env(BLOCK)_$corner.spef
    }
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Fault for the check's own test: delay cells ahead of one port register's
# clock pin. A set_clock_latency on a pin leaves a propagated clock as it is,
# so the netlist of the session is changed instead.
if {[info exists ::env(FAULT_PLACEMENT)]} {
    set port [get_pins $::env(FAULT_PLACEMENT)/$::env(FAULT_PORT)]
    set register [[lindex [get_fanout -from $port -endpoints_only -flat] 0] instance]
    set clock_pin ""
    foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        error "no clock pin on [get_full_name $register]"
    }
    set delay_cell [lindex [get_lib_cells */$::env(FAULT_CELL)] 0]
    for {set stage 1} {$stage <= $::env(FAULT_STAGES)} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
            -buffer_name fault_delay_$stage -net_name fault_clock_$stage
    }
    puts "CLOCK FAULT inserted $::env(FAULT_STAGES) x $::env(FAULT_CELL) ahead of [get_full_name $clock_pin]"
}

measure $::env(TOP) $instances

# ----------------------------------------------------------------------
# Mean insertion of the placements
# ----------------------------------------------------------------------
dict for {clock by_corner} [dict get $results $::env(TOP)] {
    dict for {corner means} $by_corner {
        set values [lmap instance $instances { dict get $means $instance }]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        puts [format "CLOCK placements %-8s %-6s mean %s, spread %.3f ns (limit %.3f)  %s" $clock $corner \
            [join [lmap value $values { format %.3f $value }] " "] $spread $spread_limit \
            [expr {$spread <= $spread_limit ? "pass" : "FAIL"}]]
        if {$spread > $spread_limit} {
            lappend failures [format "placement spread %s %s %.3f ns over %.3f ns" $clock $corner $spread $spread_limit]
        }
    }
}

if {[llength $failures]} {
    puts "CLOCK REPORT FAIL: [join $failures {; }]"
    exit 1
}
puts "CLOCK REPORT PASS"
