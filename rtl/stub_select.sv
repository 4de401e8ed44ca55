// ============================================================================
// stub_select.sv : two best stubs a slot and stub list
// ============================================================================

module stub_select
  import correlator_pkg::*;
#(
  parameter int CENTROID_SLOTS = DEFAULT_CENTROID_SLOTS
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_mode,
  input  logic                                         pair_load,
  input  logic                                         list_load,
  input  logic [CENTROID_SLOTS*STRIPS-1:0]             match,
  input  logic [BEND_BITS*CENTROID_SLOTS*STRIPS-1:0]   bend,
  input  logic [SLOT_BITS*CENTROID_SLOTS-1:0]          slot,
  input  logic [7:0]                                   centroid_base,
  output logic [STUB_BITS*CENTROID_SLOTS-1:0]          stub
);

  localparam int S = CENTROID_SLOTS;

  // Flags set among eight: {two or more, one or more}
  function automatic logic [1:0] flag_count(input logic [STRIPS-1:0] bits);
    logic [STRIPS-1:0] any;
    logic [STRIPS-1:0] several;

    any     = bits;
    several = '0;
    for (int level = 0; level < 3; level++) begin
      for (int n = 0; n < (4 >> level); n++) begin
        several[n] = several[2*n] | several[2*n+1] | (any[2*n] & any[2*n+1]);
        any[n]     = any[2*n] | any[2*n+1];
      end
    end
    return {several[0], any[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Ranking by absolute bend, then by strip index
  // --------------------------------------------------------------------------
  logic [1:0]           pair_valid_next [S];
  logic [BEND_BITS-1:0] pair_bend_next [S][2];
  logic [7:0]           centroid_next [S];
  logic [3:0]           row_next [S];

  for (genvar index = 0; index < S; index++) begin : g_rank
    logic [STRIPS-1:0]    matched;
    logic [BEND_BITS-1:0] strip_bend [STRIPS];
    logic [2:0]           magnitude [STRIPS];
    logic [STRIPS-1:0]    ahead_of [STRIPS];
    logic [STRIPS-1:0]    first;
    logic [STRIPS-1:0]    second;

    assign matched = match[STRIPS*index +: STRIPS];

    for (genvar lane = 0; lane < STRIPS; lane++) begin : g_magnitude
      assign strip_bend[lane] = bend[BEND_BITS*(STRIPS*index + lane) +: BEND_BITS];
      assign magnitude[lane]  = strip_bend[lane][3] ? 3'(-strip_bend[lane]) : strip_bend[lane][2:0];
    end

    // One comparator a pair: the lower strip goes first on equal bends
    for (genvar lower = 0; lower < STRIPS; lower++) begin : g_lower
      for (genvar upper = 0; upper < STRIPS; upper++) begin : g_upper
        if (lower < upper) begin : g_compare
          assign ahead_of[lower][upper] = magnitude[lower] <= magnitude[upper];
        end else if (lower > upper) begin : g_mirror
          assign ahead_of[lower][upper] = ~ahead_of[upper][lower];
        end else begin : g_self
          assign ahead_of[lower][upper] = 1'b0;
        end
      end
    end

    for (genvar lane = 0; lane < STRIPS; lane++) begin : g_lane
      logic [STRIPS-1:0] ahead;
      logic [1:0]        ahead_count;

      for (genvar other = 0; other < STRIPS; other++) begin : g_other
        assign ahead[other] = matched[other] & ahead_of[other][lane];
      end

      assign ahead_count  = flag_count(ahead);
      assign first[lane]  = matched[lane] & ~ahead_count[0];
      assign second[lane] = matched[lane] & ahead_count[0] & ~ahead_count[1];
    end

    always_comb begin
      pair_bend_next[index][0] = '0;
      pair_bend_next[index][1] = '0;
      for (int lane = 0; lane < STRIPS; lane++) begin
        pair_bend_next[index][0] |= first[lane] ? strip_bend[lane] : '0;
        pair_bend_next[index][1] |= second[lane] ? strip_bend[lane] : '0;
      end
    end

    assign pair_valid_next[index] = {|second, |first};
    assign centroid_next[index]   = centroid_base + 8'(slot[SLOT_BITS*index +: 6]);
    assign row_next[index]        = slot[SLOT_BITS*index + 6 +: 4];
  end

  // --------------------------------------------------------------------------
  // Stub pair register, two a slot
  // --------------------------------------------------------------------------
  logic [1:0]           pair_valid [S];
  logic [BEND_BITS-1:0] pair_bend [S][2];
  logic [7:0]           pair_centroid [S];
  logic [3:0]           pair_row [S];
  logic                 pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (test_mode),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < S; index++) begin
        pair_valid[index]    <= '0;
        pair_bend[index][0]  <= '0;
        pair_bend[index][1]  <= '0;
        pair_centroid[index] <= '0;
        pair_row[index]      <= '0;
      end
    end else begin
      for (int index = 0; index < S; index++) begin
        pair_valid[index]    <= pair_valid_next[index];
        pair_bend[index][0]  <= pair_bend_next[index][0];
        pair_bend[index][1]  <= pair_bend_next[index][1];
        pair_centroid[index] <= centroid_next[index];
        pair_row[index]      <= row_next[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // List positions
  // --------------------------------------------------------------------------
  // Stubs before each slot, as tallies that saturate at S
  logic [S:0] prefix [5][S];
  logic [S:0] slot_base [S];

  always_comb begin
    for (int index = 0; index < S; index++) begin
      prefix[0][index]    = '0;
      prefix[0][index][0] = 1'b1;
      prefix[0][index][1] = pair_valid[index][0];
      prefix[0][index][2] = pair_valid[index][1];
    end
    for (int level = 0; level < 4; level++) begin
      for (int index = 0; index < S; index++) begin
        if (((index >> level) & 1) == 1) begin
          prefix[level+1][index] = (S+1)'(tally_sum(TALLY_BITS'(prefix[level][index]),
                                                    TALLY_BITS'(prefix[level][((index >> level) << level) - 1])));
        end else begin
          prefix[level+1][index] = prefix[level][index];
        end
      end
    end
  end

  always_comb begin
    slot_base[0]    = '0;
    slot_base[0][0] = 1'b1;
    for (int index = 1; index < S; index++) begin
      slot_base[index] = prefix[4][index-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stub output register
  // --------------------------------------------------------------------------
  logic [STUB_BITS*S-1:0] stub_next;
  logic                   list_clk;

  always_comb begin
    for (int entry = 0; entry < S; entry++) begin
      logic                 filled;
      logic [11:0]          head;
      logic [BEND_BITS-1:0] tail;

      filled = 1'b0;
      head   = '0;
      tail   = '0;
      for (int index = 0; index < S; index++) begin
        logic take_first;
        logic take_second;

        take_first  = pair_valid[index][0] && slot_base[index][entry] && !slot_base[index][entry+1];
        take_second = 1'b0;
        if (entry > 0) begin
          take_second = pair_valid[index][1] && slot_base[index][entry-1] && !slot_base[index][entry];
        end
        filled      = filled | take_first | take_second;
        head        = head | ((take_first || take_second) ? {pair_centroid[index], pair_row[index]} : 12'd0);
        tail        = tail | (take_first ? pair_bend[index][0] : '0) | (take_second ? pair_bend[index][1] : '0);
      end
      stub_next[STUB_BITS*entry +: STUB_BITS] = filled ? {head, tail} : STUB_EMPTY;
    end
  end

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_load),
    .test_enable (test_mode),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      stub <= {S{STUB_EMPTY}};
    end else begin
      stub <= stub_next;
    end
  end

endmodule
