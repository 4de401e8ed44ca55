# ----------------------------------------------------------------------
# post_cts.tcl    Top-level steps behind the built clock tree
# ----------------------------------------------------------------------

source flow/correlator/clock_balance.tcl
source flow/correlator/launch_balance.tcl
source flow/post_cts.tcl
