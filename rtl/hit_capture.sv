// ============================================================================
// hit_capture.sv : hit sample register of the visible columns
// ============================================================================

module hit_capture
  import correlator_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  load,
  input  logic                                  top_phase2,
  input  logic [ROWS*QUARTER_COLUMNS-1:0]       hit,
  input  logic [2*ROWS-1:0]                     hit_west,
  input  logic [2*ROWS-1:0]                     hit_east,
  output logic [ROWS*VISIBLE_COLUMNS-1:0]       visible_hits,
  output logic                                  on_boundary
);

  logic capture_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // Bit 16*(v+2)+r holds local column v (-2 to 31), row r. on_boundary
  // tells whether the top was in phase 2 in the cycle that the loading edge
  // ends, so that the edge starts a crossing of the top's.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      visible_hits <= '0;
      on_boundary  <= 1'b0;
    end else begin
      visible_hits <= {hit_east, hit, hit_west};
      on_boundary  <= top_phase2;
    end
  end

endmodule
