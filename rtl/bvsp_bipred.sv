// ============================================================================
// bvsp_bipred.sv : prediction rounding, list averaging and clipping
// ============================================================================

module bvsp_bipred #(
  parameter int LUMA_LANES = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,

  input  logic                     align_valid,
  input  logic                     align_list,
  input  logic                     align_bi,
  input  logic [1:0]               align_row_pair,
  input  logic                     align_row,
  input  logic                     align_split,
  input  logic                     align_half,
  input  logic                     align_last,
  input  logic                     align_command_last,

  input  logic [16*LUMA_LANES-1:0] luma_prediction,
  input  logic [8*LUMA_LANES-1:0]  chroma_prediction,

  output logic                     beat_valid,
  output logic [191:0]             beat_data,
  output logic [1:0]               beat_row_pair,
  output logic                     beat_row,
  output logic                     beat_split,
  output logic                     beat_half,
  output logic                     beat_last,
  output logic                     beat_command_last
);

  localparam int ROWS = LUMA_LANES / 8;

  // ==========================================================================
  // Token delay matching the two filter stages
  // ==========================================================================

  logic       first_valid;
  logic       first_clock;
  logic       first_list;
  logic       first_bi;
  logic [1:0] first_row_pair;
  logic       first_row;
  logic       first_split;
  logic       first_half;
  logic       first_last;
  logic       first_command_last;
  logic       second_valid;
  logic       second_clock;
  logic       second_list;
  logic       second_bi;
  logic [1:0] second_row_pair;
  logic       second_row;
  logic       second_split;
  logic       second_half;
  logic       second_last;
  logic       second_command_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= align_valid;
      second_valid <= first_valid;
    end
  end

  bvsp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_enable),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_list         <= align_list;
    first_bi           <= align_bi;
    first_row_pair     <= align_row_pair;
    first_row          <= align_row;
    first_split        <= align_split;
    first_half         <= align_half;
    first_last         <= align_last;
    first_command_last <= align_command_last;
  end

  bvsp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_list         <= first_list;
    second_bi           <= first_bi;
    second_row_pair     <= first_row_pair;
    second_row          <= first_row;
    second_split        <= first_split;
    second_half         <= first_half;
    second_last         <= first_last;
    second_command_last <= first_command_last;
  end

  // ==========================================================================
  // List 0 hold
  // ==========================================================================

  logic                     hold_enable;
  logic                     hold_clock;
  logic [16*LUMA_LANES-1:0] held_luma;
  logic [8*LUMA_LANES-1:0]  held_chroma;

  assign hold_enable = second_valid && second_bi && !second_list;

  bvsp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_luma   <= luma_prediction;
    held_chroma <= chroma_prediction;
  end

  // ==========================================================================
  // Rounding and averaging
  // ==========================================================================

  // Uni-prediction adds the prediction to itself, since
  // (p + 32) >> 6 equals (p + p + 64) >> 7.
  function automatic logic [7:0] average(input logic [15:0] first, input logic [15:0] second);
    logic [9:0] rounded;
    rounded = 10'(({first[15], first} + {second[15], second} + 17'd64) >> 7);
    if (rounded[9]) begin
      return 8'd0;
    end else if (rounded[8]) begin
      return 8'd255;
    end else begin
      return rounded[7:0];
    end
  endfunction

  logic [7:0] luma_sample [LUMA_LANES];
  logic [7:0] chroma_sample [LUMA_LANES/2];

  for (genvar lane = 0; lane < LUMA_LANES; lane++) begin : g_luma
    logic [15:0] current;
    logic [15:0] partner;

    assign current           = luma_prediction[16*lane +: 16];
    assign partner           = second_bi ? held_luma[16*lane +: 16] : current;
    assign luma_sample[lane] = average(partner, current);
  end

  for (genvar lane = 0; lane < LUMA_LANES / 2; lane++) begin : g_chroma
    logic [15:0] current;
    logic [15:0] partner;

    assign current             = chroma_prediction[16*lane +: 16];
    assign partner             = second_bi ? held_chroma[16*lane +: 16] : current;
    assign chroma_sample[lane] = average(partner, current);
  end

  // ==========================================================================
  // Beat formatting
  // ==========================================================================

  // A 4x8 half carries columns 0 to 3 in lanes 0 to 3, and they are copied
  // to columns 4 to 7 as well so that either half of the beat can be written.
  // At 8 lanes the one row is placed in both luma rows and the one plane in
  // both chroma fields, and the output takes each from the slot that owns it.
  logic [191:0] beat_next;

  for (genvar row = 0; row < 2; row++) begin : g_luma_row
    for (genvar column = 0; column < 8; column++) begin : g_column
      if (column < 4) begin : g_left
        assign beat_next[64*row + 8*column +: 8] = luma_sample[8*(row % ROWS) + column];
      end else begin : g_right
        assign beat_next[64*row + 8*column +: 8] = second_split ? luma_sample[8*(row % ROWS) + column - 4] :
                                                                  luma_sample[8*(row % ROWS) + column];
      end
    end
  end

  for (genvar plane = 0; plane < 2; plane++) begin : g_chroma_plane
    for (genvar column = 0; column < 4; column++) begin : g_column
      if (column < 2) begin : g_left
        assign beat_next[128 + 32*plane + 8*column +: 8] = chroma_sample[4*(plane % ROWS) + column];
      end else begin : g_right
        assign beat_next[128 + 32*plane + 8*column +: 8] = second_split ? chroma_sample[4*(plane % ROWS) + column - 2] :
                                                                          chroma_sample[4*(plane % ROWS) + column];
      end
    end
  end

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  logic beat_enable;
  logic beat_clock;

  assign beat_enable = second_valid && (!second_bi || second_list);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_enable;
    end
  end

  bvsp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_enable),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data         <= beat_next;
    beat_row_pair     <= second_row_pair;
    beat_row          <= second_row;
    beat_split        <= second_split;
    beat_half         <= second_half;
    beat_last         <= second_last;
    beat_command_last <= second_command_last;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Every list 0 pair of a bi-predicted sub-block is averaged with the list 1
  // pair of the next cycle, and no list 1 pair arrives without one.
  logic partner_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      partner_held <= 1'b0;
    end else begin
      partner_held <= hold_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!partner_held || (second_valid && second_bi && second_list))
        else $error("bi-prediction list 0 pair without its list 1 partner");
      assert (!(second_valid && second_bi && second_list) || partner_held)
        else $error("bi-prediction list 1 pair without its list 0 partner");
    end
  end

endmodule
