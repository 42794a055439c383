// ============================================================================
// bvsp_texture_address.sv : sub-block reference positions for both lists
// ============================================================================

module bvsp_texture_address (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        region_valid,
  input  logic        region_split,
  input  logic [8:0]  region_x,
  input  logic [8:0]  region_y,
  input  logic [1:0]  region_view_l0,
  input  logic [1:0]  region_view_l1,
  input  logic        region_use_l0,
  input  logic        region_use_l1,
  input  logic        region_last,
  input  logic [3:0]  region_stamp,
  input  logic [3:0]  chain_cycle,

  input  logic [63:0] table_rdata,

  output logic        sb_valid,
  output logic        sb_use_l0,
  output logic        sb_use_l1,
  output logic [1:0]  sb_view_l0,
  output logic [1:0]  sb_view_l1,
  output logic [15:0] sb_xref_l0,
  output logic [15:0] sb_xref_l1,
  output logic [1:0]  sb_frac_l0,
  output logic [1:0]  sb_frac_l1,
  output logic [11:0] sb_y,
  output logic        sb_split,
  output logic        sb_index,
  output logic        sb_last
);

  // Origin plus disparity >>> 2 as a carry-select add. The origin is a
  // multiple of four, so its bits 15:2 meet the disparity's bits 15:4.
  function automatic logic [15:0] reference_x(input logic [13:0] origin, input logic [13:0] quarter);
    logic [13:0] step;
    logic [7:0]  low;
    logic [6:0]  high;
    logic [6:0]  high_carry;
    step       = {{2{quarter[13]}}, quarter[13:2]};
    low        = {1'b0, origin[6:0]} + {1'b0, step[6:0]};
    high       = origin[13:7] + step[13:7];
    high_carry = origin[13:7] + step[13:7] + 7'd1;
    return {low[7] ? high_carry : high, low[6:0], quarter[1:0]};
  endfunction

  // ==========================================================================
  // Table address stage
  // ==========================================================================

  // Sub-block 0 enters as its table address is registered, and sub-block 1
  // follows in the next cycle from the same region.

  logic       address_valid;
  logic       address_second;
  logic       address_clk;
  logic       address_split;
  logic [8:0] address_x;
  logic [8:0] address_y;
  logic [1:0] address_view_l0;
  logic [1:0] address_view_l1;
  logic       address_use_l0;
  logic       address_use_l1;
  logic       address_last;
  logic [3:0] address_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid  <= 1'b0;
      address_second <= 1'b0;
    end else begin
      address_valid  <= region_valid | (address_valid & ~address_second);
      address_second <= ~region_valid & address_valid & ~address_second;
    end
  end

  bvsp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (region_valid),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_split   <= region_split;
    address_x       <= region_x;
    address_y       <= region_y;
    address_view_l0 <= region_view_l0;
    address_view_l1 <= region_view_l1;
    address_use_l0  <= region_use_l0;
    address_use_l1  <= region_use_l1;
    address_last    <= region_last;
    address_stamp   <= region_stamp;
  end

  // ==========================================================================
  // Table data stage
  // ==========================================================================

  // Only the view select and one add remain behind the table read, so the
  // origin and the one-hot view selects are formed here.

  logic        data_valid;
  logic        data_clk;
  logic [13:0] data_x;
  logic [11:0] data_y;
  logic [3:0]  data_select_l0;
  logic [3:0]  data_select_l1;
  logic [1:0]  data_view_l0;
  logic [1:0]  data_view_l1;
  logic        data_use_l0;
  logic        data_use_l1;
  logic        data_split;
  logic        data_index;
  logic        data_last;
  logic [3:0]  data_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= address_valid;
    end
  end

  bvsp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_x         <= {4'd0, address_x, address_second & address_split};
    data_y         <= {address_y, address_second & ~address_split, 2'd0};
    data_select_l0 <= 4'd1 << address_view_l0;
    data_select_l1 <= 4'd1 << address_view_l1;
    data_view_l0   <= address_view_l0;
    data_view_l1   <= address_view_l1;
    data_use_l0    <= address_use_l0;
    data_use_l1    <= address_use_l1;
    data_split     <= address_split;
    data_index     <= address_second;
    data_last      <= address_last;
    data_stamp     <= address_stamp;
  end

  // ==========================================================================
  // Reference positions
  // ==========================================================================

  logic [15:0] disparity_l0;
  logic [15:0] disparity_l1;
  logic        request_clk;
  logic [3:0]  sb_stamp;

  always_comb begin
    disparity_l0 = '0;
    disparity_l1 = '0;
    for (int v = 0; v < 4; v++) begin
      disparity_l0 = disparity_l0 | (table_rdata[16*v +: 16] & {16{data_select_l0[v]}});
      disparity_l1 = disparity_l1 | (table_rdata[16*v +: 16] & {16{data_select_l1[v]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= data_valid;
    end
  end

  bvsp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    sb_xref_l0 <= reference_x(data_x, disparity_l0[15:2]);
    sb_xref_l1 <= reference_x(data_x, disparity_l1[15:2]);
    sb_frac_l0 <= disparity_l0[1:0];
    sb_frac_l1 <= disparity_l1[1:0];
    sb_use_l0  <= data_use_l0;
    sb_use_l1  <= data_use_l1;
    sb_view_l0 <= data_view_l0;
    sb_view_l1 <= data_view_l1;
    sb_y       <= data_y;
    sb_split   <= data_split;
    sb_index   <= data_index;
    sb_last    <= data_last;
    sb_stamp   <= data_stamp;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The stamp is the cycle count at the depth banks' first read edge, so the
  // difference is the chain length plus one.
  always_ff @(posedge clk) begin
    if (!reset && sb_valid) begin
      assert (4'(chain_cycle - sb_stamp) <= 4'd7)
        else $error("sub-block chain longer than 6 cycles");
    end
  end

endmodule
