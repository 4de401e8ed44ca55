# ----------------------------------------------------------------------
# global_route.tcl    Quarter global route capacity
# ----------------------------------------------------------------------

# Set here and not with the layers, because placement reads them too and swells cells for them
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
