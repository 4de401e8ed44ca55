# ----------------------------------------------------------------------
# quarter_flow.sdc    Quarter constraints for placement and repair
# ----------------------------------------------------------------------

source constraints/quarter_func.sdc

# In shift mode rst_n reaches every reset pin through the test bypass within
# its 8.333 ns bound, counted from the mean clock arrival (1.5 ns), over the
# tree that the reset synchronizer drives in the functional mode. Repair sees
# only this mode, so the tree is bounded here from the synchronizer's output,
# which leaves room for the port, its buffer and the bypass multiplexer.
set_max_delay 6.5 -ignore_clock_latency -from [get_cells {u_core_reset.second_stage*}]
