# ----------------------------------------------------------------------
# quarter_flow.sdc    Quarter constraints for placement and repair
# ----------------------------------------------------------------------

source constraints/quarter_func.sdc

# In shift mode rst_n reaches every reset pin through the test bypass within
# its 4.70 ns bound from the pin, over the tree that the reset synchronizer
# drives in the functional mode. Repair sees only this mode, so the tree is
# bounded here from the synchronizer's output. At 6.5 ns the tree took 4.65 ns
# from the pin (run 040); at 2.8 ns repair strung 30 buffers in a chain and
# took 6.70 ns (run 055), so the bound asks only for the 0.3 ns that the new
# budget needs.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_core_reset.second_stage*}]
