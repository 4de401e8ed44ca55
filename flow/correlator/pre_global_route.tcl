# ----------------------------------------------------------------------
# pre_global_route.tcl    Top-level steps ahead of global route
# ----------------------------------------------------------------------

source flow/correlator/net_names.tcl
source flow/correlator/boundary_diodes.tcl
source flow/correlator/global_route.tcl
