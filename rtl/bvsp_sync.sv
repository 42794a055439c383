// ============================================================================
// bvsp_sync.sv : multi-flop synchronizer for asynchronous levels
// ============================================================================

module bvsp_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  // Each stage feeds only the next one, so the chain stays a clean synchronizer
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[0] <= data_in;
      for (int s = 1; s < STAGES; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
