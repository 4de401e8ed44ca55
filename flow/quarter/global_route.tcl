# ----------------------------------------------------------------------
# global_route.tcl    Quarter global route capacity
# ----------------------------------------------------------------------

# Set here and not with the layers, because placement reads them too and swells cells for them.
# Metal3 keeps more of its tracks than Metal2, because the quarter is six times wider than high
# and its overflow is horizontal, in the via stacks of the TopMetal1 straps across the north band.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
