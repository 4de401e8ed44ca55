# ----------------------------------------------------------------------
# pdn.tcl    Quarter power grid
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
# Core grid: Metal1 rails, TopMetal1 straps as the partition's supply pins
# ----------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
# Each strap's via stacks down to the rails take tracks in its gcell column,
# and where a column met a hit group, whose 16 pins stand 0.96 um apart over
# 32 fixed registers, one edge stayed a track over capacity (runs 045 to 054,
# the strap at x = 1,323 um beside hit[208]). The straps follow the 100 um
# column pitch of the hit groups instead and stand midway between them, VDD
# and VSS in turn; the static drop was 0.066% of VDD with straps every 50.4 um
# (run 040).
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 200.0 -offset 85.0
# Each stack's Via1 to Via4 arrays are two cuts wide, not the strap's five, so
# that a stack takes two vertical tracks of Metal2 and Metal4, not five, and a
# shorter piece of each rail's track on Metal3 and Metal5
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ----------------------------------------------------------------------
# SRAMs: Metal5 straps across their Metal4 supply pins
# ----------------------------------------------------------------------
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.40 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
