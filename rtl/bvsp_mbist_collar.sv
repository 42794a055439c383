// ============================================================================
// bvsp_mbist_collar.sv : test multiplexers, compare and scan bypass
// ============================================================================

module bvsp_mbist_collar (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        scan_enable,

  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  output logic [63:0] func_rdata,

  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_checker,
  output logic        fail_flag,
  output logic        fail_pulse
);

  logic        bist_clk;
  logic        bypass_clk;
  logic        select;
  logic        test_ce;
  logic        test_we;
  logic [7:0]  test_addr;
  logic        test_even;
  logic        test_odd;
  logic [63:0] test_wdata;
  logic        compare;
  logic        expect_even;
  logic        expect_odd;
  logic        mismatch;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic [63:0] bypass;

  // ==========================================================================
  // Test side
  // ==========================================================================

  // The clock keeps running one cycle past the controller's active flag so
  // that the select, compare and pulse flops all settle back to zero.
  bvsp_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_active | select | compare | fail_pulse | reset),
    .test_enable (scan_enable),
    .gated_clk   (bist_clk)
  );

  // Local pipeline stage
  always_ff @(posedge bist_clk) begin
    if (reset) begin
      select    <= 1'b0;
      test_ce   <= 1'b0;
      test_we   <= 1'b0;
      test_addr <= '0;
      test_even <= 1'b0;
      test_odd  <= 1'b0;
    end else begin
      select    <= bist_active;
      test_ce   <= bist_ce;
      test_we   <= bist_write;
      test_addr <= bist_address;
      test_even <= bist_value ^ (bist_checker & bist_address[0]);
      test_odd  <= bist_value ^ (bist_checker & ~bist_address[0]);
    end
  end

  assign test_wdata = {32{test_odd, test_even}};

  // Expected word of a read
  always_ff @(posedge bist_clk) begin
    if (reset) begin
      compare     <= 1'b0;
      expect_even <= 1'b0;
      expect_odd  <= 1'b0;
    end else begin
      compare     <= select & test_ce & ~test_we;
      expect_even <= test_even;
      expect_odd  <= test_odd;
    end
  end

  // Compare and sticky flag
  assign mismatch = |(macro_rdata ^ {32{expect_odd, expect_even}});

  always_ff @(posedge bist_clk) begin
    if (reset) begin
      fail_pulse <= 1'b0;
      fail_flag  <= 1'b0;
    end else begin
      fail_pulse <= compare & mismatch;
      if (bist_clear) begin
        fail_flag <= 1'b0;
      end else if (compare & mismatch) begin
        fail_flag <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Hold delay goes before these multiplexers, never between them and the pins
  assign macro_ce    = select ? test_ce    : func_ce;
  assign macro_we    = select ? test_we    : func_we;
  assign macro_addr  = select ? test_addr  : func_addr;
  assign macro_wdata = select ? test_wdata : func_wdata;

  bvsp_sram u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // ==========================================================================
  // Scan bypass
  // ==========================================================================

  bvsp_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_enable),
    .gated_clk   (bypass_clk)
  );

  // Functional inputs folded onto the word, replacing the macro in scan
  always_ff @(posedge bypass_clk) begin
    bypass <= func_wdata ^ {54'd0, func_ce, func_we, func_addr};
  end

  assign func_rdata = test_mode ? bypass : macro_rdata;

endmodule
