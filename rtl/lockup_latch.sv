// ============================================================================
// lockup_latch.sv : scan lockup latch wrapper
// ============================================================================

module lockup_latch (
  input  logic clk,
  input  logic data,
  output logic latched
);

  // Open while the clock is low, so that the next block's first flip-flop
  // takes at each edge the bit of the edge before
  sg13g2_dllrq_1 u_cell (
    .D       (data),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (latched)
  );

endmodule
