// ============================================================================
// l1_buffer.sv : L1 list storage and read return
// ============================================================================

module l1_buffer
  import correlator_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       enter_phase1,
  input  logic                       enter_phase2,
  input  logic [L1_LIST_BITS-1:0]    list,
  input  logic [L1_ADDRESS_BITS-1:0] write_address,
  input  logic                       read_request,
  input  logic [L1_ADDRESS_BITS-1:0] read_address,
  output logic [31:0]                l1_data,
  output logic                       l1_valid
);

  // --------------------------------------------------------------------------
  // SRAM slots, write at the phase 1 edge and read at the phase 2 edge
  // --------------------------------------------------------------------------
  logic                       write_slot;
  logic                       read_slot;
  logic                       enable;
  logic [L1_ADDRESS_BITS-1:0] address;
  logic [L1_LIST_BITS-1:0]    stored;

  assign write_slot = enter_phase1;
  assign read_slot  = enter_phase2 & read_request;
  assign enable     = write_slot | read_slot;
  assign address    = write_slot ? write_address : read_address;

  sram_512x64 u_sram_low (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_slot),
    .address      (address),
    .write_data   (list[63:0]),
    .read_data    (stored[63:0])
  );

  sram_512x64 u_sram_high (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_slot),
    .address      (address),
    .write_data   (list[127:64]),
    .read_data    (stored[127:64])
  );

  // --------------------------------------------------------------------------
  // Read data register at the macro pins
  // --------------------------------------------------------------------------
  logic                    read_pending;
  logic                    read_data_clk;
  logic [L1_LIST_BITS-1:0] read_data;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= stored;
    end
  end

  // --------------------------------------------------------------------------
  // Return in four words, bits 31:0 first
  // --------------------------------------------------------------------------
  logic [3:0]  return_step;
  logic [31:0] return_word;

  always_comb begin
    return_word = '0;
    for (int step = 0; step < 4; step++) begin
      return_word |= return_step[step] ? read_data[32*step +: 32] : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      return_step  <= '0;
      l1_data      <= '0;
      l1_valid     <= 1'b0;
    end else begin
      read_pending <= read_slot;
      return_step  <= {return_step[2:0], read_pending};
      l1_data      <= return_word;
      l1_valid     <= |return_step;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  read_after_return : assert property (@(posedge clk) disable iff (!rst_n)
    read_slot |-> !read_pending && return_step == 4'd0);

endmodule
