// ============================================================================
// bvsp_output.sv : region reorder buffer and prediction output
// ============================================================================

module bvsp_output #(
  parameter int LUMA_LANES     = 16,
  parameter int OUTPUT_REGIONS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         beat_valid,
  input  logic [191:0] beat_data,
  input  logic [1:0]   beat_row_pair,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         beat_row,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         beat_split,
  input  logic         beat_half,
  input  logic         beat_last,
  input  logic         beat_command_last,

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [191:0] pred_data,
  output logic         pred_last,

  output logic         out_credit,
  output logic         idle
);

  localparam int REGION_BITS = $clog2(OUTPUT_REGIONS);
  localparam int ENTRIES     = 4 * OUTPUT_REGIONS;
  localparam int ENTRY_BITS  = REGION_BITS + 2;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [REGION_BITS-1:0] write_region;
  logic [ENTRY_BITS-1:0]  write_entry;
  logic                   write_beat;
  logic [191:0]           write_data;
  logic                   write_left;
  logic                   write_right;
  logic [ENTRIES-1:0]     written_left;
  logic [ENTRIES-1:0]     written_right;

  // Beat assembly
  // At 8 lanes the row 2k slot brings luma row 2k and Cb, and the row 2k+1
  // slot that follows brings luma row 2k+1 and Cr. The first is held here,
  // and the entry is written with the second.
  if (LUMA_LANES == 8) begin : g_assembly
    logic        assembly_enable;
    logic        assembly_clock;
    logic [95:0] assembly;

    assign assembly_enable = beat_valid && !beat_row;

    bvsp_clock_gate u_assembly_gate (
      .clk         (clk),
      .enable      (assembly_enable),
      .test_enable (scan_enable),
      .gated_clk   (assembly_clock)
    );

    always_ff @(posedge assembly_clock) begin
      assembly <= {beat_data[159:128], beat_data[63:0]};
    end

    assign write_beat = beat_valid && beat_row;
    assign write_data = {beat_data[191:160], assembly[95:64], beat_data[127:64], assembly[63:0]};
  end else begin : g_whole
    assign write_beat = beat_valid;
    assign write_data = beat_data;
  end

  assign write_entry = {write_region, beat_row_pair};
  assign write_left  = write_beat && (!beat_split || !beat_half);
  assign write_right = write_beat && (!beat_split || beat_half);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_written
    assign written_left[entry]  = write_left && write_entry == ENTRY_BITS'(entry);
    assign written_right[entry] = write_right && write_entry == ENTRY_BITS'(entry);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_region <= '0;
    end else if (beat_valid && beat_last) begin
      write_region <= write_region == REGION_BITS'(OUTPUT_REGIONS - 1) ? '0 : write_region + 1'b1;
    end
  end

  // Beat storage
  // Each entry is written in two halves: columns 0 to 3 of both luma rows
  // and columns 0 and 1 of Cb and Cr, and the rest.
  logic [ENTRIES-1:0][191:0] entry_data;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        left_clock;
    logic        right_clock;
    logic [95:0] left_data;
    logic [95:0] right_data;

    bvsp_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (written_left[entry]),
      .test_enable (scan_enable),
      .gated_clk   (left_clock)
    );

    bvsp_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (written_right[entry]),
      .test_enable (scan_enable),
      .gated_clk   (right_clock)
    );

    always_ff @(posedge left_clock) begin
      left_data <= {write_data[175:160], write_data[143:128], write_data[95:64], write_data[31:0]};
    end

    always_ff @(posedge right_clock) begin
      right_data <= {write_data[191:176], write_data[159:144], write_data[127:96], write_data[63:32]};
    end

    assign entry_data[entry] = {right_data[95:80], left_data[95:80],
                                right_data[79:64], left_data[79:64],
                                right_data[63:32], left_data[63:32],
                                right_data[31:0],  left_data[31:0]};
  end

  // Command end of each region
  logic [OUTPUT_REGIONS-1:0] region_command_last;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      region_command_last[write_region] <= beat_command_last;
    end
  end

  // ==========================================================================
  // Presence of each half
  // ==========================================================================

  // The read position is one-hot, so that the beat multiplexer is a single
  // AND-OR and the head flags need no decoder.
  logic [ENTRIES-1:0] read_select;
  logic [ENTRIES-1:0] present_left;
  logic [ENTRIES-1:0] present_right;
  logic               head_ready;
  logic               load;

  assign head_ready = (read_select & present_left & present_right) != '0;
  assign load       = head_ready && (!pred_valid || pred_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      present_left  <= '0;
      present_right <= '0;
    end else begin
      present_left  <= (present_left & ~(read_select & {ENTRIES{load}})) | written_left;
      present_right <= (present_right & ~(read_select & {ENTRIES{load}})) | written_right;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic               head_region_end;
  logic               head_command_last;
  logic               region_end;
  logic               output_clock;
  logic [191:0]       read_data;

  always_comb begin
    head_region_end   = 1'b0;
    head_command_last = 1'b0;
    for (int region = 0; region < OUTPUT_REGIONS; region++) begin
      head_region_end   = head_region_end | read_select[4*region+3];
      head_command_last = head_command_last | (read_select[4*region+3] & region_command_last[region]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= ENTRIES'(1);
    end else if (load) begin
      read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pred_valid <= 1'b0;
      pred_last  <= 1'b0;
      region_end <= 1'b0;
    end else if (load) begin
      pred_valid <= 1'b1;
      pred_last  <= head_command_last;
      region_end <= head_region_end;
    end else if (pred_ready) begin
      pred_valid <= 1'b0;
    end
  end

  // Beat multiplexer
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_data = read_data | ({192{read_select[entry]}} & entry_data[entry]);
    end
  end

  bvsp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    pred_data <= read_data;
  end

  // Region credit, one cycle after the fourth beat of a region is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      out_credit <= 1'b0;
    end else begin
      out_credit <= pred_valid && pred_ready && region_end;
    end
  end

  assign idle = !pred_valid && !out_credit && present_left == '0 && present_right == '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The region credits keep every written half free until it is read.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((written_left & present_left) == '0 && (written_right & present_right) == '0)
        else $error("output buffer overrun");
    end
  end

  // At 8 lanes every row 2k beat is followed by its row 2k+1 beat before the
  // next row 2k beat. Kept for the check only.
  if (LUMA_LANES == 8) begin : g_assembly_check
    logic       assembly_held;
    logic [2:0] assembly_key;

    always_ff @(posedge clk) begin
      if (reset) begin
        assembly_held <= 1'b0;
      end else if (beat_valid) begin
        assembly_held <= !beat_row;
      end
      if (beat_valid && !beat_row) begin
        assembly_key <= {beat_row_pair, beat_half};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset && beat_valid) begin
        assert (beat_row == assembly_held && (!beat_row || assembly_key == {beat_row_pair, beat_half}))
          else $error("row %0d beat out of order at the output assembly", beat_row);
      end
    end
  end

endmodule
