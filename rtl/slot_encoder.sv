// ============================================================================
// slot_encoder.sv : row candidates and centroid slot register
// ============================================================================

module slot_encoder
  import correlator_pkg::*;
#(
  parameter int CENTROID_SLOTS = DEFAULT_CENTROID_SLOTS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 enter_phase0,
  input  logic                                 enter_phase1,
  input  logic                                 enter_phase2,
  input  logic [ROWS*GROUPS-1:0]               present,
  input  logic [2*ROWS*GROUPS-1:0]             offset,
  output logic [SLOT_BITS*CENTROID_SLOTS-1:0]  slot,
  output logic [CENTROID_SLOTS-1:0]            slot_valid,
  output logic                                 overflow
);

  localparam int S     = CENTROID_SLOTS;
  localparam int LIMIT = S + 1;

  // Lowest present group of sixteen: {several, found, group, offset in group}
  function automatic logic [7:0] first_group(input logic [15:0] groups, input logic [31:0] offsets);
    logic [15:0] found;
    logic [15:0] several;
    logic [5:0]  index [16];

    found   = groups;
    several = '0;
    for (int n = 0; n < 16; n++) begin
      index[n] = {4'(n), offsets[2*n +: 2]};
    end

    for (int level = 0; level < 4; level++) begin
      for (int n = 0; n < (8 >> level); n++) begin
        several[n] = several[2*n] | several[2*n+1] | (found[2*n] & found[2*n+1]);
        index[n]   = found[2*n] ? index[2*n] : index[2*n+1];
        found[n]   = found[2*n] | found[2*n+1];
      end
    end

    return {several[0], found[0], index[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Row candidates
  // --------------------------------------------------------------------------
  // One shared search a row: all flags in phase 0, flags above the first
  // candidate in phase 1 and above the second in phase 2.
  logic [ROWS-1:0] candidate_valid [ROW_CANDIDATES];
  logic [5:0]      candidate_index [ROW_CANDIDATES][ROWS];
  logic [ROWS-1:0] row_more;
  logic [ROWS-1:0] search_found;
  logic [5:0]      search_index [ROWS];
  logic [ROWS-1:0] search_several;

  for (genvar row = 0; row < ROWS; row++) begin : g_search
    logic [15:0] group_present;
    logic [31:0] group_offset;
    logic        pointer_valid;
    logic [3:0]  pointer_group;
    logic [15:0] above;
    logic [15:0] window;
    logic [7:0]  result;

    // Fifteen groups, padded to a tree of sixteen
    assign group_present = 16'(present[GROUPS*row +: GROUPS]);
    assign group_offset  = 32'(offset[2*GROUPS*row +: 2*GROUPS]);

    // A group holds one flag at most, so nothing lies above a candidate in its own group
    assign above[0] = 1'b0;

    for (genvar group = 1; group < 16; group++) begin : g_above
      assign above[group] = 4'(group) > pointer_group;
    end

    assign pointer_valid = enter_phase2 ? candidate_valid[0][row] : candidate_valid[1][row];
    assign pointer_group = enter_phase2 ? candidate_index[0][row][5:2] : candidate_index[1][row][5:2];
    assign window        = enter_phase1 ? '1 : (pointer_valid ? above : '0);
    assign result        = first_group(group_present & window, group_offset);

    assign search_several[row] = result[7];
    assign search_found[row]   = result[6];
    assign search_index[row]   = result[5:0];
  end

  logic [ROW_CANDIDATES-1:0] candidate_clk;
  logic [ROW_CANDIDATES-1:0] candidate_load;

  assign candidate_load = {enter_phase0, enter_phase2, enter_phase1};

  for (genvar rank = 0; rank < ROW_CANDIDATES; rank++) begin : g_candidate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate_load[rank]),
      .test_enable (test_mode),
      .gated_clk   (candidate_clk[rank])
    );

    logic [ROWS-1:0] valid;
    logic [5:0]      position [ROWS];

    always_ff @(posedge candidate_clk[rank] or negedge rst_n) begin
      if (!rst_n) begin
        valid <= '0;
        for (int row = 0; row < ROWS; row++) begin
          position[row] <= '0;
        end
      end else begin
        valid <= search_found;
        for (int row = 0; row < ROWS; row++) begin
          position[row] <= search_index[row];
        end
      end
    end

    assign candidate_valid[rank] = valid;
    assign candidate_index[rank] = position;
  end

  // A flag beyond the third candidate of a row
  always_ff @(posedge candidate_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      row_more <= '0;
    end else begin
      row_more <= search_several;
    end
  end

  // --------------------------------------------------------------------------
  // Slot positions
  // --------------------------------------------------------------------------
  // Candidates before each row, as tallies that saturate above S
  logic [LIMIT:0] prefix [5][ROWS];
  logic [LIMIT:0] row_base [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      prefix[0][row]    = '0;
      prefix[0][row][0] = 1'b1;
      for (int rank = 0; rank < ROW_CANDIDATES; rank++) begin
        prefix[0][row][rank+1] = candidate_valid[rank][row];
      end
    end
    for (int level = 0; level < 4; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (((row >> level) & 1) == 1) begin
          prefix[level+1][row] = (LIMIT+1)'(tally_sum(TALLY_BITS'(prefix[level][row]),
                                                      TALLY_BITS'(prefix[level][((row >> level) << level) - 1])));
        end else begin
          prefix[level+1][row] = prefix[level][row];
        end
      end
    end
  end

  always_comb begin
    row_base[0]    = '0;
    row_base[0][0] = 1'b1;
    for (int row = 1; row < ROWS; row++) begin
      row_base[row] = prefix[4][row-1];
    end
  end

  // --------------------------------------------------------------------------
  // Slot register
  // --------------------------------------------------------------------------
  logic [SLOT_BITS*S-1:0] slot_next;
  logic [S-1:0]           valid_next;
  logic                   overflow_next;
  logic                   slot_clk;

  always_comb begin
    slot_next  = '0;
    valid_next = '0;
    for (int index = 0; index < S; index++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int rank = 0; rank < ROW_CANDIDATES && rank <= index; rank++) begin
          if (candidate_valid[rank][row] && row_base[row][index-rank] && !row_base[row][index-rank+1]) begin
            slot_next[SLOT_BITS*index +: SLOT_BITS] |= {4'(row), candidate_index[rank][row]};
            valid_next[index] = 1'b1;
          end
        end
      end
    end
  end

  assign overflow_next = (|row_more) | prefix[4][ROWS-1][LIMIT];

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (enter_phase1),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= '0;
      slot_valid <= '0;
      overflow   <= 1'b0;
    end else begin
      slot       <= slot_next;
      slot_valid <= valid_next;
      overflow   <= overflow_next;
    end
  end

endmodule
