# ----------------------------------------------------------------------
# post_global_route.tcl    Full global route of the repaired netlist
# ----------------------------------------------------------------------

# The full route of the placed netlist ends without overflow, while the
# incremental routes behind the repairs left single tracks over capacity
# beside the straps' via stacks (runs 016 to 034). The repaired netlist is
# routed once more in full, with the same congestion passes.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_reroute.rpt -verbose
estimate_parasitics -global_routing
