# ----------------------------------------------------------------------
# quarter_shift.sdc    Quarter constraints, scan shift mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Shift mode selects the scan path of every scan flip-flop
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------
set core [at_mean_arrival clk]

# Budgets of the one rebudget against flat timing (budget record, section 8),
# one set for all four placements
set_input_delay {*}$core -max 5.75 [get_ports {hit[*]}]
set_input_delay {*}$core -min -0.15 [get_ports {hit[*]}]

set_input_delay {*}$core -max 5.70 [get_ports {hit_west[*] hit_east[*]}]
set_input_delay {*}$core -min -0.05 [get_ports {hit_west[*] hit_east[*]}]

set_input_delay {*}$core -max 7.15 [get_ports {strip[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {strip[*]}]

set_input_delay {*}$core -max 6.15 [get_ports {crossing_phase[*]}]
set_input_delay {*}$core -min 0.05 [get_ports {crossing_phase[*]}]

set_input_delay {*}$core -max 6.15 [get_ports {l1_write_address[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {l1_write_address[*]}]

set_input_delay {*}$core -max 6.85 [get_ports {l1_read l1_read_address[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {l1_read l1_read_address[*]}]

# The top ties quarter_index to constants
set_input_delay {*}$core -max 5.5 [get_ports {quarter_index[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {quarter_index[*]}]

set_output_delay {*}$core -max 6.00 [get_ports {stub[*]}]
set_output_delay {*}$core -min 0.05 [get_ports {stub[*]}]

set_output_delay {*}$core -max 6.70 [get_ports {l1_data[*] l1_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {l1_data[*] l1_valid}]

# Scan ports; the inputs come through the top's lockup latches, open in the
# low half of the period, and the outputs end at them, so the outputs'
# maximum stays at the first budget
set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 22.05 $scan_clk_inputs
set_input_delay  {*}$core -min 0.05 $scan_clk_inputs
set_output_delay {*}$core -max 10.0 $scan_clk_outputs
set_output_delay {*}$core -min 0.0 $scan_clk_outputs

# The reset bound below runs from the port itself, so its delay counts from the
# clock edge and not from the mean arrival at the registers
set_input_delay -clock clk 0.0 [get_ports rst_n]

# ----------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 4.95 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring -min 0.30 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 10.65 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0.80 [get_ports {ring_out[*]}]

set_input_delay  {*}$ring -max 21.40 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0.30 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# As rst_n, counted from the clock edge
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------
# Resets assert asynchronously and reach every flip-flop through the test bypass.
# The top takes up to 3.40 ns of the 8.333 ns to reach the pins.
set_max_delay 4.70 -ignore_clock_latency -from [get_ports rst_n]
# As rst_n, from the top's 3.33 ns to the pins
set_max_delay 4.80 -ignore_clock_latency -from [get_ports ring_rst_n]
# Reset assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk to ring_clk transfers pass through synchronizers or the ring handshake
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk transfers pass through synchronizers or the ring handshake
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
