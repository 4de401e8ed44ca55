// ============================================================================
// quarter_config.sv : quarter configuration registers
// ============================================================================

module quarter_config
  import correlator_pkg::*;
#(
  parameter int CENTROID_SLOTS = DEFAULT_CENTROID_SLOTS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 request,
  input  logic                                 write,
  input  logic [7:0]                           address,
  input  logic [7:0]                           write_data,
  output logic                                 acknowledge,
  output logic [7:0]                           read_data,
  output logic [7:0]                           status,
  input  logic [1:0]                           quarter_index,
  output logic [ROWS*VISIBLE_COLUMNS-1:0]      mask,
  output logic [1:0]                           width_cut,
  output logic [2:0]                           window,
  output logic [ROWS*OFFSET_BITS-1:0]          row_offset
);

  localparam int MASK_BYTES = ROWS * VISIBLE_COLUMNS / 8;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] WIDTH_CUT_ADDRESS  = 8'h44;
  localparam logic [7:0] WINDOW_ADDRESS     = 8'h45;
  localparam logic [7:0] ROW_OFFSET_ADDRESS = 8'h50;
  localparam logic [7:0] QUARTER_ID_ADDRESS = 8'h60;

  logic       access;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_write_data;
  logic [7:0] access_read_data;
  logic       access_valid;
  logic       store;

  // The mask read passes a register stage of its own, so the reply comes one
  // edge later than at the top
  register_port #(
    .READ_LATENCY (2)
  ) u_port (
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
  // Decode
  // --------------------------------------------------------------------------
  logic mask_selected;
  logic row_offset_selected;
  logic writable;

  assign mask_selected       = access_address < 8'(MASK_BYTES);
  assign row_offset_selected = access_address[7:4] == ROW_OFFSET_ADDRESS[7:4];
  assign writable            = mask_selected
                             | (access_address == WIDTH_CUT_ADDRESS)
                             | (access_address == WINDOW_ADDRESS)
                             | row_offset_selected;
  assign access_valid        = writable | (access_address == QUARTER_ID_ADDRESS & ~access_write);
  assign store               = access & access_write & writable;

  // --------------------------------------------------------------------------
  // Write enables
  // --------------------------------------------------------------------------
  // The clock gates lie along the whole quarter and take their clock ahead of
  // the registers, so each enable is decoded into a register of its own and
  // the write lands one edge after the access, with the reply.
  localparam int STORE_TARGETS = MASK_BYTES + 2 + ROWS;

  logic [STORE_TARGETS-1:0] store_next;
  logic [STORE_TARGETS-1:0] store_selected;

  for (genvar byte_index = 0; byte_index < MASK_BYTES; byte_index++) begin : g_mask_store
    assign store_next[byte_index] = store && access_address == 8'(byte_index);
  end
  assign store_next[MASK_BYTES]     = store && access_address == WIDTH_CUT_ADDRESS;
  assign store_next[MASK_BYTES + 1] = store && access_address == WINDOW_ADDRESS;
  for (genvar row = 0; row < ROWS; row++) begin : g_offset_store
    assign store_next[MASK_BYTES + 2 + row] = store && row_offset_selected && access_address[3:0] == 4'(row);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_selected <= '0;
    end else begin
      store_selected <= store_next;
    end
  end

  // --------------------------------------------------------------------------
  // Mask bytes
  // --------------------------------------------------------------------------
  for (genvar byte_index = 0; byte_index < MASK_BYTES; byte_index++) begin : g_mask
    logic       byte_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_selected[byte_index]),
      .test_enable (test_mode),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 8'h00;
      end else begin
        value <= access_write_data;
      end
    end

    assign mask[8*byte_index +: 8] = value;
  end

  // --------------------------------------------------------------------------
  // Width cut and window
  // --------------------------------------------------------------------------
  logic width_cut_clk;
  logic window_clk;

  clock_gate u_width_cut_gate (
    .clk         (clk),
    .enable      (store_selected[MASK_BYTES]),
    .test_enable (test_mode),
    .gated_clk   (width_cut_clk)
  );

  always_ff @(posedge width_cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_cut <= 2'd3;
    end else begin
      width_cut <= access_write_data[1:0];
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (store_selected[MASK_BYTES + 1]),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 3'd3;
    end else begin
      window <= access_write_data[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Row offsets
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < ROWS; row++) begin : g_row_offset
    logic                   offset_clk;
    logic [OFFSET_BITS-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_selected[MASK_BYTES + 2 + row]),
      .test_enable (test_mode),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_write_data[OFFSET_BITS-1:0];
      end
    end

    assign row_offset[OFFSET_BITS*row +: OFFSET_BITS] = value;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  // The mask bytes lie along the whole quarter, so their read mux is cut in
  // two. Registers next to each group of eight bytes follow the low address
  // bits every cycle, and the reply takes the group that the high bits name
  // one edge later, while the address is held for the whole access.
  localparam int MASK_GROUPS = (MASK_BYTES + 7) / 8;

  logic [1023:0] mask_space;
  logic [127:0]  group_space;
  logic [7:0]    mask_byte;
  logic [4:0]    offset_read;

  // Bytes past MASK67 read as zero and are never selected
  assign mask_space = {{(1024-ROWS*VISIBLE_COLUMNS){1'b0}}, mask};

  for (genvar group = 0; group < 16; group++) begin : g_read_group
    if (group < MASK_GROUPS) begin : g_used
      logic [7:0] value;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 8'h00;
        end else begin
          value <= mask_space[8*(8*group + 32'(access_address[2:0])) +: 8];
        end
      end

      assign group_space[8*group +: 8] = value;
    end else begin : g_unused
      assign group_space[8*group +: 8] = 8'h00;
    end
  end

  assign mask_byte   = group_space[8*access_address[6:3] +: 8];
  assign offset_read = row_offset[OFFSET_BITS*access_address[3:0] +: OFFSET_BITS];

  always_comb begin
    if (mask_selected) begin
      access_read_data = mask_byte;
    end else if (access_address == WIDTH_CUT_ADDRESS) begin
      access_read_data = {6'd0, width_cut};
    end else if (access_address == WINDOW_ADDRESS) begin
      access_read_data = {5'd0, window};
    end else if (row_offset_selected) begin
      access_read_data = {3'd0, offset_read};
    end else if (access_address == QUARTER_ID_ADDRESS) begin
      access_read_data = {quarter_index, 2'd0, 4'(CENTROID_SLOTS)};
    end else begin
      access_read_data = 8'h00;
    end
  end

endmodule
