# ----------------------------------------------------------------------
# quarter_flow.sdc    Quarter constraints for placement and repair
# ----------------------------------------------------------------------

source constraints/quarter_func.sdc

# In shift mode rst_n reaches every reset pin through the test bypass within
# its 4.70 ns bound from the pin, over the tree that the reset synchronizer
# drives in the functional mode. Repair sees only this mode, so the tree is
# bounded here from the synchronizer's output: the pin, its buffer and the
# bypass multiplexer took 1.5 ns in flat timing of the first layout, and
# recovery takes 0.25 ns.
set_max_delay 2.8 -ignore_clock_latency -from [get_cells {u_core_reset.second_stage*}]
