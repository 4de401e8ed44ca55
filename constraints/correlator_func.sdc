# ----------------------------------------------------------------------
# correlator_func.sdc    Top-level constraints, functional mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk      -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the clock gate and reset synchronizer test bypasses off
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 4.5 [get_ports {hit[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {hit[*]}]

set east_inputs [get_ports {strip_lane[*] trigger crossing_sync}]
set_input_delay {*}$core -max 3.3 $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs

set east_outputs [get_ports {stub_lane[*] l1_lane[*]}]
set_output_delay {*}$core -max 3.3 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 3.3 $scan_clk_inputs
set_input_delay  {*}$core -min 0.0 $scan_clk_inputs
set_output_delay {*}$core -max 3.3 $scan_clk_outputs
set_output_delay {*}$core -min 0.0 $scan_clk_outputs

# The reset bound below runs from the port itself, so its delay counts from the
# clock edge and not from the mean arrival at the registers
set_input_delay -clock clk 0.0 [get_ports rst_n]

# ----------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 30.0 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 30.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out[*]}]

set_input_delay  {*}$ring -max 30.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 30.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0  [get_ports {scan_out[8]}]

# As rst_n, counted from the clock edge
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------
# Resets assert asynchronously and are released through a two-stage synchronizer in each domain
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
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
