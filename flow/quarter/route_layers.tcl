# ----------------------------------------------------------------------
# route_layers.tcl    Quarter signal layers
# ----------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries most cell pin access, so the router keeps more of it free
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
