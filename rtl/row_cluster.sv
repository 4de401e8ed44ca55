// ============================================================================
// row_cluster.sv : clusters and owned centroids of one row
// ============================================================================

module row_cluster
  import correlator_pkg::*;
(
  input  logic [VISIBLE_COLUMNS-1:0] hits,
  input  logic [VISIBLE_COLUMNS-1:0] mask,
  input  logic [1:0]                 width_cut,
  output logic [CENTROIDS-1:0]       flags
);

  logic [VISIBLE_COLUMNS-1:0] pixels;
  logic                       single_allowed;
  logic                       pair_allowed;
  logic                       triple_allowed;

  assign pixels         = hits & ~mask;
  assign single_allowed = width_cut != 2'd0;
  assign pair_allowed   = width_cut[1];
  assign triple_allowed = width_cut == 2'd3;

  // --------------------------------------------------------------------------
  // Owned centroids p = 2c and 2c+1 of local column c
  // --------------------------------------------------------------------------
  // Pixel index i = c + 2. A cluster of up to three pixels owned by this
  // quarter has its empty end pixels within the visible columns.
  for (genvar column = 0; column < QUARTER_COLUMNS; column++) begin : g_column
    localparam int I = column + 2;

    logic single;
    logic pair;
    logic triple;

    assign single = ~pixels[I-1] & pixels[I] & ~pixels[I+1];
    assign pair   = ~pixels[I-1] & pixels[I] & pixels[I+1] & ~pixels[I+2];
    assign triple = ~pixels[I-2] & pixels[I-1] & pixels[I] & pixels[I+1] & ~pixels[I+2];

    assign flags[2*column]   = (single & single_allowed) | (triple & triple_allowed);
    assign flags[2*column+1] = pair & pair_allowed;
  end

endmodule
