// ============================================================================
// asap7_cells.sv : models of the kit cells that the RTL instantiates
// ============================================================================

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule

// The latch is open while CLK is low, so the gated clock takes the enable
// that was set up before the rising edge.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
