// ============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synchronized
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The pin drives the reset directly in test so that scan controls it
  assign synchronized = test_mode ? rst_n : second_stage;

endmodule
