# ----------------------------------------------------------------------
# global_route.tcl    Quarter global route capacity
# ----------------------------------------------------------------------

# Set here and not with the layers, because placement reads them too and swells cells for them.
# The quarter is six times wider than high and its overflow is horizontal, on Metal3 and
# Metal5, in the via stacks of the TopMetal1 straps across the north band. Run 010's route
# left 15 and 14 tracks over the adjusted capacity there, all of them on edges with free
# tracks, so those two layers keep less in reserve than Metal2. Run 020 left one Metal3 edge one
# track over at 36% use of the layer, so Metal3 keeps a tenth. Run 023 left five Metal5 edges
# one track over in a column at x = 965 um, beside a strap's via stacks, at 36% use, so Metal5
# keeps a twentieth.
# Metal2 kept half its tracks to shorten detailed routing, which takes the
# quarter two minutes; with the supply straps thinned out and placed between
# the hit groups, single Metal2 edges still came one track over with free
# tracks (run 056), so it keeps 0.4
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
