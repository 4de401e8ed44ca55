# ----------------------------------------------------------------------
# handoff.tcl    Quarter netlist and constraints for hand-off
# ----------------------------------------------------------------------

# The constraints are the functional ones as read, written out whole so that
# they need no helper to be read
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(VIEW_SDC)

write_verilog $::env(VIEW_DIR)/quarter.v
write_sdc $::env(VIEW_DIR)/quarter.sdc
