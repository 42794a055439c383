// ============================================================================
// icg_model.v : ICGx1_ASAP7_75t_R model with a closed start latch
// ============================================================================

// Models the kit cell for the four-state run only. The latch starts at 0, so
// every gate is closed until its enable is seen during a low clock phase.
// An unknown enable leaves the latch closed, because a gated clock going from
// 0 to x counts as a rising edge and would reset flops that reset never reaches
// through the gate. After release, such an enable is counted in the bench.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg latch = 1'b0;

  // Transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      if ((ENA | SE) === 1'bx) begin
        latch = 1'b0;
        if (bvsp_four_state_tb.released) begin
          bvsp_four_state_tb.unknown_enables++;
          if (bvsp_four_state_tb.unknown_gate == "") begin
            bvsp_four_state_tb.unknown_gate = $sformatf("%m");
          end
        end
      end else begin
        latch = ENA | SE;
      end
    end
  end

  and (GCLK, CLK, latch);

endmodule
