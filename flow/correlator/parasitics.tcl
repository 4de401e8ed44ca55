# ----------------------------------------------------------------------
# parasitics.tcl    Top wire estimates with the LEF's cut resistance
# ----------------------------------------------------------------------

source tools/parasitics.tcl

# The platform gives each cut 2 ohm, where sign-off extracts with the
# technology LEF's values. On the 10 mm strip broadcast of run 025 the
# difference was 1.5 ns: +0.421 ns in the flow, -1.125 ns at sign-off.
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
