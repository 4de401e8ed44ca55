# ----------------------------------------------------------------------
# route_layers.tcl    Top-level signal layers
# ----------------------------------------------------------------------

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 carries most cell pin access, so the router keeps more of it free
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
