// ============================================================================
// bvsp_disparity_table.sv : disparity table macro port
// ============================================================================

module bvsp_disparity_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        table_read,
  input  logic [7:0]  table_read_address,

  input  logic        table_write,
  input  logic [7:0]  table_write_address,
  input  logic [63:0] table_write_data,

  output logic        table_ce,
  output logic        table_we,
  output logic [7:0]  table_addr,
  output logic [63:0] table_wdata
);

  logic write_clk;
  logic address_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= table_read | table_write;
      table_we <= table_write;
    end
  end

  // Writes arrive only while the unit is idle and the read address is zero
  // outside reads, so the two are merged with an OR behind the late depth path.
  bvsp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (table_read | table_write),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    table_addr <= table_read_address | (table_write_address & {8{table_write}});
  end

  bvsp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    table_wdata <= table_write_data;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(table_read && table_write))
        else $error("disparity table written during a chain read");
    end
  end

endmodule
