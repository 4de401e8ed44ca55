# ----------------------------------------------------------------------
# abstract.tcl    Quarter LEF and timing view of one corner
# ----------------------------------------------------------------------

set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(VIEW_SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# The model carries the partition's own clock latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name quarter_$corner -cell_name quarter $::env(VIEW_DIR)/quarter_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/quarter.lef
}
