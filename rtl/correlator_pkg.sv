// ============================================================================
// correlator_pkg.sv : constants shared by quarter and correlator
// ============================================================================

package correlator_pkg;

  // --------------------------------------------------------------------------
  // Reserve registers on the long hops (0 or 1)
  // --------------------------------------------------------------------------
  localparam int BROADCAST_EXTRA = 0;
  localparam int RETURN_EXTRA    = 0;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int DEFAULT_CENTROID_SLOTS = 6;
  localparam int ROWS                   = 16;
  localparam int QUARTER_COLUMNS        = 30;
  localparam int VISIBLE_COLUMNS        = 34;
  localparam int CENTROIDS              = 60;
  localparam int GROUPS                 = CENTROIDS / 4;
  localparam int ROW_CANDIDATES         = 3;
  localparam int STRIPS                 = 8;
  localparam int STRIP_BITS             = 9;
  localparam int SLOT_BITS              = 10;
  localparam int STUB_BITS              = 16;
  localparam int BEND_BITS              = 4;
  localparam int OFFSET_BITS            = 5;
  localparam int REFERENCE_BITS         = 10;
  localparam int TALLY_BITS             = 16;
  localparam int L1_LIST_BITS           = 128;
  localparam int L1_ADDRESS_BITS        = 9;

  // --------------------------------------------------------------------------
  // Empty and idle codes
  // --------------------------------------------------------------------------
  localparam logic [STRIP_BITS-1:0] STRIP_EMPTY = 9'h100;
  localparam logic [STUB_BITS-1:0]  STUB_EMPTY  = 16'hFFFF;
  localparam logic [7:0]            RING_IDLE   = 8'h00;

  // --------------------------------------------------------------------------
  // Ring status codes
  // --------------------------------------------------------------------------
  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_RESET   = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h03;

  // Used bits of one quarter's L1 list: S entries, count and overflow
  function automatic int list_used_bits(input int slots);
    return SLOT_BITS * slots + 5;
  endfunction

  // A tally holds a count as bit n set when the count is n or more (bit 0 is
  // always set). Two tallies add in two gate levels, saturating at the top bit.
  function automatic logic [TALLY_BITS-1:0] tally_sum(
    input logic [TALLY_BITS-1:0] first,
    input logic [TALLY_BITS-1:0] second
  );
    logic [TALLY_BITS-1:0] sum;

    for (int count = 0; count < TALLY_BITS; count++) begin
      sum[count] = 1'b0;
      for (int part = 0; part <= count; part++) begin
        sum[count] = sum[count] | (first[part] & second[count-part]);
      end
    end
    return sum;
  endfunction

endpackage
