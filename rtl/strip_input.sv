// ============================================================================
// strip_input.sv : strip lane sample, rotation and crossing delay
// ============================================================================

module strip_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [1:0] phase,
  input  logic [7:0] lane,
  input  logic [2:0] rotation,
  input  logic [2:0] delay,
  output logic [7:0] word
);

  localparam int         DEPTH      = 8;
  localparam logic [7:0] EMPTY_WORD = 8'hFF;

  logic             sample_clk;
  logic             delay_clk;
  logic [7:0]       sample;
  logic [7:1]       previous;
  logic [14:0]      joined;
  logic [7:0]       aligned;
  logic [7:0]       stage [DEPTH];

  // --------------------------------------------------------------------------
  // Sample and previous sample, at the edge that starts phase 0
  // --------------------------------------------------------------------------
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (phase == 2'd2),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample   <= EMPTY_WORD;
      previous <= EMPTY_WORD[7:1];
    end else begin
      sample   <= lane;
      previous <= sample[7:1];
    end
  end

  // --------------------------------------------------------------------------
  // Rotation across the word boundary
  // --------------------------------------------------------------------------
  // Only the seven upper bits of the previous sample can reach the aligned word
  assign joined  = {sample, previous};
  assign aligned = 8'(joined >> (3'd7 - rotation));

  // --------------------------------------------------------------------------
  // Delay line, at the edge that starts phase 1
  // --------------------------------------------------------------------------
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (test_mode),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        stage[index] <= EMPTY_WORD;
      end
    end else begin
      stage[0] <= aligned;
      for (int index = 1; index < DEPTH; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign word = stage[delay];

endmodule
