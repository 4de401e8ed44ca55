// ============================================================================
// stub_merge.sv : four lowest-row stubs of the four quarters
// ============================================================================

module stub_merge
  import correlator_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [1:0]            phase,
  input  logic [3:0][3:0][15:0] quarter_stub,
  output logic [63:0]           stub_lane
);

  localparam int QUARTERS   = 4;
  localparam int CANDIDATES = 4;
  localparam int LANE_STUBS = 4;

  // Load edges of the pipeline, moved by the reserve registers
  localparam int EXTRA       = BROADCAST_EXTRA + RETURN_EXTRA;
  localparam int HOLD_EDGE   = 15 + BROADCAST_EXTRA;
  localparam int RETURN_EDGE = 15 + EXTRA;
  localparam int RANK_EDGE   = 16 + EXTRA;
  localparam int SELECT_EDGE = 17 + EXTRA;

  // Phase of the cycle that each load edge ends
  localparam logic [1:0] HOLD_PHASE   = 2'((HOLD_EDGE - 1) % 3);
  localparam logic [1:0] RETURN_PHASE = 2'((RETURN_EDGE - 1) % 3);
  localparam logic [1:0] RANK_PHASE   = 2'((RANK_EDGE - 1) % 3);
  localparam logic [1:0] SELECT_PHASE = 2'((SELECT_EDGE - 1) % 3);
  localparam logic [1:0] LANE_PHASE   = 2'd2;

  logic                            return_clk;
  logic                            rank_clk;
  logic                            select_clk;
  logic                            lane_clk;
  logic [3:0][3:0][15:0]           arriving;
  logic [3:0][3:0][15:0]           returned;
  logic [3:0][3:0]                 valid;
  logic [3:0][3:0][3:0]            row;
  logic [3:0][3:0][3:0]            position;
  logic [3:0][3:0][3:0][3:0]       west_first;
  logic [3:0][3:0][3:0][2:0]       ahead;
  logic [3:0][3:0]                 chosen;
  logic [3:0][3:0][1:0]            rank;
  logic [3:0][3:0]                 chosen_hold;
  logic [3:0][3:0][1:0]            rank_hold;
  logic [3:0][15:0]                selected;
  logic [3:0][15:0]                merged;
  logic [3:0]                      filled;

  // --------------------------------------------------------------------------
  // Reserve register on the way back from the quarters
  // --------------------------------------------------------------------------
  if (RETURN_EXTRA != 0) begin : g_extra
    logic hold_clk;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (phase == HOLD_PHASE),
      .test_enable (test_mode),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        arriving <= {QUARTERS*CANDIDATES{STUB_EMPTY}};
      end else begin
        arriving <= quarter_stub;
      end
    end
  end else begin : g_direct
    assign arriving = quarter_stub;
  end

  // --------------------------------------------------------------------------
  // Return register, first four stubs of each quarter
  // --------------------------------------------------------------------------
  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (phase == RETURN_PHASE),
    .test_enable (test_mode),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= {QUARTERS*CANDIDATES{STUB_EMPTY}};
    end else begin
      returned <= arriving;
    end
  end

  // --------------------------------------------------------------------------
  // Ranks by row, quarter and list position
  // --------------------------------------------------------------------------
  // A quarter's list is ordered by row, so its earlier entries always rank first.
  // Between two quarters one comparison serves both candidates, because the west one wins a tie.
  always_comb begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      for (int entry = 0; entry < CANDIDATES; entry++) begin
        valid[quarter][entry] = returned[quarter][entry][15:8] != STUB_EMPTY[15:8];
        row[quarter][entry]   = returned[quarter][entry][7:4];
      end
    end

    for (int west = 0; west < QUARTERS; west++) begin
      for (int west_entry = 0; west_entry < CANDIDATES; west_entry++) begin
        for (int east = 0; east < QUARTERS; east++) begin
          for (int east_entry = 0; east_entry < CANDIDATES; east_entry++) begin
            west_first[west][west_entry][east][east_entry] = row[west][west_entry] <= row[east][east_entry];
          end
        end
      end
    end

    // Candidates of every other quarter that come first, counted per quarter and then added
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      for (int entry = 0; entry < CANDIDATES; entry++) begin
        for (int other = 0; other < QUARTERS; other++) begin
          ahead[quarter][entry][other] = 3'd0;
          for (int other_entry = 0; other_entry < CANDIDATES; other_entry++) begin
            if (other < quarter) begin
              ahead[quarter][entry][other] = ahead[quarter][entry][other]
                + 3'(valid[other][other_entry] && west_first[other][other_entry][quarter][entry]);
            end else if (other > quarter) begin
              ahead[quarter][entry][other] = ahead[quarter][entry][other]
                + 3'(valid[other][other_entry] && !west_first[quarter][entry][other][other_entry]);
            end
          end
        end
        position[quarter][entry] = 4'(entry)
                                 + ({1'b0, ahead[quarter][entry][0]} + {1'b0, ahead[quarter][entry][1]})
                                 + ({1'b0, ahead[quarter][entry][2]} + {1'b0, ahead[quarter][entry][3]});
        chosen[quarter][entry]   = valid[quarter][entry] && position[quarter][entry] < 4'(LANE_STUBS);
        rank[quarter][entry]     = position[quarter][entry][1:0];
      end
    end
  end

  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (phase == RANK_PHASE),
    .test_enable (test_mode),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_hold <= '0;
      rank_hold   <= '0;
    end else begin
      chosen_hold <= chosen;
      rank_hold   <= rank;
    end
  end

  // --------------------------------------------------------------------------
  // Four selected stubs
  // --------------------------------------------------------------------------
  // Entry k of a list can only take slot k or a later one
  always_comb begin
    for (int slot = 0; slot < LANE_STUBS; slot++) begin
      merged[slot] = '0;
      filled[slot] = 1'b0;
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        for (int entry = 0; entry <= slot; entry++) begin
          if (chosen_hold[quarter][entry] && rank_hold[quarter][entry] == 2'(slot)) begin
            merged[slot] = merged[slot] | returned[quarter][entry];
            filled[slot] = 1'b1;
          end
        end
      end
      if (!filled[slot]) begin
        merged[slot] = STUB_EMPTY;
      end
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (phase == SELECT_PHASE),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= {LANE_STUBS{STUB_EMPTY}};
    end else begin
      selected <= merged;
    end
  end

  // --------------------------------------------------------------------------
  // Stub lane register, at the crossing boundary
  // --------------------------------------------------------------------------
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (phase == LANE_PHASE),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_lane <= {LANE_STUBS{STUB_EMPTY}};
    end else begin
      stub_lane <= selected;
    end
  end

endmodule
