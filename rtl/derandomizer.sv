// ============================================================================
// derandomizer.sv : six-frame L1 derandomizer and frame sender
// ============================================================================

module derandomizer
  import correlator_pkg::*;
#(
  parameter int LIST_BITS = 85
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [1:0]            phase,
  input  logic                  accepted,
  input  logic                  accepted_read,
  input  logic                  accepted_empty,
  input  logic [8:0]            accepted_address,
  input  logic                  strip_loaded,
  input  logic [63:0]           strip_word,
  input  logic                  return_valid,
  input  logic [1:0]            return_word,
  input  logic [3:0][31:0]      return_data,
  output logic                  full,
  output logic [15:0]           l1_lane
);

  localparam int FRAMES       = 6;
  localparam int QUARTERS     = 4;
  localparam int LIST_WORDS   = (LIST_BITS + 15) / 16;
  localparam int RETURN_WORDS = (LIST_BITS + 31) / 32;
  localparam int FRAME_WORDS  = 6 + QUARTERS * LIST_WORDS;
  localparam int STRIP_FIRST  = 2;
  localparam int LIST_FIRST   = 6;
  localparam int INDEX_BITS   = $clog2(FRAME_WORDS + 1);
  localparam int ENTRY_BITS   = $clog2(FRAMES);

  // A trigger accepted in crossing t leaves the history at the end of crossing t + 3 + BROADCAST_EXTRA,
  // so its frame can start at crossing t + 4 + BROADCAST_EXTRA
  localparam int READY_DELAY  = 3 + BROADCAST_EXTRA;

  localparam logic [3:0]            HEADER_MARK = 4'hA;
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY  = ENTRY_BITS'(FRAMES - 1);
  localparam logic [INDEX_BITS-1:0] LAST_WORD   = INDEX_BITS'(FRAME_WORDS - 1);
  localparam logic [INDEX_BITS-1:0] AFTER_LAST  = INDEX_BITS'(FRAME_WORDS);

  logic                                control_clk;
  logic                                fill_clk;
  logic                                boundary;
  logic [ENTRY_BITS-1:0]               head;
  logic [ENTRY_BITS-1:0]               tail;
  logic [ENTRY_BITS-1:0]               read_entry;
  logic [ENTRY_BITS-1:0]               fill_entry;
  logic [2:0]                          occupancy;
  logic [2:0]                          ready_count;
  logic [READY_DELAY-1:0]              accept_history;
  logic                                ready;
  logic                                sending;
  logic                                start;
  logic                                freeing;
  logic [INDEX_BITS-1:0]               next_word;
  logic [INDEX_BITS-1:0]               word_index;
  logic [15:0]                         trigger_count;
  logic [8:0]                          entry_address [FRAMES];
  logic                                entry_empty   [FRAMES];
  logic [63:0]                         entry_strip   [FRAMES];
  logic [QUARTERS*LIST_BITS-1:0]       entry_list    [FRAMES];
  logic [FRAME_WORDS-1:0][15:0]        entry_frame   [FRAMES];
  logic [FRAMES-1:0]                   entry_filled;
  logic [15:0]                         frame_word;

  assign boundary = phase == 2'd2;
  assign full     = occupancy == 3'(FRAMES);

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < FRAMES; entry++) begin : g_entry
    logic        header_clk;
    logic        strip_clk;
    logic [8:0]  address;
    logic        empty;
    logic [63:0] strip;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (boundary && accepted && tail == ENTRY_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= 9'd0;
        empty   <= 1'b0;
      end else begin
        address <= accepted_address;
        empty   <= accepted_empty;
      end
    end

    clock_gate u_strip_gate (
      .clk         (clk),
      .enable      (strip_loaded && read_entry == ENTRY_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (strip_clk)
    );

    always_ff @(posedge strip_clk or negedge rst_n) begin
      if (!rst_n) begin
        strip <= 64'd0;
      end else begin
        strip <= strip_word;
      end
    end

    // The strip word is in the entry, or the entry needs none (no read).
    // Set at the strip word's load, since the read that brings it can leave
    // later than the entry is taken.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_filled[entry] <= 1'b0;
      end else if (boundary && accepted && tail == ENTRY_BITS'(entry)) begin
        entry_filled[entry] <= !accepted_read;
      end else if (strip_loaded && read_entry == ENTRY_BITS'(entry)) begin
        entry_filled[entry] <= 1'b1;
      end
    end

    assign entry_address[entry] = address;
    assign entry_empty[entry]   = empty;
    assign entry_strip[entry]   = strip;

    // Only the used list bits are kept, one group for each returned word
    for (genvar part = 0; part < RETURN_WORDS; part++) begin : g_part
      localparam int LOW   = 32 * part;
      localparam int WIDTH = LIST_BITS - LOW < 32 ? LIST_BITS - LOW : 32;

      logic             part_clk;
      logic [WIDTH-1:0] stored [QUARTERS];

      clock_gate u_part_gate (
        .clk         (clk),
        .enable      (return_valid && fill_entry == ENTRY_BITS'(entry) && return_word == 2'(part)),
        .test_enable (test_mode),
        .gated_clk   (part_clk)
      );

      always_ff @(posedge part_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int quarter = 0; quarter < QUARTERS; quarter++) begin
            stored[quarter] <= '0;
          end
        end else begin
          for (int quarter = 0; quarter < QUARTERS; quarter++) begin
            stored[quarter] <= return_data[quarter][WIDTH-1:0];
          end
        end
      end

      for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
        assign entry_list[entry][quarter*LIST_BITS+LOW +: WIDTH] = stored[quarter];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry of the read in progress
  // --------------------------------------------------------------------------
  // read_entry and then fill_entry hold the entry until its list words are stored, which
  // holds only because accepted reads are at least two crossings apart
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (strip_loaded),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_entry <= '0;
    end else begin
      fill_entry <= read_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Frame words of every entry
  // --------------------------------------------------------------------------
  always_comb begin
    for (int entry = 0; entry < FRAMES; entry++) begin
      entry_frame[entry]    = '0;
      entry_frame[entry][0] = {HEADER_MARK, entry_empty[entry], 2'b00, entry_address[entry]};
      entry_frame[entry][1] = trigger_count;
      if (!entry_empty[entry]) begin
        for (int lane_pair = 0; lane_pair < 4; lane_pair++) begin
          entry_frame[entry][STRIP_FIRST+lane_pair] = {entry_strip[entry][16*lane_pair +: 8],
                                                       entry_strip[entry][16*lane_pair+8 +: 8]};
        end
        for (int quarter = 0; quarter < QUARTERS; quarter++) begin
          for (int word = 0; word < LIST_WORDS; word++) begin
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
              if (16 * word + bit_index < LIST_BITS) begin
                entry_frame[entry][LIST_FIRST+LIST_WORDS*quarter+word][bit_index] =
                  entry_list[entry][LIST_BITS*quarter+16*word+bit_index];
              end
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame sender, one word at every crossing boundary
  // --------------------------------------------------------------------------
  // A frame starts once READY_DELAY boundaries have passed since its entry was
  // taken, the frame before it has ended and its strip word is in the entry.
  // In step the strip word is stored at edge 3t+7, before the frame can start.
  // Out-of-step pulses that take away every edge that starts phase 0 for
  // several crossings hold the read back while the boundaries go on, and the
  // frame then waits for the strip word. Word 2 is loaded two boundaries and
  // the first list word six boundaries after word 0, and boundaries are two
  // cycles or more apart, so the list words, stored at most six edges after
  // the strip word, are in the entry before they are sent.
  assign ready      = accept_history[READY_DELAY-1];
  assign sending    = next_word != '0 && next_word != AFTER_LAST;
  assign start      = !sending && (ready_count != 3'd0 || ready) && entry_filled[head];
  assign freeing    = sending && next_word == LAST_WORD;
  assign word_index = start ? '0 : next_word;

  // Idle word 0x0000 between frames
  always_comb begin
    frame_word = 16'h0000;
    for (int entry = 0; entry < FRAMES; entry++) begin
      for (int word = 0; word < FRAME_WORDS; word++) begin
        if ((start || sending) && head == ENTRY_BITS'(entry) && word_index == INDEX_BITS'(word)) begin
          frame_word = frame_word | entry_frame[entry][word];
        end
      end
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_history <= '0;
      ready_count    <= 3'd0;
      next_word      <= '0;
      trigger_count  <= 16'd0;
      head           <= '0;
      tail           <= '0;
      read_entry     <= '0;
      occupancy      <= 3'd0;
      l1_lane        <= 16'h0000;
    end else begin
      accept_history <= {accept_history[READY_DELAY-2:0], accepted};
      ready_count    <= ready_count + 3'(ready) - 3'(start);
      occupancy      <= occupancy + 3'(accepted) - 3'(freeing);
      l1_lane        <= frame_word;

      if (start) begin
        next_word     <= INDEX_BITS'(1);
        trigger_count <= trigger_count + 16'd1;
      end else if (sending) begin
        next_word <= next_word + INDEX_BITS'(1);
      end else begin
        next_word <= '0;
      end

      if (freeing) begin
        head <= head == LAST_ENTRY ? '0 : head + ENTRY_BITS'(1);
      end

      if (accepted) begin
        tail <= tail == LAST_ENTRY ? '0 : tail + ENTRY_BITS'(1);
      end

      if (accepted_read) begin
        read_entry <= tail;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assumptions
  // --------------------------------------------------------------------------
  a_occupancy : assert property (@(posedge clk) disable iff (!rst_n)
    occupancy <= 3'(FRAMES));

  // The accept rule never lets a trigger into a full derandomizer
  a_no_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    !(boundary && accepted) || occupancy < 3'(FRAMES));

  // No data word of a frame is loaded into the lane before it is stored
  a_strip_in_time : assert property (@(posedge clk) disable iff (!rst_n)
    !(strip_loaded && read_entry == head && (start || sending)));

  a_list_in_time : assert property (@(posedge clk) disable iff (!rst_n)
    !(return_valid && fill_entry == head && sending && next_word >= INDEX_BITS'(LIST_FIRST)));

endmodule
