# ----------------------------------------------------------------------
# quarter_flow.sdc    Quarter constraints for placement and repair
# ----------------------------------------------------------------------

source constraints/quarter_func.sdc

# Placement and repair time one mode. With test_mode free, the reset paths of
# shift mode (rst_n and ring_rst_n through the synchronizers' test bypass to
# every reset pin) fall under the same set_max_delay as in the functional
# mode, so the reset trees are repaired for both modes.
unset_case_analysis [get_ports test_mode]
