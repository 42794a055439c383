// ============================================================================
// bvsp_intake.sv : command intake, region walker and chain issue
// ============================================================================

module bvsp_intake (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  input  logic        hold_commands,
  input  logic        table_loaded,
  input  logic [12:0] cfg_width,
  input  logic [12:0] cfg_height,
  output logic        empty_command_event,
  output logic        table_unloaded_event,
  output logic        idle,

  output logic        probe_valid,
  output logic [1:0]  probe_view,
  output logic [8:0]  probe_tile_y0,
  output logic [8:0]  probe_tile_y1,
  output logic [7:0]  probe_tile_x0,
  output logic [7:0]  probe_tile_x1,
  input  logic        probe_present,
  output logic        probe_advance,

  output logic        head_valid,
  output logic [2:0]  head_tile_y0,
  output logic [2:0]  head_tile_y1,
  output logic [2:0]  head_tile_x0,
  output logic [2:0]  head_tile_x1,

  input  logic        read_free,
  output logic        issue_valid,
  output logic        issue_third,
  output logic [29:0] issue_slot_row,
  output logic [5:0]  issue_slot_used,
  output logic [5:0]  issue_word,
  output logic [1:0]  issue_word_used,
  output logic [15:0] issue_column,
  output logic [3:0]  issue_parity,
  output logic [8:0]  issue_x,
  output logic [8:0]  issue_y,
  output logic [1:0]  issue_view_l0,
  output logic [1:0]  issue_view_l1,
  output logic        issue_use_l0,
  output logic        issue_use_l1,
  output logic        issue_last,

  input  logic        sb_credit
);

  // ==========================================================================
  // Picture limits
  // ==========================================================================

  logic [8:0]  width_last;
  logic [8:0]  height_last;
  logic [11:0] width_max;
  logic [11:0] height_max;

  // The registers change only while the unit is idle, so copies one cycle
  // late are safe.
  always_ff @(posedge clk) begin
    width_last  <= 9'(cfg_width[12:3] - 10'd1);
    height_last <= 9'(cfg_height[12:3] - 10'd1);
    width_max   <= 12'(cfg_width - 13'd1);
    height_max  <= 12'(cfg_height - 13'd1);
  end

  function automatic logic [11:0] clamp_position(input logic [15:0] value, input logic [11:0] limit);
    if (value[15]) begin
      return 12'd0;
    end
    if (value > {4'd0, limit}) begin
      return limit;
    end
    return value[11:0];
  endfunction

  function automatic logic [3:0] clamp_low(input logic [15:0] value, input logic [11:0] limit);
    if (value[15]) begin
      return 4'd0;
    end
    if (value > {4'd0, limit}) begin
      return limit[3:0];
    end
    return value[3:0];
  endfunction

  // ==========================================================================
  // Command buffer
  // ==========================================================================

  logic [63:0] entry_data [2];
  logic [1:0]  entry_clk;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        write_pointer;
  logic        read_pointer;
  logic        command_ready;
  logic        command_accept;
  logic        command_pop;

  assign cmd_ready      = command_ready;
  assign command_accept = cmd_valid & command_ready;

  always_comb begin
    buffer_count_next = buffer_count;
    if (command_accept & ~command_pop) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (~command_accept & command_pop) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count  <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      command_ready <= 1'b0;
    end else begin
      buffer_count  <= buffer_count_next;
      command_ready <= ~hold_commands & (buffer_count_next != 2'd2);
      if (command_accept) begin
        write_pointer <= ~write_pointer;
      end
      if (command_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    bvsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (command_accept & (write_pointer == 1'(e))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= cmd_data;
    end

    assign entry_data[e] = data;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [63:0]        command;
  logic               command_empty;
  logic signed [16:0] offset_x_sum;
  logic signed [16:0] offset_y_sum;

  assign command       = entry_data[read_pointer];
  assign command_empty = ~command[62] & ~command[63];

  // Depth offset (dv + 2) >>> 2, widened so that dv = 32767 does not wrap
  assign offset_x_sum = $signed({command[39], command[39:24]}) + 17'sd2;
  assign offset_y_sum = $signed({command[55], command[55:40]}) + 17'sd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      empty_command_event  <= 1'b0;
      table_unloaded_event <= 1'b0;
    end else begin
      empty_command_event  <= command_pop & command_empty;
      table_unloaded_event <= command_pop & ~table_loaded;
    end
  end

  // ==========================================================================
  // Region walker
  // ==========================================================================

  logic        walker_active;
  logic        walker_clk;
  logic [8:0]  pu_x;
  logic [8:0]  pu_y;
  logic [2:0]  pu_width;
  logic [2:0]  pu_height;
  logic [15:0] offset_x;
  logic [15:0] offset_y;
  logic [1:0]  depth_view;
  logic [1:0]  view_l0;
  logic [1:0]  view_l1;
  logic        use_l0;
  logic        use_l1;
  logic [2:0]  region_column;
  logic [2:0]  region_row;
  logic        region_last;
  logic        emit;
  logic [9:0]  region_x_sum;
  logic [9:0]  region_y_sum;
  logic [8:0]  region_x;
  logic [8:0]  region_y;
  logic        position_take;

  assign region_last = (region_column == pu_width) & (region_row == pu_height);
  assign emit        = walker_active & position_take;
  assign command_pop = (buffer_count != 2'd0) & (~walker_active | (emit & region_last));

  bvsp_clock_gate u_walker_gate (
    .clk         (clk),
    .enable      (command_pop & ~command_empty),
    .test_enable (scan_enable),
    .gated_clk   (walker_clk)
  );

  always_ff @(posedge walker_clk) begin
    pu_x       <= command[8:0];
    pu_y       <= command[17:9];
    pu_width   <= command[20:18];
    pu_height  <= command[23:21];
    offset_x   <= 16'(offset_x_sum >>> 2);
    offset_y   <= 16'(offset_y_sum >>> 2);
    depth_view <= command[57:56];
    view_l0    <= command[59:58];
    view_l1    <= command[61:60];
    use_l0     <= command[62];
    use_l1     <= command[63];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walker_active <= 1'b0;
    end else if (command_pop) begin
      walker_active <= ~command_empty;
    end else if (emit & region_last) begin
      walker_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      region_column <= 3'd0;
      region_row    <= 3'd0;
    end else if (emit) begin
      if (region_column == pu_width) begin
        region_column <= 3'd0;
        region_row    <= region_row + 3'd1;
      end else begin
        region_column <= region_column + 3'd1;
      end
    end
  end

  // Regions of a command that overruns the picture are pulled back inside it,
  // so that no tile outside the picture is ever addressed.
  assign region_x_sum = {1'b0, pu_x} + {7'd0, region_column};
  assign region_y_sum = {1'b0, pu_y} + {7'd0, region_row};
  assign region_x     = (region_x_sum > {1'b0, width_last}) ? width_last : region_x_sum[8:0];
  assign region_y     = (region_y_sum > {1'b0, height_last}) ? height_last : region_y_sum[8:0];

  // ==========================================================================
  // Region position
  // ==========================================================================

  logic        position_valid;
  logic        position_clk;
  logic [8:0]  position_x;
  logic [8:0]  position_y;
  logic [15:0] position_offset_x;
  logic [15:0] position_offset_y;
  logic [1:0]  position_depth_view;
  logic [1:0]  position_view_l0;
  logic [1:0]  position_view_l1;
  logic        position_use_l0;
  logic        position_use_l1;
  logic        position_last;
  logic        origin_take;

  assign position_take = ~position_valid | origin_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 1'b0;
    end else if (position_take) begin
      position_valid <= emit;
    end
  end

  bvsp_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_x          <= region_x;
    position_y          <= region_y;
    position_offset_x   <= offset_x;
    position_offset_y   <= offset_y;
    position_depth_view <= depth_view;
    position_view_l0    <= view_l0;
    position_view_l1    <= view_l1;
    position_use_l0     <= use_l0;
    position_use_l1     <= use_l1;
    position_last       <= region_last;
  end

  // ==========================================================================
  // Depth block origin
  // ==========================================================================

  logic        origin_valid;
  logic        origin_clk;
  logic        origin_load;
  logic [15:0] origin_depth_x;
  logic [15:0] origin_depth_y;
  logic [8:0]  origin_x;
  logic [8:0]  origin_y;
  logic [1:0]  origin_depth_view;
  logic [1:0]  origin_view_l0;
  logic [1:0]  origin_view_l1;
  logic        origin_use_l0;
  logic        origin_use_l1;
  logic        origin_last;
  logic        corner_take;

  assign origin_take = ~origin_valid | corner_take;
  assign origin_load = position_valid & origin_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      origin_valid <= 1'b0;
    end else if (origin_take) begin
      origin_valid <= position_valid;
    end
  end

  bvsp_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (origin_load),
    .test_enable (scan_enable),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    origin_depth_x    <= {4'd0, position_x, 3'd0} + position_offset_x;
    origin_depth_y    <= {4'd0, position_y, 3'd0} + position_offset_y;
    origin_x          <= position_x;
    origin_y          <= position_y;
    origin_depth_view <= position_depth_view;
    origin_view_l0    <= position_view_l0;
    origin_view_l1    <= position_view_l1;
    origin_use_l0     <= position_use_l0;
    origin_use_l1     <= position_use_l1;
    origin_last       <= position_last;
  end

  // ==========================================================================
  // Clamped corners and depth tag probe
  // ==========================================================================

  logic        corner_valid;
  logic        corner_clk;
  logic        corner_load;
  logic [11:0] corner_column_0;
  logic [3:0]  corner_column_3;
  logic [3:0]  corner_column_4;
  logic [11:0] corner_column_7;
  logic [11:0] corner_row_0;
  logic [11:0] corner_row_3;
  logic [11:0] corner_row_4;
  logic [11:0] corner_row_7;
  logic [8:0]  corner_x;
  logic [8:0]  corner_y;
  logic [1:0]  corner_depth_view;
  logic [1:0]  corner_view_l0;
  logic [1:0]  corner_view_l1;
  logic        corner_use_l0;
  logic        corner_use_l1;
  logic        corner_last;
  logic        issue;

  // The region here is probed while the head region waits, so that its fills
  // start one region early.
  assign probe_advance = corner_valid & probe_present & (~head_valid | issue);
  assign corner_take   = ~corner_valid | probe_advance;
  assign corner_load   = origin_valid & corner_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      corner_valid <= 1'b0;
    end else if (corner_take) begin
      corner_valid <= origin_valid;
    end
  end

  bvsp_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (corner_load),
    .test_enable (scan_enable),
    .gated_clk   (corner_clk)
  );

  // Every corner is clamped on its own, so rows and columns can repeat.
  always_ff @(posedge corner_clk) begin
    corner_column_0   <= clamp_position(origin_depth_x, width_max);
    corner_column_3   <= clamp_low(origin_depth_x + 16'd3, width_max);
    corner_column_4   <= clamp_low(origin_depth_x + 16'd4, width_max);
    corner_column_7   <= clamp_position(origin_depth_x + 16'd7, width_max);
    corner_row_0      <= clamp_position(origin_depth_y, height_max);
    corner_row_3      <= clamp_position(origin_depth_y + 16'd3, height_max);
    corner_row_4      <= clamp_position(origin_depth_y + 16'd4, height_max);
    corner_row_7      <= clamp_position(origin_depth_y + 16'd7, height_max);
    corner_x          <= origin_x;
    corner_y          <= origin_y;
    corner_depth_view <= origin_depth_view;
    corner_view_l0    <= origin_view_l0;
    corner_view_l1    <= origin_view_l1;
    corner_use_l0     <= origin_use_l0;
    corner_use_l1     <= origin_use_l1;
    corner_last       <= origin_last;
  end

  assign probe_valid   = corner_valid;
  assign probe_view    = corner_depth_view;
  assign probe_tile_y0 = corner_row_0[11:3];
  assign probe_tile_y1 = corner_row_7[11:3];
  assign probe_tile_x0 = corner_column_0[11:4];
  assign probe_tile_x1 = corner_column_7[11:4];

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Each read takes one row of each parity. Rows 0 and 7 are read first and
  // rows 3 and 4 last, so that only row 3 reaches the first table address
  // straight from the banks. Rows 0 and 7 are of opposite parity unless
  // clamping has moved one of them; if they then differ, row 7 takes a read
  // of its own and the region needs three reads. Rows 3 and 4 are one apart
  // or equal, so they never collide.

  logic [3:0]  row_parity;
  logic        schedule_third;
  logic [1:0]  row_read [4];
  logic [11:0] row_value [4];
  logic [29:0] slot_row;
  logic [5:0]  slot_used;
  logic [8:0]  word_0;
  logic [8:0]  word_1;
  logic [5:0]  bank_word;
  logic [1:0]  bank_word_used;

  assign row_value[0] = corner_row_0;
  assign row_value[1] = corner_row_3;
  assign row_value[2] = corner_row_4;
  assign row_value[3] = corner_row_7;
  assign row_parity   = {corner_row_7[0], corner_row_4[0], corner_row_3[0], corner_row_0[0]};

  assign schedule_third = (row_parity[3] == row_parity[0]) & (corner_row_7 != corner_row_0);

  assign row_read[0] = 2'd0;
  assign row_read[1] = schedule_third ? 2'd2 : 2'd1;
  assign row_read[2] = schedule_third ? 2'd2 : 2'd1;
  assign row_read[3] = {1'b0, schedule_third};

  // Slot 2k+p holds row bits [5:1] of the parity p row of read k
  always_comb begin
    slot_row  = '0;
    slot_used = '0;
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 3; j >= 0; j--) begin
          if ((row_read[j] == 2'(k)) && (row_parity[j] == 1'(p))) begin
            slot_used[2*k+p]          = 1'b1;
            slot_row[5*(2*k+p) +: 5] = row_value[j][5:1];
          end
        end
      end
    end
  end

  // Bank q of a parity holds word column w with w[0] = q
  assign word_0 = corner_column_0[11:3];
  assign word_1 = corner_column_7[11:3];

  assign bank_word[2:0]    = word_0[0] ? word_1[3:1] : word_0[3:1];
  assign bank_word[5:3]    = word_0[0] ? word_0[3:1] : word_1[3:1];
  assign bank_word_used[0] = ~word_0[0] | ~word_1[0];
  assign bank_word_used[1] = word_0[0] | word_1[0];

  // ==========================================================================
  // Head stage and issue
  // ==========================================================================

  logic        head_clk;
  logic [4:0]  credit;
  logic [3:0]  chain_count;

  assign issue       = head_valid & read_free & (credit >= 5'd2);
  assign issue_valid = issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (probe_advance) begin
      head_valid <= 1'b1;
    end else if (issue) begin
      head_valid <= 1'b0;
    end
  end

  bvsp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (probe_advance),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    issue_third     <= schedule_third;
    issue_slot_row  <= slot_row;
    issue_slot_used <= slot_used;
    issue_word      <= bank_word;
    issue_word_used <= bank_word_used;
    issue_column    <= {corner_column_7[3:0], corner_column_4, corner_column_3, corner_column_0[3:0]};
    issue_parity    <= row_parity;
    head_tile_y0    <= corner_row_0[5:3];
    head_tile_y1    <= corner_row_7[5:3];
    head_tile_x0    <= corner_column_0[6:4];
    head_tile_x1    <= corner_column_7[6:4];
    issue_x         <= corner_x;
    issue_y         <= corner_y;
    issue_view_l0   <= corner_view_l0;
    issue_view_l1   <= corner_view_l1;
    issue_use_l0    <= corner_use_l0;
    issue_use_l1    <= corner_use_l1;
    issue_last      <= corner_last;
  end

  // Queue credits, two per region
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 5'd16;
    end else begin
      credit <= credit - (issue ? 5'd2 : 5'd0) + (sb_credit ? 5'd1 : 5'd0);
    end
  end

  // The last sub-block of a region is registered at most seven edges after
  // its issue edge, and the count covers the cycle in which it is offered.
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_count <= 4'd0;
    end else if (issue) begin
      chain_count <= 4'd8;
    end else if (chain_count != 4'd0) begin
      chain_count <= chain_count - 4'd1;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = (buffer_count == 2'd0) & ~command_accept & ~walker_active
              & ~position_valid & ~origin_valid & ~corner_valid & ~head_valid
              & (chain_count == 4'd0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Two corner rows that share a read and a parity share the bank pair, so
  // they must be the same row.
  always_ff @(posedge clk) begin
    if (!reset && corner_valid) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          if (row_read[i] == row_read[j] && row_parity[i] == row_parity[j]) begin
            assert (row_value[i] == row_value[j])
              else $error("depth schedule puts two rows on one bank pair");
          end
        end
      end
      assert ({3'd0, word_1} - {3'd0, word_0} <= 12'd1)
        else $error("depth block spans more than two words");
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (credit <= 5'd16)
        else $error("request queue credits above 16");
      assert (!(sb_credit && credit == 5'd16))
        else $error("request queue credit returned with none taken");
    end
  end

endmodule
