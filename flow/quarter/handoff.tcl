# ----------------------------------------------------------------------
# handoff.tcl    Quarter netlist, parasitics and constraints for hand-off
# ----------------------------------------------------------------------

# The parasitics are the nominal extraction with the technology LEF's cut
# resistance, as the sign-off takes it; the constraints are the functional
# ones as read, written out whole so that they need no helper to be read.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(VIEW_SDC)
foreach {layer ohms} $::env(ECO_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)

write_verilog $::env(VIEW_DIR)/quarter.v
write_spef $::env(VIEW_DIR)/quarter.spef
write_sdc $::env(VIEW_DIR)/quarter.sdc
