# ----------------------------------------------------------------------
# pdn.tcl    Top-level power grid
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Top grid: Metal1 rails, TopMetal1 straps over the rows, TopMetal2 straps over all
# ----------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
# Each TopMetal1 strap's via stacks down to the rails take horizontal tracks on
# Metal2 to Metal5 in its gcell column; the single tracks over capacity of runs
# 016 and 026 to 028, and of the rebuild with the ring_clk balance, all stood
# on such columns in the shared logic above u_quarter_2's pin cluster. VDD and
# VSS straps alternate every 50.4 um, half as many stacks, which the static drop
# allows (0.072% of VDD in run 041).
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 100.8 -offset 12.6
add_pdn_stripe -grid top -layer TopMetal2 -width 3.00 -pitch 50.0 -offset 25.0
# Each stack's arrays are one cut wide, not the strap's five, so that a stack
# takes one vertical track of Metal2 and Metal4; with two cuts one edge beside
# a strap in the shared logic stayed a track over capacity (run 059). The
# rails carry little current each, and the top's drop was 0.072% (run 041).
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 1
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Quarters: their TopMetal1 supply pins joined from the TopMetal2 straps
# ----------------------------------------------------------------------
define_pdn_grid -macro -name quarter -cells quarter -grid_over_boundary
add_pdn_connect -grid quarter -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# SRAM: Metal5 straps across its Metal4 supply pins
# ----------------------------------------------------------------------
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.40 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
