# ----------------------------------------------------------------------
# route_layers.tcl    Top-level signal layers
# ----------------------------------------------------------------------

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
