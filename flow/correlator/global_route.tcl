# ----------------------------------------------------------------------
# global_route.tcl    Top-level global route capacity
# ----------------------------------------------------------------------

# Set here and not with the layers, because placement reads them too and swells cells for them.
# Run 016's overflow sat over the pin clusters in the middle of the quarters' north edges,
# mostly on Metal3, where the band uses under 15% of the tracks, so Metal2, Metal3 and Metal5
# keep less in reserve there than the stock settings.
set_global_routing_layer_adjustment Metal2    0.55
set_global_routing_layer_adjustment Metal3    0.35
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.15
