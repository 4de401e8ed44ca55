// ============================================================================
// register_port.sv : core side of the ring handshake
// ============================================================================

module register_port
  import correlator_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic       write,
  input  logic [7:0] address,
  input  logic [7:0] write_data,
  output logic       acknowledge,
  output logic [7:0] read_data,
  output logic [7:0] status,
  output logic       access,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_write_data,
  input  logic [7:0] access_read_data,
  input  logic       access_valid
);

  logic       request_now;
  logic       request_before;
  logic       answer;
  logic       fresh;
  logic [1:0] status_code;

  // --------------------------------------------------------------------------
  // Request edge
  // --------------------------------------------------------------------------
  // Synchronizer and record both reset to 1, so a request still high after a
  // core reset shows no rising edge and is answered without an access. With
  // no request pending this gives a short acknowledge after the reset, which
  // the ring side only waits out.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .data         (request),
    .synchronized (request_now)
  );

  assign answer = request_now & ~acknowledge;
  assign fresh  = ~request_before;
  assign access = answer & fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_before <= 1'b1;
      acknowledge    <= 1'b0;
    end else begin
      request_before <= request_now;
      if (!request_now) begin
        acknowledge <= 1'b0;
      end else if (answer) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------
  assign access_write      = write;
  assign access_address    = address;
  assign access_write_data = write_data;

  // --------------------------------------------------------------------------
  // Reply registers, cleared by no reset
  // --------------------------------------------------------------------------
  // The reply holds still while the core is in reset, so that a reset that
  // starts while the ring side samples a reply cannot change it under that edge.
  always_ff @(posedge clk) begin
    if (answer && rst_n) begin
      if (!fresh) begin
        status_code <= STATUS_RESET[1:0];
        read_data   <= 8'h00;
      end else if (!access_valid) begin
        status_code <= STATUS_REFUSED[1:0];
        read_data   <= 8'h00;
      end else begin
        status_code <= STATUS_DONE[1:0];
        read_data   <= write ? 8'h00 : access_read_data;
      end
    end
  end

  assign status = {6'd0, status_code};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  access_single_cycle : assert property (@(posedge clk) disable iff (!rst_n) access |=> !access);

endmodule
