# ----------------------------------------------------------------------
# bound_experiment.tcl    What a max-delay bound at a quarter pin does
# ----------------------------------------------------------------------
# Reads the top's database behind the clock tree with the quarter's real
# views, and reports the check at one quarter input pin twice: as the view
# gives it, and under a set_max_delay from clk at the quarter's mean clock
# arrival plus the pin's budget, written as run 063 wrote its bound. The
# experiment changes nothing; it shows which check the repair then sees.

foreach lib [concat $::env(SLOW_LIBS) $::env(BLOCK_SLOW_LIBS)] {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
estimate_parasitics -placement

set instance $::env(INSTANCE)
set pins     [get_pins $instance/$::env(PORTS)]
set budget   $::env(BUDGET)
set inside   $::env(INSERTION)

set clock_pin [get_pins $instance/clk]
set arrival [get_property $clock_pin arrival_max_rise]
puts [format "EXPERIMENT clock arrival at %s/clk %.3f ns, view insertion %.3f ns, budget %.2f ns" $instance $arrival $inside $budget]

proc worst {label pins} {
    set path_end [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1] 0]
    set path [$path_end path]
    puts [format "EXPERIMENT %s: endpoint %s, check %s, arrival %.3f ns, required %.3f ns, slack %.3f ns" $label \
        [get_full_name [$path_end pin]] [$path_end check_role] [sta::time_sta_ui [$path_end data_arrival_time]] \
        [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end slack]]]
    report_checks -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded
}

worst "view's own check" $pins
set bound [expr {$arrival + $inside + $budget}]
puts [format "EXPERIMENT bound set_max_delay %.3f -from clk -to %s/%s" $bound $instance $::env(PORTS)]
set_max_delay $bound -from [get_clocks clk] -to $pins
worst "under the bound" $pins
