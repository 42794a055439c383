// ============================================================================
// bvsp_luma_filter.sv : one HEVC 8-tap horizontal luma lane
// ============================================================================

module bvsp_luma_filter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic [1:0]  frac,
  input  logic [63:0] window,
  output logic [15:0] prediction
);

  // ==========================================================================
  // Terms
  // ==========================================================================

  // Fraction 3 is fraction 1 mirrored, so the taps are reversed for it and
  // only the fraction 1 and 2 coefficients are built from shifted taps:
  //   fraction 1  -1  4 -10 58 17  -5 1  0   (58 = 64 - 8 + 2, 17 = 16 + 1)
  //   fraction 2  -1  4 -11 40 40 -11 4 -1   (40 = 64 + 8 - 32 = 32 + 8)
  //   fraction 0   0  0   0 64  0   0 0  0
  // Tap k is named tk below.
  // A negative term -n is added as n inverted within its field plus the
  // constant -field, and all those constants are summed into one operand.
  // The fields are listed from the last negative term down to term 0.
  localparam logic [9*16-1:0] NEGATIVE_FIELD = {
    16'h00ff,   // 1 t7
    16'h00ff,   // 1 t5
    16'h01fe,   // 2 t5
    16'h07fc,   // 4 or 8 t5
    16'h1ff8,   // 8 or 32 t3
    16'h00ff,   // 1 t2
    16'h01fe,   // 2 t2
    16'h07f8,   // 8 t2
    16'h00ff    // 1 t0
  };

  localparam logic [15:0] NEGATIVE_CONSTANT = 16'(-(32'(NEGATIVE_FIELD[0 +: 16]) + 32'(NEGATIVE_FIELD[16 +: 16]) +
                                                    32'(NEGATIVE_FIELD[32 +: 16]) + 32'(NEGATIVE_FIELD[48 +: 16]) +
                                                    32'(NEGATIVE_FIELD[64 +: 16]) + 32'(NEGATIVE_FIELD[80 +: 16]) +
                                                    32'(NEGATIVE_FIELD[96 +: 16]) + 32'(NEGATIVE_FIELD[112 +: 16]) +
                                                    32'(NEGATIVE_FIELD[128 +: 16])));

  logic        mirror;
  logic        odd;
  logic        half;
  logic        active;
  logic [15:0] tap [8];
  logic [15:0] positive [6];
  logic [15:0] negative [9];
  logic [15:0] operand [16];

  assign mirror = frac == 2'd3;
  assign odd    = frac[0];
  assign half   = frac == 2'd2;
  assign active = frac != 2'd0;

  for (genvar k = 0; k < 8; k++) begin : g_tap
    assign tap[k] = 16'(mirror ? window[8*(7-k) +: 8] : window[8*k +: 8]);
  end

  // Positive terms
  assign positive[0] = active ? tap[1] << 2 : '0;
  assign positive[1] = tap[3] << 6;
  assign positive[2] = odd ? tap[3] << 1 : half ? tap[3] << 3 : '0;
  assign positive[3] = odd ? tap[4] << 4 : half ? tap[4] << 5 : '0;
  assign positive[4] = odd ? tap[4]      : half ? tap[4] << 3 : '0;
  assign positive[5] = odd ? tap[6]      : half ? tap[6] << 2 : '0;

  // Negative term magnitudes
  assign negative[0] = active ? tap[0]      : '0;
  assign negative[1] = active ? tap[2] << 3 : '0;
  assign negative[2] = active ? tap[2] << 1 : '0;
  assign negative[3] = half   ? tap[2]      : '0;
  assign negative[4] = odd ? tap[3] << 3 : half ? tap[3] << 5 : '0;
  assign negative[5] = odd ? tap[5] << 2 : half ? tap[5] << 3 : '0;
  assign negative[6] = half   ? tap[5] << 1 : '0;
  assign negative[7] = active ? tap[5]      : '0;
  assign negative[8] = half   ? tap[7]      : '0;

  for (genvar j = 0; j < 6; j++) begin : g_positive
    assign operand[j] = positive[j];
  end

  for (genvar j = 0; j < 9; j++) begin : g_negative
    assign operand[6+j] = negative[j] ^ NEGATIVE_FIELD[16*j +: 16];
  end

  assign operand[15] = NEGATIVE_CONSTANT;

  // ==========================================================================
  // Carry-save tree, 16 operands to 4 in the first stage and to 2 in the second
  // ==========================================================================

  // All sums are taken modulo 2^16. The prediction lies within -6120 to
  // 22440, so the carries out of bit 15 can be dropped.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [15:0] level_1 [11];
  logic [15:0] level_2 [8];
  logic [15:0] level_3 [6];
  logic [15:0] level_4 [4];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      {level_1[2*j+1], level_1[2*j]} = compress(operand[3*j], operand[3*j+1], operand[3*j+2]);
    end
    level_1[10] = operand[15];

    for (int j = 0; j < 3; j++) begin
      {level_2[2*j+1], level_2[2*j]} = compress(level_1[3*j], level_1[3*j+1], level_1[3*j+2]);
    end
    level_2[6] = level_1[9];
    level_2[7] = level_1[10];

    for (int j = 0; j < 2; j++) begin
      {level_3[2*j+1], level_3[2*j]} = compress(level_2[3*j], level_2[3*j+1], level_2[3*j+2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];

    for (int j = 0; j < 2; j++) begin
      {level_4[2*j+1], level_4[2*j]} = compress(level_3[3*j], level_3[3*j+1], level_3[3*j+2]);
    end
  end

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic        first_valid;
  logic        first_clock;
  logic        second_clock;
  logic [15:0] partial [4];
  logic [15:0] level_5 [3];
  logic [15:0] level_6 [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= enable;
    end
  end

  bvsp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_enable),
    .gated_clk   (first_clock)
  );

  // First stage register
  always_ff @(posedge first_clock) begin
    for (int j = 0; j < 4; j++) begin
      partial[j] <= level_4[j];
    end
  end

  // Second stage
  always_comb begin
    {level_5[1], level_5[0]} = compress(partial[0], partial[1], partial[2]);
    level_5[2] = partial[3];

    {level_6[1], level_6[0]} = compress(level_5[0], level_5[1], level_5[2]);
  end

  bvsp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    prediction <= level_6[0] + level_6[1];
  end

endmodule
