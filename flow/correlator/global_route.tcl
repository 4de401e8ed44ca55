# ----------------------------------------------------------------------
# global_route.tcl    Top-level global route capacity
# ----------------------------------------------------------------------

# Set here and not with the layers, because placement reads them too and swells cells for them.
# Runs 016 and 026 overflowed by single tracks over the pin cluster in the middle of
# u_quarter_2's north edge, on Metal2, Metal3 and Metal5, which carry under 15% of their
# tracks across the top, so these layers keep less in reserve than the stock settings.
# The route after the repair passes of post_global_route.tcl ended one horizontal track
# over at the east end (run 126), so Metal3 keeps a fifth. Over the strip SRAM, TopMetal1
# is the only vertical layer for the hit wires of u_quarter_3 from the pins above it.
# With a reserve of 15%, and still with 5%, the router gave five gcells over the SRAM's
# south edge one track for two such wires (runs 139 and 140), and without a reserve the
# route has no overflow (run 143). TopMetal1 carries 2% of its tracks.
set_global_routing_layer_adjustment Metal2    0.45
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.0
