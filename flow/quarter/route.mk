# ----------------------------------------------------------------------
# route.mk    Quarter settings from the clock tree on
# ----------------------------------------------------------------------

include flow/quarter/config.mk

# Wire estimates that follow the extraction rules, from the clock tree on
export LAYER_PARASITICS_FILE = tools/parasitics.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The library's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl
# Sign-off times the slow corner with 12% more wire capacitance than the nominal
# extraction, which cost the long nets of the first layout 0.5 ns
export SETUP_SLACK_MARGIN     = 0.6
export TIMING_SDC             = constraints/quarter_flow.sdc
# The broadcast capture registers take strip from pins with a minimum budget of 0 ns,
# on a gated clock that comes 0.09 ns after the mean at the fast corner. The repair
# leaves their hold at +0.02 ns, since a hold buffer there takes setup below its
# margin of 0.6 ns, and run 139 ended at -0.001 ns after extraction. A hold pass that
# keeps 0.15 ns of setup lifts them to +0.06 ns behind the tree, where release 1.4 had
# +0.04 ns; at +0.1 ns its 127 buffers overflowed the pin cluster by two tracks (run
# 141).
export HOLD_PASS_SETUP_MARGIN = 0.15
export HOLD_PASS_MARGIN       = 0.06

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = flow/quarter/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Decap cells break rule M1.b, so only plain fill cells are placed
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
