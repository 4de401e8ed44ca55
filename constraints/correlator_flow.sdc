# ----------------------------------------------------------------------
# correlator_flow.sdc    Top-level constraints for placement and repair
# ----------------------------------------------------------------------

source constraints/correlator_func.sdc

# Placement and repair time one mode. With test_mode free, the reset paths of
# shift mode (rst_n and ring_rst_n through the synchronizers' test bypass to
# every reset pin) fall under the same set_max_delay as in the functional
# mode, so the reset trees are repaired for both modes.
unset_case_analysis [get_ports test_mode]

# The quarters' own bound on each reset is 4.70 ns (ring_rst_n 4.80) from
# their pins, which leaves the top 3.63 ns of the 8.333 ns to reach them. The
# flow keeps the top's reset trunks to the quarter pins within 3.2 ns.
set_max_delay 3.2 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_quarter_*/rst_n}]
set_max_delay 3.2 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_quarter_*/ring_rst_n}]
