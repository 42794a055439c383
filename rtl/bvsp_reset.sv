// ============================================================================
// bvsp_reset.sv : reset synchronizer with scan bypass
// ============================================================================

module bvsp_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset
);

  logic [1:0] stage;

  // Assertion is asynchronous, release waits for two clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan takes the reset straight from the pin
  assign reset_n = test_mode ? rst_n : stage[1];
  assign reset   = ~reset_n;

endmodule
