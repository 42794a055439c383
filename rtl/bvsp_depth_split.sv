// ============================================================================
// bvsp_depth_split.sv : depth corners, split decision and sub-block maxima
// ============================================================================

module bvsp_depth_split (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         issue_valid,
  input  logic         issue_third,
  input  logic [15:0]  issue_column,
  input  logic [3:0]   issue_parity,
  input  logic [8:0]   issue_x,
  input  logic [8:0]   issue_y,
  input  logic [1:0]   issue_view_l0,
  input  logic [1:0]   issue_view_l1,
  input  logic         issue_use_l0,
  input  logic         issue_use_l1,
  input  logic         issue_last,

  input  logic [255:0] depth_rdata,

  output logic         table_read,
  output logic [7:0]   table_read_address,

  output logic         region_valid,
  output logic         region_split,
  output logic [8:0]   region_x,
  output logic [8:0]   region_y,
  output logic [1:0]   region_view_l0,
  output logic [1:0]   region_view_l1,
  output logic         region_use_l0,
  output logic         region_use_l1,
  output logic         region_last,
  output logic [3:0]   region_stamp,
  output logic [3:0]   chain_cycle
);

  // Magnitude compare as a balanced tree; the propagate term is a <= b per
  // bit, which needs no exclusive OR.
  function automatic logic less_than(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] below;
    logic [7:0] not_above;
    logic [3:0] below_2;
    logic [3:1] not_above_2;
    logic [1:0] below_4;
    logic       not_above_4;
    below     = ~a & b;
    not_above = ~a | b;
    for (int n = 0; n < 4; n++) begin
      below_2[n] = below[2*n+1] | (not_above[2*n+1] & below[2*n]);
    end
    for (int n = 1; n < 4; n++) begin
      not_above_2[n] = not_above[2*n+1] & not_above[2*n];
    end
    below_4[0]  = below_2[1] | (not_above_2[1] & below_2[0]);
    below_4[1]  = below_2[3] | (not_above_2[3] & below_2[2]);
    not_above_4 = not_above_2[3] & not_above_2[2];
    return below_4[1] | (not_above_4 & below_4[0]);
  endfunction

  function automatic logic [7:0] maximum_2(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? b : a;
  endfunction

  function automatic logic [7:0] maximum_4(input logic [7:0] a, input logic [7:0] b,
                                           input logic [7:0] c, input logic [7:0] d);
    return maximum_2(maximum_2(a, b), maximum_2(c, d));
  endfunction

  // ==========================================================================
  // Region in the read stage
  // ==========================================================================

  // The banks capture read k two edges after the issue cycle plus k, so the
  // region is held one cycle and then steps through its reads.

  logic        pending_valid;
  logic        pending_clk;
  logic        pending_third;
  logic [15:0] pending_column;
  logic [3:0]  pending_parity;
  logic [8:0]  pending_x;
  logic [8:0]  pending_y;
  logic [1:0]  pending_view_l0;
  logic [1:0]  pending_view_l1;
  logic        pending_use_l0;
  logic        pending_use_l1;
  logic        pending_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= issue_valid;
    end
  end

  bvsp_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_third   <= issue_third;
    pending_column  <= issue_column;
    pending_parity  <= issue_parity;
    pending_x       <= issue_x;
    pending_y       <= issue_y;
    pending_view_l0 <= issue_view_l0;
    pending_view_l1 <= issue_view_l1;
    pending_use_l0  <= issue_use_l0;
    pending_use_l1  <= issue_use_l1;
    pending_last    <= issue_last;
  end

  logic        active_valid;
  logic        active_clk;
  logic [1:0]  active_read;
  logic        active_third;
  logic [15:0] active_column;
  logic [3:0]  active_parity;
  logic        last_read;

  assign last_read = active_valid & (active_read == (active_third ? 2'd2 : 2'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
    end else if (pending_valid) begin
      active_valid <= 1'b1;
    end else if (last_read) begin
      active_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      active_read <= 2'd0;
    end else if (active_valid) begin
      active_read <= active_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_cycle <= 4'd0;
    end else begin
      chain_cycle <= chain_cycle + 4'd1;
    end
  end

  bvsp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (pending_valid),
    .test_enable (scan_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_third   <= pending_third;
    active_column  <= pending_column;
    active_parity  <= pending_parity;
    region_x       <= pending_x;
    region_y       <= pending_y;
    region_view_l0 <= pending_view_l0;
    region_view_l1 <= pending_view_l1;
    region_use_l0  <= pending_use_l0;
    region_use_l1  <= pending_use_l1;
    region_last    <= pending_last;
    region_stamp   <= chain_cycle;
  end

  // ==========================================================================
  // Corner select
  // ==========================================================================

  // Corner column i (0, 3, 4, 7) of each bank pair; bank = {parity, x[3]}
  logic [7:0] corner [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar i = 0; i < 4; i++) begin : g_column
      logic [3:0]   column;
      logic [127:0] pair;
      logic [63:0]  word;

      assign column       = active_column[4*i +: 4];
      assign pair         = depth_rdata[128*p +: 128];
      assign word         = column[3] ? pair[127:64] : pair[63:0];
      assign corner[p][i] = word[8*column[2:0] +: 8];
    end
  end

  // Row 3 feeds the table address in the same cycle, so its two bytes are
  // taken with one-hot selects decoded ahead of the read data.
  logic [7:0]  late_row [2];
  logic [31:0] late_select [2];

  assign late_select[0] = 32'd1 << {active_parity[1], active_column[3:0]};
  assign late_select[1] = 32'd1 << {active_parity[1], active_column[15:12]};

  always_comb begin
    late_row[0] = 8'd0;
    late_row[1] = 8'd0;
    for (int k = 0; k < 32; k++) begin
      late_row[0] = late_row[0] | (depth_rdata[8*k +: 8] & {8{late_select[0][k]}});
      late_row[1] = late_row[1] | (depth_rdata[8*k +: 8] & {8{late_select[1][k]}});
    end
  end

  // ==========================================================================
  // Corner rows
  // ==========================================================================

  // Rows 0 and 7 come from the first reads, rows 3 and 4 from the last one
  logic [7:0] row_0 [4];
  logic [7:0] row_7 [4];
  logic [7:0] row_4 [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (active_valid & (active_read == 2'd0)) begin
        row_0[i] <= corner[active_parity[0]][i];
      end
      if (active_valid & (active_read == {1'b0, active_third})) begin
        row_7[i] <= corner[active_parity[3]][i];
      end
    end
    if (last_read) begin
      row_4[0] <= corner[active_parity[2]][0];
      row_4[1] <= corner[active_parity[2]][3];
    end
  end

  // ==========================================================================
  // Split and maxima
  // ==========================================================================

  // Everything but the 8x4 maximum of sub-block 0 comes from registers, so
  // the first table address is one AND-OR of three candidates behind the
  // comparisons with row 3.

  logic       split;
  logic [7:0] first_vertical;
  logic [7:0] first_top;
  logic [7:0] first_early;
  logic       top_over_left;
  logic       top_over_right;
  logic       left_over_right;
  logic       pick_early;
  logic       pick_left;
  logic       pick_right;
  logic [7:0] first_address;
  logic [7:0] second_address;
  logic       second_valid;
  logic       second_split;

  // 4x8 when (TL < BR) differs from (TR < BL)
  assign split = less_than(row_0[0], row_7[3]) ^ less_than(row_0[3], row_7[0]);

  assign first_vertical = maximum_4(row_0[0], row_0[1], row_7[0], row_7[1]);
  assign first_top      = maximum_2(row_0[0], row_0[3]);
  assign first_early    = split ? first_vertical : first_top;

  // Maximum of first_top, d(0,3) and d(7,3), or the 4x8 maximum
  assign top_over_left   = ~less_than(first_top, late_row[0]);
  assign top_over_right  = ~less_than(first_top, late_row[1]);
  assign left_over_right = ~less_than(late_row[0], late_row[1]);
  assign pick_early      = split | (top_over_left & top_over_right);
  assign pick_left       = ~split & ~top_over_left & left_over_right;
  assign pick_right      = ~split & ~top_over_right & ~left_over_right;

  assign first_address = (first_early & {8{pick_early}})
                       | (late_row[0] & {8{pick_left}})
                       | (late_row[1] & {8{pick_right}});

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= last_read;
    end
  end

  always_ff @(posedge clk) begin
    if (last_read) begin
      second_split <= split;
    end
  end

  assign second_address = second_split ? maximum_4(row_0[2], row_0[3], row_7[2], row_7[3])
                                       : maximum_4(row_4[0], row_4[1], row_7[0], row_7[3]);

  assign table_read         = last_read | second_valid;
  assign table_read_address = (first_address & {8{last_read}}) | (second_address & {8{second_valid}});

  assign region_valid = last_read;
  assign region_split = split;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pending_valid && active_valid && !last_read))
        else $error("depth region read before the previous one finished");
      assert (!(last_read && second_valid))
        else $error("two table reads in one cycle");
    end
  end

endmodule
