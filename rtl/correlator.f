rtl/correlator_pkg.sv
rtl/sram_512x64.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/ring_node.sv
rtl/register_port.sv
rtl/hit_capture.sv
rtl/row_cluster.sv
rtl/z_merge.sv
rtl/slot_encoder.sv
rtl/slot_hold.sv
rtl/correlation_array.sv
rtl/stub_select.sv
rtl/l1_buffer.sv
rtl/quarter_config.sv
rtl/quarter.sv
rtl/crossing_timer.sv
rtl/strip_input.sv
rtl/broadcast.sv
rtl/stub_merge.sv
rtl/derandomizer.sv
rtl/l1_readout.sv
rtl/top_config.sv
rtl/lockup_latch.sv
rtl/correlator.sv
