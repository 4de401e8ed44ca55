// ============================================================================
// slot_hold.sv : slot hold register and L1 list
// ============================================================================

module slot_hold
  import correlator_pkg::*;
#(
  parameter int CENTROID_SLOTS = DEFAULT_CENTROID_SLOTS
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,
  input  logic                                      load,
  input  logic [SLOT_BITS*CENTROID_SLOTS-1:0]       slot,
  input  logic [CENTROID_SLOTS-1:0]                 slot_valid,
  input  logic                                      overflow,
  input  logic [OFFSET_BITS*ROWS-1:0]               row_offset,
  input  logic [7:0]                                centroid_base,
  output logic [SLOT_BITS*CENTROID_SLOTS-1:0]       held_slot,
  output logic [REFERENCE_BITS*CENTROID_SLOTS-1:0]  held_reference,
  output logic [CENTROID_SLOTS-1:0]                 held_valid,
  output logic [L1_LIST_BITS-1:0]                   list
);

  localparam int S = CENTROID_SLOTS;

  // --------------------------------------------------------------------------
  // Correlation reference of each slot
  // --------------------------------------------------------------------------
  // The reference 60q + p + ROW_OFFSET(r) is held with the slot, so the row
  // offset lookup stays off the correlation path.
  logic [REFERENCE_BITS*S-1:0] reference;

  for (genvar index = 0; index < S; index++) begin : g_reference
    logic [3:0]             row;
    logic [5:0]             position;
    logic [OFFSET_BITS-1:0] offset;

    assign row      = slot[SLOT_BITS*index + 6 +: 4];
    assign position = slot[SLOT_BITS*index +: 6];
    assign offset   = row_offset[OFFSET_BITS*row +: OFFSET_BITS];

    assign reference[REFERENCE_BITS*index +: REFERENCE_BITS] = {2'd0, centroid_base}
                                                             + {4'd0, position}
                                                             + {{5{offset[OFFSET_BITS-1]}}, offset};
  end

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------
  logic hold_clk;
  logic held_overflow;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_slot      <= '0;
      held_valid     <= '0;
      held_overflow  <= 1'b0;
      held_reference <= '0;
    end else begin
      held_slot      <= slot;
      held_valid     <= slot_valid;
      held_overflow  <= overflow;
      held_reference <= reference;
    end
  end

  // --------------------------------------------------------------------------
  // L1 list
  // --------------------------------------------------------------------------
  logic [3:0] count;

  always_comb begin
    count = '0;
    for (int index = 0; index < S; index++) begin
      count = count + 4'(held_valid[index]);
    end
  end

  always_comb begin
    list                   = '0;
    list[SLOT_BITS*S-1:0]  = held_slot;
    list[SLOT_BITS*S +: 4] = count;
    list[SLOT_BITS*S + 4]  = held_overflow;
  end

endmodule
