// ============================================================================
// z_merge.sv : merge of equal centroids in adjacent rows
// ============================================================================

module z_merge
  import correlator_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         load,
  input  logic [ROWS*CENTROIDS-1:0]    flags,
  output logic [ROWS*GROUPS-1:0]       present,
  output logic [2*ROWS*GROUPS-1:0]     offset
);

  logic [ROWS*CENTROIDS-1:0] keep;
  logic [ROWS*GROUPS-1:0]    present_next;
  logic [2*ROWS*GROUPS-1:0]  offset_next;
  logic                      merged_clk;

  // --------------------------------------------------------------------------
  // Keep rule
  // --------------------------------------------------------------------------
  // A run of one row is kept, a run of two keeps its lower row and a run of
  // three or more rows is dropped whole.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [CENTROIDS-1:0] here;
    logic [CENTROIDS-1:0] below;
    logic [CENTROIDS-1:0] above;
    logic [CENTROIDS-1:0] above_two;

    assign here = flags[CENTROIDS*row +: CENTROIDS];

    if (row > 0) begin : g_below
      assign below = flags[CENTROIDS*(row-1) +: CENTROIDS];
    end else begin : g_no_below
      assign below = '0;
    end

    if (row < ROWS - 2) begin : g_above
      assign above     = flags[CENTROIDS*(row+1) +: CENTROIDS];
      assign above_two = flags[CENTROIDS*(row+2) +: CENTROIDS];
    end else if (row == ROWS - 2) begin : g_above_one
      assign above     = flags[CENTROIDS*(row+1) +: CENTROIDS];
      assign above_two = '0;
    end else begin : g_no_above
      assign above     = '0;
      assign above_two = '0;
    end

    assign keep[CENTROIDS*row +: CENTROIDS] = here & ~below & ~(above & above_two);
  end

  // --------------------------------------------------------------------------
  // Groups of four centroids
  // --------------------------------------------------------------------------
  // Clusters of a row are separated by an empty pixel, so their centroids are
  // at least four apart and an aligned group of four holds one flag at most.
  // The register keeps each group as a present bit and the flag's offset.
  for (genvar group = 0; group < ROWS * GROUPS; group++) begin : g_group
    logic [3:0] bits;

    assign bits                      = keep[4*group +: 4];
    assign present_next[group]       = bits != 4'd0;
    assign offset_next[2*group +: 2] = {bits[3] | bits[2], bits[3] | bits[1]};

    one_flag_per_group : assert property (@(posedge clk) disable iff (!rst_n)
      (bits & (bits - 4'd1)) == 4'd0);
  end

  // --------------------------------------------------------------------------
  // Merged flag register
  // --------------------------------------------------------------------------
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
      offset  <= '0;
    end else begin
      present <= present_next;
      offset  <= offset_next;
    end
  end

endmodule
