# ----------------------------------------------------------------------
# post_cts.tcl    Timing repair behind the built clock tree
# ----------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source flow/port_buffers.tcl
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair at both corners, then legal placement. A level can
# give the repair settings of its own, which the database keeps for the
# later stages.
if {[info exists ::env(REPAIR_SETTINGS)]} {
    source $::env(REPAIR_SETTINGS)
}
repair_timing_helper

# Hold pass under a smaller setup margin, where a level asks for one
if {[info exists ::env(HOLD_PASS_SETUP_MARGIN)]} {
    repair_timing -hold -setup_margin $::env(HOLD_PASS_SETUP_MARGIN) -hold_margin $::env(HOLD_PASS_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
