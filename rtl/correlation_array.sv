// ============================================================================
// correlation_array.sv : slot and strip window match with bend
// ============================================================================

module correlation_array
  import correlator_pkg::*;
#(
  parameter int CENTROID_SLOTS = DEFAULT_CENTROID_SLOTS
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        load,
  input  logic [REFERENCE_BITS*CENTROID_SLOTS-1:0]    reference,
  input  logic [CENTROID_SLOTS-1:0]                   slot_valid,
  input  logic [STRIP_BITS*STRIPS-1:0]                strip,
  input  logic [2:0]                                  window,
  output logic [CENTROID_SLOTS*STRIPS-1:0]            match,
  output logic [BEND_BITS*CENTROID_SLOTS*STRIPS-1:0]  bend
);

  localparam int S = CENTROID_SLOTS;

  logic [S*STRIPS-1:0]           match_next;
  logic [BEND_BITS*S*STRIPS-1:0] bend_next;
  logic [STRIPS-1:0]             present;

  for (genvar lane = 0; lane < STRIPS; lane++) begin : g_present
    assign present[lane] = strip[STRIP_BITS*lane +: STRIP_BITS] != STRIP_EMPTY;
  end

  // --------------------------------------------------------------------------
  // Cells, one per slot and strip
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < S; index++) begin : g_slot
    for (genvar lane = 0; lane < STRIPS; lane++) begin : g_strip
      localparam int CELL = STRIPS * index + lane;

      logic [STRIP_BITS-1:0]     centroid;
      logic [REFERENCE_BITS-1:0] difference;
      logic [6:0]                upper;
      logic                      fits_above;
      logic                      fits_below;

      assign centroid   = strip[STRIP_BITS*lane +: STRIP_BITS];
      assign difference = {centroid[STRIP_BITS-1], centroid} - reference[REFERENCE_BITS*index +: REFERENCE_BITS];
      assign upper      = difference[REFERENCE_BITS-1:3];

      // Window test on the low three bits once the upper bits place d in -8 to 7
      assign fits_above = (upper == 7'h00) & (difference[2:0] <= window);
      assign fits_below = (upper == 7'h7F) & (~difference[2:0] < window);

      assign match_next[CELL]                       = slot_valid[index] & present[lane] & (fits_above | fits_below);
      assign bend_next[BEND_BITS*CELL +: BEND_BITS] = difference[BEND_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Correlation register
  // --------------------------------------------------------------------------
  logic correlation_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (correlation_clk)
  );

  always_ff @(posedge correlation_clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
      bend  <= '0;
    end else begin
      match <= match_next;
      bend  <= bend_next;
    end
  end

endmodule
