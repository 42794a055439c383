// ============================================================================
// bvsp_texture_align.sv : texture bank words to filter windows
// ============================================================================

module bvsp_texture_align #(
  parameter int LUMA_LANES = 16,
  localparam int ROWS      = LUMA_LANES / 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_enable,

  input  logic                         rd_valid,
  input  logic                         rd_list,
  input  logic                         rd_bi,
  input  logic [1:0]                   rd_luma_base,
  input  logic signed [5:0]            rd_luma_offset,
  input  logic [4:0]                   rd_luma_high,
  input  logic [1:0]                   rd_luma_frac,
  input  logic [1:0]                   rd_chroma_base,
  input  logic signed [4:0]            rd_chroma_offset,
  input  logic [3:0]                   rd_chroma_high,
  input  logic [2:0]                   rd_chroma_frac,
  input  logic [1:0]                   rd_row_pair,
  input  logic                         rd_row,
  input  logic                         rd_split,
  input  logic                         rd_half,
  input  logic                         rd_last,
  input  logic                         rd_command_last,

  input  logic [511:0]                 luma_rdata,
  input  logic [255:0]                 chroma_rdata,

  output logic                         align_valid,
  output logic                         align_list,
  output logic                         align_bi,
  output logic [1:0]                   align_luma_frac,
  output logic [2:0]                   align_chroma_frac,
  output logic [1:0]                   align_row_pair,
  output logic                         align_row,
  output logic                         align_split,
  output logic                         align_half,
  output logic                         align_last,
  output logic                         align_command_last,
  output logic [LUMA_LANES-1:0]        align_luma_enable,
  output logic [LUMA_LANES/2-1:0]      align_chroma_enable,
  output logic [ROWS*120-1:0]          align_luma,
  output logic [ROWS*56-1:0]           align_chroma
);

  localparam int LUMA_WINDOW   = 15;
  localparam int CHROMA_WINDOW = 7;

  // ==========================================================================
  // Select stage: token decoded in the cycle the cache drives the banks
  // ==========================================================================

  // The four bank words of a row form a ring that starts at bank 0. Rotating
  // the ring by 8 * base + offset bytes puts byte offset of word wx0 at
  // window sample 0. The rotation is decoded here into one-hot selects of a
  // word rotation and a byte shift, so that the read data meets only AND-OR
  // gates on its way to the align registers. An offset past 7 only occurs
  // when the window lies right of the picture, and the right mask then
  // covers every sample.
  logic [4:0]               luma_rotate;
  logic [1:0]               luma_edge_word;
  logic [3:0]               luma_word_next;
  logic [3:0]               luma_step_next;
  logic [1:0]               luma_byte_next;
  logic [3:0]               luma_edge_next;
  logic [LUMA_WINDOW-1:0]   luma_left_next;
  logic [LUMA_WINDOW-1:0]   luma_right_next;
  logic [3:0]               chroma_rotate;
  logic [1:0]               chroma_edge_word;
  logic [3:0]               chroma_word_next;
  logic [3:0]               chroma_pair_next;
  logic [3:0]               chroma_edge_next;
  logic [CHROMA_WINDOW-1:0] chroma_left_next;
  logic [CHROMA_WINDOW-1:0] chroma_right_next;
  logic [ROWS-1:0][1:0]     source_next;
  logic [ROWS-1:0][7:0]     luma_word_row_next;
  logic [ROWS-1:0][7:0]     luma_edge_row_next;
  logic [ROWS-1:0][7:0]     chroma_pair_row_next;
  logic [ROWS-1:0][7:0]     chroma_edge_row_next;

  // Rotation
  assign luma_rotate      = {rd_luma_base, 3'b000} + rd_luma_offset[4:0];
  assign luma_word_next   = 4'b0001 << luma_rotate[4:3];
  assign luma_step_next   = 4'b0001 << luma_rotate[2:1];
  assign luma_byte_next   = 2'b01 << luma_rotate[0];
  assign chroma_rotate    = {rd_chroma_base, 2'b00} + rd_chroma_offset[3:0];
  assign chroma_word_next = 4'b0001 << chroma_rotate[3:2];
  assign chroma_pair_next = 4'b0001 << chroma_rotate[1:0];

  // Right edge word
  // The picture width is a multiple of 8, so the edge sample hi is always
  // the last byte (luma) or the last pair (chroma) of its word, and only the
  // word is selected.
  assign luma_edge_word   = rd_luma_base + rd_luma_high[4:3];
  assign luma_edge_next   = 4'b0001 << luma_edge_word;
  assign chroma_edge_word = rd_chroma_base + rd_chroma_high[3:2];
  assign chroma_edge_next = 4'b0001 << chroma_edge_word;

  // Source bank row and chroma plane of each aligned row
  // At 16 lanes aligned row r takes bank row r and plane r. At 8 lanes the
  // one aligned row takes the slot's bank row and plane. The row is folded
  // into the one-hot selects, so the read data passes one AND-OR level for
  // the word rotation at either size.
  for (genvar row = 0; row < ROWS; row++) begin : g_source
    assign source_next[row]          = LUMA_LANES == 8 ? 2'b01 << rd_row : 2'b01 << row;
    assign luma_word_row_next[row]   = {{4{source_next[row][1]}} & luma_word_next,
                                        {4{source_next[row][0]}} & luma_word_next};
    assign luma_edge_row_next[row]   = {{4{source_next[row][1]}} & luma_edge_next,
                                        {4{source_next[row][0]}} & luma_edge_next};
    assign chroma_pair_row_next[row] = {{4{source_next[row][1]}} & chroma_pair_next,
                                        {4{source_next[row][0]}} & chroma_pair_next};
    assign chroma_edge_row_next[row] = {{4{source_next[row][1]}} & chroma_edge_next,
                                        {4{source_next[row][0]}} & chroma_edge_next};
  end

  // Clamp masks
  for (genvar i = 0; i < LUMA_WINDOW; i++) begin : g_luma_mask
    logic signed [6:0] position;

    assign position           = 7'(rd_luma_offset) + 7'(i);
    assign luma_left_next[i]  = position[6];
    assign luma_right_next[i] = !position[6] && position[5:0] > {1'b0, rd_luma_high};
  end

  for (genvar i = 0; i < CHROMA_WINDOW; i++) begin : g_chroma_mask
    logic signed [5:0] position;

    assign position             = 6'(rd_chroma_offset) + 6'(i);
    assign chroma_left_next[i]  = position[5];
    assign chroma_right_next[i] = !position[5] && position[4:0] > {1'b0, rd_chroma_high};
  end

  // Select registers
  logic                     select_valid;
  logic                     select_clock;
  logic [3:0]               luma_step;
  logic [1:0]               luma_byte;
  logic [LUMA_WINDOW-1:0]   luma_left;
  logic [LUMA_WINDOW-1:0]   luma_right;
  logic [3:0]               chroma_word;
  logic [CHROMA_WINDOW-1:0] chroma_left;
  logic [CHROMA_WINDOW-1:0] chroma_right;
  logic [ROWS-1:0][1:0]     source_row;
  logic [ROWS-1:0][7:0]     luma_word_row;
  logic [ROWS-1:0][7:0]     luma_edge_row;
  logic [ROWS-1:0][7:0]     chroma_pair_row;
  logic [ROWS-1:0][7:0]     chroma_edge_row;
  logic                     select_list;
  logic                     select_bi;
  logic [1:0]               select_luma_frac;
  logic [2:0]               select_chroma_frac;
  logic [1:0]               select_row_pair;
  logic                     select_row;
  logic                     select_split;
  logic                     select_half;
  logic                     select_last;
  logic                     select_command_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= rd_valid;
    end
  end

  bvsp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_enable),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    luma_word_row       <= luma_word_row_next;
    luma_step           <= luma_step_next;
    luma_byte           <= luma_byte_next;
    luma_edge_row       <= luma_edge_row_next;
    source_row          <= source_next;
    luma_left           <= luma_left_next;
    luma_right          <= luma_right_next;
    chroma_word         <= chroma_word_next;
    chroma_pair_row     <= chroma_pair_row_next;
    chroma_edge_row     <= chroma_edge_row_next;
    chroma_left         <= chroma_left_next;
    chroma_right        <= chroma_right_next;
    select_list         <= rd_list;
    select_bi           <= rd_bi;
    select_luma_frac    <= rd_luma_frac;
    select_chroma_frac  <= rd_chroma_frac;
    select_row_pair     <= rd_row_pair;
    select_row          <= rd_row;
    select_split        <= rd_split;
    select_half         <= rd_half;
    select_last         <= rd_last;
    select_command_last <= rd_command_last;
  end

  // ==========================================================================
  // Align stage: bank read data to windows
  // ==========================================================================

  // A negative offset only occurs with wx0 = 0, so the left edge sample is
  // byte 0 of bank 0. The bytes that the rotation wraps in front of it are
  // replaced by the left mask.
  logic [ROWS*LUMA_WINDOW*8-1:0]   luma_aligned;
  logic [ROWS*CHROMA_WINDOW*8-1:0] chroma_aligned;

  for (genvar row = 0; row < ROWS; row++) begin : g_luma_row
    logic [22*8-1:0]          word_rotated;
    logic [16*8-1:0]          step_shifted;
    logic [LUMA_WINDOW*8-1:0] byte_shifted;
    logic [7:0]               edge_low;
    logic [7:0]               edge_high;

    // Word rotation
    always_comb begin
      word_rotated = '0;
      for (int m = 0; m < 22; m++) begin
        for (int bank_row = 0; bank_row < 2; bank_row++) begin
          for (int word = 0; word < 4; word++) begin
            word_rotated[8*m +: 8] |= {8{luma_word_row[row][4*bank_row + word]}}
                                      & luma_rdata[256*bank_row + 8*((m + 8*word) % 32) +: 8];
          end
        end
      end
    end

    // Byte shift
    for (genvar m = 0; m < 16; m++) begin : g_step
      assign step_shifted[8*m +: 8] = ({8{luma_step[0]}} & word_rotated[8*m +: 8])
                                    | ({8{luma_step[1]}} & word_rotated[8*(m + 2) +: 8])
                                    | ({8{luma_step[2]}} & word_rotated[8*(m + 4) +: 8])
                                    | ({8{luma_step[3]}} & word_rotated[8*(m + 6) +: 8]);
    end

    for (genvar m = 0; m < LUMA_WINDOW; m++) begin : g_byte
      assign byte_shifted[8*m +: 8] = ({8{luma_byte[0]}} & step_shifted[8*m +: 8])
                                    | ({8{luma_byte[1]}} & step_shifted[8*(m + 1) +: 8]);
    end

    // Picture edges
    always_comb begin
      edge_low  = '0;
      edge_high = '0;
      for (int bank_row = 0; bank_row < 2; bank_row++) begin
        edge_low |= {8{source_row[row][bank_row]}} & luma_rdata[256*bank_row +: 8];
        for (int word = 0; word < 4; word++) begin
          edge_high |= {8{luma_edge_row[row][4*bank_row + word]}} & luma_rdata[256*bank_row + 64*word + 56 +: 8];
        end
      end
    end

    // Clamp
    for (genvar i = 0; i < LUMA_WINDOW; i++) begin : g_sample
      logic interior;

      assign interior = !luma_left[i] && !luma_right[i];

      assign luma_aligned[LUMA_WINDOW*8*row + 8*i +: 8] = ({8{luma_left[i]}}  & edge_low)
                                                        | ({8{luma_right[i]}} & edge_high)
                                                        | ({8{interior}}      & byte_shifted[8*i +: 8]);
    end
  end

  // Word rotation, shared by both planes
  logic [10*16-1:0] chroma_word_rotated;

  for (genvar m = 0; m < 10; m++) begin : g_chroma_word
    assign chroma_word_rotated[16*m +: 16] = ({16{chroma_word[0]}} & chroma_rdata[16*m +: 16])
                                           | ({16{chroma_word[1]}} & chroma_rdata[16*((m + 4) % 16) +: 16])
                                           | ({16{chroma_word[2]}} & chroma_rdata[16*((m + 8) % 16) +: 16])
                                           | ({16{chroma_word[3]}} & chroma_rdata[16*((m + 12) % 16) +: 16]);
  end

  // Pair shift, plane select and clamp
  // Cb is the low byte of a pair and Cr the high one.
  for (genvar plane = 0; plane < ROWS; plane++) begin : g_chroma_plane
    logic [CHROMA_WINDOW*8-1:0] pair_shifted;
    logic [7:0]                 edge_low;
    logic [7:0]                 edge_high;

    always_comb begin
      pair_shifted = '0;
      for (int m = 0; m < CHROMA_WINDOW; m++) begin
        for (int byte_plane = 0; byte_plane < 2; byte_plane++) begin
          for (int step = 0; step < 4; step++) begin
            pair_shifted[8*m +: 8] |= {8{chroma_pair_row[plane][4*byte_plane + step]}}
                                      & chroma_word_rotated[16*(m + step) + 8*byte_plane +: 8];
          end
        end
      end
    end

    always_comb begin
      edge_low  = '0;
      edge_high = '0;
      for (int byte_plane = 0; byte_plane < 2; byte_plane++) begin
        edge_low |= {8{source_row[plane][byte_plane]}} & chroma_rdata[8*byte_plane +: 8];
        for (int word = 0; word < 4; word++) begin
          edge_high |= {8{chroma_edge_row[plane][4*byte_plane + word]}} & chroma_rdata[64*word + 48 + 8*byte_plane +: 8];
        end
      end
    end

    for (genvar i = 0; i < CHROMA_WINDOW; i++) begin : g_chroma_sample
      logic interior;

      assign interior = !chroma_left[i] && !chroma_right[i];

      assign chroma_aligned[CHROMA_WINDOW*8*plane + 8*i +: 8] = ({8{chroma_left[i]}}  & edge_low)
                                                              | ({8{chroma_right[i]}} & edge_high)
                                                              | ({8{interior}}        & pair_shifted[8*i +: 8]);
    end
  end

  // Align registers
  logic align_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= select_valid;
    end
  end

  bvsp_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_enable),
    .gated_clk   (align_clock)
  );

  always_ff @(posedge align_clock) begin
    align_luma         <= luma_aligned;
    align_chroma       <= chroma_aligned;
    align_list         <= select_list;
    align_bi           <= select_bi;
    align_luma_frac    <= select_luma_frac;
    align_chroma_frac  <= select_chroma_frac;
    align_row_pair     <= select_row_pair;
    align_row          <= select_row;
    align_split        <= select_split;
    align_half         <= select_half;
    align_last         <= select_last;
    align_command_last <= select_command_last;
  end

  // Lane enables
  // A 4x8 sub-block carries samples only in columns 0 to 3 of each row.
  for (genvar lane = 0; lane < LUMA_LANES; lane++) begin : g_luma_enable
    assign align_luma_enable[lane] = align_valid && (lane % 8 < 4 || !align_split);
  end

  for (genvar lane = 0; lane < LUMA_LANES / 2; lane++) begin : g_chroma_enable
    assign align_chroma_enable[lane] = align_valid && (lane % 4 < 2 || !align_split);
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The edge selection above relies on these properties of the token.
  always_ff @(posedge clk) begin
    if (!reset && rd_valid) begin
      assert (rd_luma_high[2:0] == 3'd7 && rd_chroma_high[1:0] == 2'd3)
        else $error("window end is not the last sample of a word");
      assert ((rd_luma_offset >= 0 || rd_luma_base == 2'd0) && (rd_chroma_offset >= 0 || rd_chroma_base == 2'd0))
        else $error("negative window offset away from the left picture edge");
    end
  end

endmodule
