// ============================================================================
// ring_node.sv : register ring node, ring side of the handshake
// ============================================================================

module ring_node
  import correlator_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  input  logic       core_rst_n,
  output logic       request,
  output logic       write,
  output logic [7:0] address,
  output logic [7:0] write_data,
  input  logic       acknowledge,
  input  logic [7:0] read_data,
  input  logic [7:0] status
);

  typedef enum logic [2:0] {
    WAIT_HEADER,
    FORWARD,
    RECEIVE,
    ACCESS,
    SEND
  } node_state_t;

  node_state_t state;
  logic [1:0]  word;
  logic [7:0]  data_word;
  logic [1:0]  reply_status;
  logic        core_ready;
  logic        acknowledge_seen;

  // --------------------------------------------------------------------------
  // Core domain inputs
  // --------------------------------------------------------------------------
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .data         (core_rst_n),
    .synchronized (core_ready)
  );

  // Resets to 1, so no request starts before the core side drops an old acknowledge
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .data         (acknowledge),
    .synchronized (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------
  logic       header;
  logic       header_write;
  logic       header_done;
  logic [2:0] header_hop;
  logic       take;
  logic       pass_on;
  logic [7:0] passed_header;

  assign header        = ring_in[7];
  assign header_write  = ring_in[6];
  assign header_done   = ring_in[5];
  assign header_hop    = ring_in[4:2];
  assign take          = header & ~header_done & (header_hop == 3'd0);
  assign pass_on       = header & ~header_done & (header_hop != 3'd0);
  assign passed_header = {ring_in[7:5], header_hop - 3'd1, ring_in[1:0]};

  // --------------------------------------------------------------------------
  // Outgoing packet
  // --------------------------------------------------------------------------
  logic [7:0] reply_word;

  always_comb begin
    case (word)
      2'd0:    reply_word = {1'b1, write, 1'b1, 3'd0, 2'd0};
      2'd1:    reply_word = address;
      2'd2:    reply_word = data_word;
      default: reply_word = {6'd0, reply_status};
    endcase
  end

  // --------------------------------------------------------------------------
  // Packet state and ring output
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state        <= WAIT_HEADER;
      word         <= 2'd0;
      request      <= 1'b0;
      reply_status <= 2'd0;
      ring_out     <= RING_IDLE;
    end else begin
      case (state)
        WAIT_HEADER: begin
          word <= 2'd1;
          if (take) begin
            state    <= RECEIVE;
            ring_out <= RING_IDLE;
          end else if (pass_on) begin
            state    <= FORWARD;
            ring_out <= passed_header;
          end else if (header) begin
            state    <= FORWARD;
            ring_out <= ring_in;
          end else begin
            ring_out <= ring_in;
          end
        end

        FORWARD: begin
          word     <= word + 2'd1;
          ring_out <= ring_in;
          if (word == 2'd3) begin
            state <= WAIT_HEADER;
          end
        end

        RECEIVE: begin
          word     <= word + 2'd1;
          ring_out <= RING_IDLE;
          if (word == 2'd3) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          ring_out <= RING_IDLE;
          if (!core_ready) begin
            state        <= SEND;
            word         <= 2'd0;
            request      <= 1'b0;
            reply_status <= STATUS_RESET[1:0];
          end else if (request && acknowledge_seen) begin
            state        <= SEND;
            word         <= 2'd0;
            request      <= 1'b0;
            reply_status <= status[1:0];
          end else if (!request && !acknowledge_seen) begin
            request <= 1'b1;
          end
        end

        SEND: begin
          word     <= word + 2'd1;
          ring_out <= reply_word;
          if (word == 2'd3) begin
            state <= WAIT_HEADER;
          end
        end

        default: begin
          state    <= WAIT_HEADER;
          ring_out <= RING_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Handshake registers, cleared by no reset
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (state == WAIT_HEADER && take) begin
      write <= header_write;
    end

    if (state == RECEIVE && word == 2'd1) begin
      address <= ring_in;
    end

    // The data word carries the write data out and the read data back
    if (state == RECEIVE && word == 2'd2) begin
      data_word <= ring_in;
    end else if (state == ACCESS && !write && !core_ready) begin
      data_word <= 8'h00;
    end else if (state == ACCESS && !write && request && acknowledge_seen) begin
      data_word <= read_data;
    end
  end

  assign write_data = data_word;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  status_codes : assert property (@(posedge ring_clk)
    acknowledge_seen |-> status[7:2] == 6'd0);

endmodule
