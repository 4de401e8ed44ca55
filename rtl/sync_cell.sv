// ============================================================================
// sync_cell.sv : two-flop synchronizer
// ============================================================================

module sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data,
  output logic synchronized
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= RESET_VALUE;
      synchronized <= RESET_VALUE;
    end else begin
      first_stage  <= data;
      synchronized <= first_stage;
    end
  end

endmodule
