# ----------------------------------------------------------------------
# handoff.tcl    Quarter netlist and constraints for hand-off
# ----------------------------------------------------------------------

# The constraints are the functional ones as read behind the built tree, at
# the slow corner, and written out whole, so that each port delay keeps the
# register pin whose arrival it counts from and needs no helper to be read
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(VIEW_DIR)/quarter_slow.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_verilog $::env(VIEW_DIR)/quarter.v
write_sdc $::env(VIEW_DIR)/quarter.sdc
