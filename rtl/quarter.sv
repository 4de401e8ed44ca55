// ============================================================================
// quarter.sv : column quarter partition of the stub correlator
// ============================================================================

module quarter
  import correlator_pkg::*;
#(
  parameter int CENTROID_SLOTS = DEFAULT_CENTROID_SLOTS
) (
  input  logic                                  clk,
  input  logic                                  ring_clk,
  input  logic                                  rst_n,
  input  logic                                  ring_rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [8:0]                            scan_in,
  output logic [8:0]                            scan_out,
  input  logic [ROWS*QUARTER_COLUMNS-1:0]       hit,
  input  logic [2*ROWS-1:0]                     hit_west,
  input  logic [2*ROWS-1:0]                     hit_east,
  input  logic [STRIP_BITS*STRIPS-1:0]          strip,
  input  logic [1:0]                            crossing_phase,
  input  logic [L1_ADDRESS_BITS-1:0]            l1_write_address,
  input  logic                                  l1_read,
  input  logic [L1_ADDRESS_BITS-1:0]            l1_read_address,
  output logic [STUB_BITS*CENTROID_SLOTS-1:0]   stub,
  output logic [31:0]                           l1_data,
  output logic                                  l1_valid,
  input  logic [7:0]                            ring_in,
  output logic [7:0]                            ring_out,
  input  logic [1:0]                            quarter_index
);

  localparam int S = CENTROID_SLOTS;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_node_rst_n;

  reset_sync u_core_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .synchronized (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .test_mode    (test_mode),
    .synchronized (ring_node_rst_n)
  );

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic [1:0]                 phase;
  logic                       read_request;
  logic [L1_ADDRESS_BITS-1:0] read_address;
  logic [1:0]                 quarter_number;

  // The phase resets to 2, the value that the top's launch register holds
  // in its reset, so that the hits are sampled at the edge that ends the
  // first phase 2 cycle after either level's reset (specification section
  // 2.2). In reset only the phase 0 loads are enabled, on registers that the
  // reset holds; no SRAM is enabled.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase          <= 2'd2;
      read_request   <= 1'b0;
      read_address   <= '0;
      quarter_number <= '0;
    end else begin
      phase          <= crossing_phase;
      read_request   <= l1_read;
      read_address   <= l1_read_address;
      quarter_number <= quarter_index;
    end
  end

  // Load enables, bit k high in the cycle before the edge that starts phase k
  logic [2:0] enter_phase;
  logic       top_phase2;
  logic       sample_on_boundary;
  logic       merge_load;

  assign enter_phase[0] = phase == 2'd2;
  assign enter_phase[1] = phase == 2'd0;
  assign enter_phase[2] = phase == 2'd1;

  // crossing_phase is the top's phase plus one, so 0 means the top is in
  // phase 2 and the next edge ends its phase 2 cycle. The quarter's phase
  // holds 2 in reset and while the top's launch register is in reset, so the
  // hits can be sampled at edges that start no crossing of the top's after a
  // core reset. Such a sample never reaches the merged flags: they load only
  // a sample taken at an edge that ended a phase 2 cycle of the top's, and
  // otherwise hold (specification section 2.2).
  assign top_phase2 = crossing_phase == 2'd0;
  assign merge_load = enter_phase[0] && sample_on_boundary;

  // A broadcast reserve register moves the capture and every later stage
  // of the stub path one edge on. The L1 write stays at the phase 1 edge.
  localparam int CAPTURE_PHASE     = (2 + BROADCAST_EXTRA) % 3;
  localparam int CORRELATION_PHASE = (0 + BROADCAST_EXTRA) % 3;
  localparam int PAIR_PHASE        = (1 + BROADCAST_EXTRA) % 3;
  localparam int LIST_PHASE        = (2 + BROADCAST_EXTRA) % 3;

  // Broadcast capture
  logic [STRIP_BITS*STRIPS-1:0] strip_captured;
  logic [L1_ADDRESS_BITS-1:0]   write_address;
  logic                         broadcast_clk;

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (enter_phase[CAPTURE_PHASE]),
    .test_enable (test_mode),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strip_captured <= {STRIPS{STRIP_EMPTY}};
      write_address  <= '0;
    end else begin
      strip_captured <= strip;
      write_address  <= l1_write_address;
    end
  end

  // Global centroid 60q of local centroid 0
  logic [7:0] centroid_base;

  assign centroid_base = 8'd60 * 8'(quarter_number);

  // --------------------------------------------------------------------------
  // Configuration and register ring
  // --------------------------------------------------------------------------
  logic [ROWS*VISIBLE_COLUMNS-1:0] mask;
  logic [1:0]                      width_cut;
  logic [2:0]                      window;
  logic [OFFSET_BITS*ROWS-1:0]     row_offset;
  logic                            request;
  logic                            request_write;
  logic [7:0]                      request_address;
  logic [7:0]                      request_data;
  logic                            acknowledge;
  logic [7:0]                      reply_data;
  logic [7:0]                      reply_status;

  ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_node_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .core_rst_n  (core_rst_n),
    .request     (request),
    .write       (request_write),
    .address     (request_address),
    .write_data  (request_data),
    .acknowledge (acknowledge),
    .read_data   (reply_data),
    .status      (reply_status)
  );

  quarter_config #(
    .CENTROID_SLOTS (S)
  ) u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .request       (request),
    .write         (request_write),
    .address       (request_address),
    .write_data    (request_data),
    .acknowledge   (acknowledge),
    .read_data     (reply_data),
    .status        (reply_status),
    .quarter_index (quarter_number),
    .mask          (mask),
    .width_cut     (width_cut),
    .window        (window),
    .row_offset    (row_offset)
  );

  // --------------------------------------------------------------------------
  // Hits to merged centroid flags
  // --------------------------------------------------------------------------
  logic [ROWS*VISIBLE_COLUMNS-1:0] visible_hits;
  logic [ROWS*CENTROIDS-1:0]       flags;
  logic [ROWS*GROUPS-1:0]          present;
  logic [2*ROWS*GROUPS-1:0]        offset;

  hit_capture u_hit_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .load         (enter_phase[0]),
    .top_phase2   (top_phase2),
    .hit          (hit),
    .hit_west     (hit_west),
    .hit_east     (hit_east),
    .visible_hits (visible_hits),
    .on_boundary  (sample_on_boundary)
  );

  // Rows take every sixteenth bit of the column-major hit and mask vectors
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [VISIBLE_COLUMNS-1:0] row_hits;
    logic [VISIBLE_COLUMNS-1:0] row_mask;

    for (genvar column = 0; column < VISIBLE_COLUMNS; column++) begin : g_column
      assign row_hits[column] = visible_hits[ROWS*column + row];
      assign row_mask[column] = mask[ROWS*column + row];
    end

    row_cluster u_row_cluster (
      .hits      (row_hits),
      .mask      (row_mask),
      .width_cut (width_cut),
      .flags     (flags[CENTROIDS*row +: CENTROIDS])
    );
  end

  z_merge u_z_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .load      (merge_load),
    .flags     (flags),
    .present   (present),
    .offset    (offset)
  );

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  logic [SLOT_BITS*S-1:0]      slot;
  logic [S-1:0]                slot_valid;
  logic                        overflow;
  logic [SLOT_BITS*S-1:0]      held_slot;
  logic [REFERENCE_BITS*S-1:0] held_reference;
  logic [S-1:0]                held_valid;
  logic [L1_LIST_BITS-1:0]     list;

  slot_encoder #(
    .CENTROID_SLOTS (S)
  ) u_slot_encoder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .enter_phase0 (enter_phase[0]),
    .enter_phase1 (enter_phase[1]),
    .enter_phase2 (enter_phase[2]),
    .present      (present),
    .offset       (offset),
    .slot         (slot),
    .slot_valid   (slot_valid),
    .overflow     (overflow)
  );

  slot_hold #(
    .CENTROID_SLOTS (S)
  ) u_slot_hold (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .load           (enter_phase[1]),
    .slot           (slot),
    .slot_valid     (slot_valid),
    .overflow       (overflow),
    .row_offset     (row_offset),
    .centroid_base  (centroid_base),
    .held_slot      (held_slot),
    .held_reference (held_reference),
    .held_valid     (held_valid),
    .list           (list)
  );

  // --------------------------------------------------------------------------
  // Correlation and stubs
  // --------------------------------------------------------------------------
  logic [S*STRIPS-1:0]           match;
  logic [BEND_BITS*S*STRIPS-1:0] bend;
  logic [SLOT_BITS*S-1:0]        stub_slot;

  // With the reserve register the hold register is reloaded before the stub
  // pairs are formed, so a copy of the slots follows the correlation register.
  if (BROADCAST_EXTRA != 0) begin : g_slot_copy
    logic copy_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enter_phase[CORRELATION_PHASE]),
      .test_enable (test_mode),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stub_slot <= '0;
      end else begin
        stub_slot <= held_slot;
      end
    end
  end else begin : g_slot_direct
    assign stub_slot = held_slot;
  end

  correlation_array #(
    .CENTROID_SLOTS (S)
  ) u_correlation (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .load          (enter_phase[CORRELATION_PHASE]),
    .reference     (held_reference),
    .slot_valid    (held_valid),
    .strip         (strip_captured),
    .window        (window),
    .match         (match),
    .bend          (bend)
  );

  stub_select #(
    .CENTROID_SLOTS (S)
  ) u_stub_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .pair_load     (enter_phase[PAIR_PHASE]),
    .list_load     (enter_phase[LIST_PHASE]),
    .match         (match),
    .bend          (bend),
    .slot          (stub_slot),
    .centroid_base (centroid_base),
    .stub          (stub)
  );

  // --------------------------------------------------------------------------
  // L1 buffer
  // --------------------------------------------------------------------------
  l1_buffer u_l1_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .enter_phase1  (enter_phase[1]),
    .enter_phase2  (enter_phase[2]),
    .list          (list),
    .write_address (write_address),
    .read_request  (read_request),
    .read_address  (read_address),
    .l1_data       (l1_data),
    .l1_valid      (l1_valid)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  read_in_phase1 : assert property (@(posedge clk) disable iff (!core_rst_n)
    read_request |-> phase == 2'd1);

endmodule
