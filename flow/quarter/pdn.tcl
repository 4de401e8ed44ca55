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
# Each strap's via stacks down to the rails take horizontal tracks on Metal2 to
# Metal5 in its gcell column. Over the port registers under the pin cluster
# those columns were the only edges over capacity (runs 045 and 046), so VDD
# and VSS straps alternate every 100.8 um, which the static drop allows (0.066%
# of VDD with 50.4 um in run 040).
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 201.6 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# SRAMs: Metal5 straps across their Metal4 supply pins
# ----------------------------------------------------------------------
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.40 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
