// ============================================================================
// top_config.sv : top register bank behind the register port
// ============================================================================

module top_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic            write,
  input  logic [7:0]      address,
  input  logic [7:0]      write_data,
  output logic            acknowledge,
  output logic [7:0]      read_data,
  output logic [7:0]      status,
  input  logic [7:0]      trigger_dropped,
  input  logic [7:0]      sync_errors,
  input  logic            aligned,
  output logic [7:0][2:0] lane_rotation,
  output logic [7:0][2:0] lane_delay,
  output logic [4:0]      offset_low,
  output logic [4:0]      offset_high,
  output logic [8:0]      latency
);

  // Register addresses
  localparam logic [7:0] LANE_LAST       = 8'h07;
  localparam logic [7:0] OFFSET_LOW      = 8'h08;
  localparam logic [7:0] OFFSET_HIGH     = 8'h09;
  localparam logic [7:0] LATENCY_LOW     = 8'h0A;
  localparam logic [7:0] LATENCY_HIGH    = 8'h0B;
  localparam logic [7:0] TRIGGER_DROPPED = 8'h10;
  localparam logic [7:0] SYNC_ERRORS     = 8'h11;
  localparam logic [7:0] STATUS          = 8'h12;

  localparam logic [8:0] LATENCY_RESET   = 9'd500;

  logic       access;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_write_data;
  logic [7:0] access_read_data;
  logic       access_valid;
  logic       writable;
  logic       readable;

  register_port u_register_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (request),
    .write             (write),
    .address           (address),
    .write_data        (write_data),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .status            (status),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_valid      (access_valid)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign writable     = access_address <= LATENCY_HIGH;
  assign readable     = writable || (access_address >= TRIGGER_DROPPED && access_address <= STATUS);
  assign access_valid = access_write ? writable : readable;

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rotation <= '0;
      lane_delay    <= '0;
      offset_low    <= 5'd0;
      offset_high   <= 5'd0;
      latency       <= LATENCY_RESET;
    end else if (access && access_write && writable) begin
      case (access_address)
        OFFSET_LOW:   offset_low   <= access_write_data[4:0];
        OFFSET_HIGH:  offset_high  <= access_write_data[4:0];
        LATENCY_LOW:  latency[7:0] <= access_write_data;
        LATENCY_HIGH: latency[8]   <= access_write_data[0];
        // LANE0 to LANE7
        default: begin
          lane_rotation[access_address[2:0]] <= access_write_data[2:0];
          lane_delay[access_address[2:0]]    <= access_write_data[6:4];
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data, unused bits zero
  // --------------------------------------------------------------------------
  always_comb begin
    access_read_data = 8'h00;
    if (access_address <= LANE_LAST) begin
      access_read_data = {1'b0, lane_delay[access_address[2:0]], 1'b0, lane_rotation[access_address[2:0]]};
    end else begin
      case (access_address)
        OFFSET_LOW:      access_read_data = {3'b000, offset_low};
        OFFSET_HIGH:     access_read_data = {3'b000, offset_high};
        LATENCY_LOW:     access_read_data = latency[7:0];
        LATENCY_HIGH:    access_read_data = {7'd0, latency[8]};
        TRIGGER_DROPPED: access_read_data = trigger_dropped;
        SYNC_ERRORS:     access_read_data = sync_errors;
        STATUS:          access_read_data = {7'd0, aligned};
        default:         access_read_data = 8'h00;
      endcase
    end
  end

endmodule
