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
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_DIR)/quarter_$corner.spef
}

# The model carries the partition's own clock tree, not the source's latency
set_clock_latency -source 0 [all_clocks]

# Mean arrival at the registers, which the top balances its trunk against
set ::clock_tree_built 1
foreach clock {clk ring_clk} {
    puts [format "FIGURE %s_%s_latency_ns %.3f" $corner $clock [mean_clock_arrival $clock]]
}

write_timing_model -library_name quarter_$corner -cell_name quarter $::env(VIEW_DIR)/quarter_$corner.lib

# Shapes are merged, not whole layers blocked: the supply rails overhang the outline,
# so a blocked layer would reach past the pins and shut them in
if {$corner eq "slow"} {
    write_abstract_lef $::env(VIEW_DIR)/quarter.lef
}
