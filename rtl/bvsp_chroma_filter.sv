// ============================================================================
// bvsp_chroma_filter.sv : one HEVC 4-tap horizontal chroma lane
// ============================================================================

module bvsp_chroma_filter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic [2:0]  frac,
  input  logic [31:0] window,
  output logic [15:0] prediction
);

  // ==========================================================================
  // Terms
  // ==========================================================================

  // Fractions 5 to 7 are fractions 3 to 1 mirrored, so the taps are reversed
  // for them and the folded fraction 0 to 4 selects the coefficients:
  //   folded 1  -2 58 10 -2   (58 = 64 - 4 - 2,  10 = 8 + 2)
  //   folded 2  -4 54 16 -2   (54 = 64 - 8 - 2)
  //   folded 3  -6 46 28 -4   (46 = 64 - 16 - 2, 28 = 32 - 4, 6 = 4 + 2)
  //   folded 4  -4 36 36 -4   (36 = 64 - 32 + 4 = 32 + 4)
  //   folded 0   0 64  0  0
  // Tap k is named tk below.
  // A negative term -n is added as n inverted within its field plus the
  // constant -field, and all those constants are summed into one operand.
  // The fields are listed from the last negative term down to term 0.
  localparam logic [6*16-1:0] NEGATIVE_FIELD = {
    16'h03fe,   // 2 or 4 t3
    16'h01fe,   // 2 t0
    16'h03fe,   // 2 or 4 t0
    16'h03fc,   // 4 t2
    16'h01fe,   // 2 t1
    16'h1ffc    // 4, 8, 16 or 32 t1
  };

  localparam logic [15:0] NEGATIVE_CONSTANT = 16'(-(32'(NEGATIVE_FIELD[0 +: 16]) + 32'(NEGATIVE_FIELD[16 +: 16]) +
                                                    32'(NEGATIVE_FIELD[32 +: 16]) + 32'(NEGATIVE_FIELD[48 +: 16]) +
                                                    32'(NEGATIVE_FIELD[64 +: 16]) + 32'(NEGATIVE_FIELD[80 +: 16])));

  logic        mirror;
  logic        folded_1;
  logic        folded_2;
  logic        folded_3;
  logic        folded_4;
  logic [15:0] tap [4];
  logic [15:0] positive [4];
  logic [15:0] negative [6];
  logic [15:0] operand [11];

  assign mirror   = frac[2] && frac[1:0] != 2'd0;
  assign folded_1 = frac == 3'd1 || frac == 3'd7;
  assign folded_2 = frac == 3'd2 || frac == 3'd6;
  assign folded_3 = frac == 3'd3 || frac == 3'd5;
  assign folded_4 = frac == 3'd4;

  for (genvar k = 0; k < 4; k++) begin : g_tap
    assign tap[k] = 16'(mirror ? window[8*(3-k) +: 8] : window[8*k +: 8]);
  end

  // Positive terms
  assign positive[0] = tap[1] << 6;
  assign positive[1] = folded_4 ? tap[1] << 2 : '0;
  assign positive[2] = folded_1 ? tap[2] << 3 : folded_2 ? tap[2] << 4 : folded_3 || folded_4 ? tap[2] << 5 : '0;
  assign positive[3] = folded_1 ? tap[2] << 1 : folded_4 ? tap[2] << 2 : '0;

  // Negative term magnitudes
  assign negative[0] = folded_1 ? tap[1] << 2 : folded_2 ? tap[1] << 3 : folded_3 ? tap[1] << 4 : folded_4 ? tap[1] << 5 : '0;
  assign negative[1] = folded_1 || folded_2 || folded_3 ? tap[1] << 1 : '0;
  assign negative[2] = folded_3 ? tap[2] << 2 : '0;
  assign negative[3] = folded_1 ? tap[0] << 1 : folded_2 || folded_3 || folded_4 ? tap[0] << 2 : '0;
  assign negative[4] = folded_3 ? tap[0] << 1 : '0;
  assign negative[5] = folded_1 || folded_2 ? tap[3] << 1 : folded_3 || folded_4 ? tap[3] << 2 : '0;

  for (genvar j = 0; j < 4; j++) begin : g_positive
    assign operand[j] = positive[j];
  end

  for (genvar j = 0; j < 6; j++) begin : g_negative
    assign operand[4+j] = negative[j] ^ NEGATIVE_FIELD[16*j +: 16];
  end

  assign operand[10] = NEGATIVE_CONSTANT;

  // ==========================================================================
  // Carry-save tree, 11 operands to 4 in the first stage and to 2 in the second
  // ==========================================================================

  // All sums are taken modulo 2^16. The prediction lies within -2040 to
  // 18360, so the carries out of bit 15 can be dropped.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [15:0] level_1 [8];
  logic [15:0] level_2 [6];
  logic [15:0] level_3 [4];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      {level_1[2*j+1], level_1[2*j]} = compress(operand[3*j], operand[3*j+1], operand[3*j+2]);
    end
    level_1[6] = operand[9];
    level_1[7] = operand[10];

    for (int j = 0; j < 2; j++) begin
      {level_2[2*j+1], level_2[2*j]} = compress(level_1[3*j], level_1[3*j+1], level_1[3*j+2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];

    for (int j = 0; j < 2; j++) begin
      {level_3[2*j+1], level_3[2*j]} = compress(level_2[3*j], level_2[3*j+1], level_2[3*j+2]);
    end
  end

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic        first_valid;
  logic        first_clock;
  logic        second_clock;
  logic [15:0] partial [4];
  logic [15:0] level_4 [3];
  logic [15:0] level_5 [2];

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
      partial[j] <= level_3[j];
    end
  end

  // Second stage
  always_comb begin
    {level_4[1], level_4[0]} = compress(partial[0], partial[1], partial[2]);
    level_4[2] = partial[3];

    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
  end

  bvsp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    prediction <= level_5[0] + level_5[1];
  end

endmodule
