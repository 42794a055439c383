// ============================================================================
// bvsp_depth_cache.sv : depth tile tags, fills and bank read schedule
// ============================================================================

module bvsp_depth_cache (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic [8:0]   cfg_tiles_per_row,
  input  logic [127:0] cfg_depth_base,
  input  logic         invalidate,
  output logic         idle,

  input  logic         probe_valid,
  input  logic [1:0]   probe_view,
  input  logic [8:0]   probe_tile_y0,
  input  logic [8:0]   probe_tile_y1,
  input  logic [7:0]   probe_tile_x0,
  input  logic [7:0]   probe_tile_x1,
  output logic         probe_present,
  input  logic         probe_advance,

  input  logic         head_valid,
  input  logic [2:0]   head_tile_y0,
  input  logic [2:0]   head_tile_y1,
  input  logic [2:0]   head_tile_x0,
  input  logic [2:0]   head_tile_x1,

  input  logic         issue_valid,
  input  logic         issue_third,
  input  logic [29:0]  issue_slot_row,
  input  logic [5:0]   issue_slot_used,
  input  logic [5:0]   issue_word,
  input  logic [1:0]   issue_word_used,
  output logic         read_free,

  output logic [3:0]   depth_ce,
  output logic [3:0]   depth_we,
  output logic [31:0]  depth_addr,
  output logic [255:0] depth_wdata,

  output logic         depth_fill_valid,
  input  logic         depth_fill_ready,
  output logic [31:0]  depth_fill_addr,
  output logic [6:0]   depth_fill_tag,
  input  logic         depth_beat_valid,
  output logic         depth_beat_ready,
  input  logic [127:0] depth_beat_data,
  input  logic [6:0]   depth_beat_tag,
  input  logic [2:0]   depth_beat_index,
  input  logic         depth_beat_last,
  input  logic         depth_beat_error
);

  // A line is {tile_y[2:0], tile_x[2:0]}. The four tiles of a depth block
  // differ in tile_y[0] or tile_x[0], so each falls in its own group
  // {tile_y[0], tile_x[0]} of 16 lines, and every group is looked up once.

  function automatic logic [6:0] group_line(input logic [2:0] y0, input logic [2:0] y1,
                                            input logic [2:0] x0, input logic [2:0] x1,
                                            input logic group_y, input logic group_x);
    logic [2:0] y;
    logic [2:0] x;
    logic       used;
    y    = (y0[0] == group_y) ? y0 : y1;
    x    = (x0[0] == group_x) ? x0 : x1;
    used = ((y0[0] == group_y) | (y1[0] == group_y)) & ((x0[0] == group_x) | (x1[0] == group_x));
    return {used, y, x};
  endfunction

  // ==========================================================================
  // Tags
  // ==========================================================================

  logic [12:0] tag_entry [64];
  logic [63:0] tag_clk;
  logic [63:0] line_valid;
  logic [63:0] line_pending;
  logic [3:0]  group_clk;
  logic        tag_write;
  logic [5:0]  tag_write_line;
  logic [12:0] tag_write_value;
  logic        complete_valid;
  logic [5:0]  complete_line;
  logic        complete_failed;
  logic [63:0] tag_write_select;
  logic [63:0] complete_select;

  assign tag_write_select = {63'd0, tag_write} << tag_write_line;
  assign complete_select  = {63'd0, complete_valid} << complete_line;

  for (genvar e = 0; e < 64; e++) begin : g_tag
    bvsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_write_select[e]),
      .test_enable (scan_enable),
      .gated_clk   (tag_clk[e])
    );

    logic [12:0] tag;

    always_ff @(posedge tag_clk[e]) begin
      tag <= tag_write_value;
    end

    assign tag_entry[e] = tag;
  end

  for (genvar g = 0; g < 4; g++) begin : g_state
    logic group_enable;

    assign group_enable = reset | invalidate
                        | (tag_write & ({tag_write_line[3], tag_write_line[0]} == 2'(g)))
                        | (complete_valid & ({complete_line[3], complete_line[0]} == 2'(g)));

    bvsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_enable),
      .gated_clk   (group_clk[g])
    );

    for (genvar n = 0; n < 16; n++) begin : g_line
      localparam int L = (n / 4) * 16 + (g / 2) * 8 + (n % 4) * 2 + g % 2;

      logic valid;
      logic pending;

      always_ff @(posedge group_clk[g]) begin
        if (reset | invalidate) begin
          valid   <= 1'b0;
          pending <= 1'b0;
        end else if (tag_write_select[L]) begin
          valid   <= 1'b0;
          pending <= 1'b1;
        end else if (complete_select[L]) begin
          valid   <= ~complete_failed;
          pending <= 1'b0;
        end
      end

      assign line_valid[L]   = valid;
      assign line_pending[L] = pending;
    end
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  logic        schedule_valid;
  logic        schedule_second;
  logic        schedule_third;
  logic [19:0] schedule_slot_row;
  logic [3:0]  schedule_slot_used;
  logic [5:0]  schedule_word;
  logic [1:0]  schedule_word_used;
  logic [11:0] reading_tiles;
  logic [9:0]  read_row;
  logic [1:0]  read_used;
  logic [5:0]  read_word;
  logic [1:0]  read_word_used;

  assign read_free = ~schedule_valid;

  always_comb begin
    if (issue_valid) begin
      read_row       = issue_slot_row[9:0];
      read_used      = issue_slot_used[1:0];
      read_word      = issue_word;
      read_word_used = issue_word_used;
    end else begin
      read_row       = schedule_second ? schedule_slot_row[19:10] : schedule_slot_row[9:0];
      read_used      = (schedule_second ? schedule_slot_used[3:2] : schedule_slot_used[1:0]) & {2{schedule_valid}};
      read_word      = schedule_word;
      read_word_used = schedule_word_used;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule_valid <= 1'b0;
    end else if (issue_valid) begin
      schedule_valid <= 1'b1;
    end else if (schedule_second | ~schedule_third) begin
      schedule_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      schedule_second    <= 1'b0;
      schedule_third     <= issue_third;
      schedule_slot_row  <= issue_slot_row[29:10];
      schedule_slot_used <= issue_slot_used[5:2];
      schedule_word      <= issue_word;
      schedule_word_used <= issue_word_used;
      reading_tiles      <= {head_tile_y0, head_tile_y1, head_tile_x0, head_tile_x1};
    end else if (schedule_valid) begin
      schedule_second    <= 1'b1;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [3:0]  probe_used;
  logic [5:0]  probe_line [4];
  logic [12:0] probe_tag [4];
  logic [8:0]  probe_tile_y [4];
  logic [7:0]  probe_tile_x [4];
  logic [3:0]  probe_hit;
  logic [3:0]  probe_blocked;
  logic [3:0]  probe_request;
  logic [3:0]  probe_ready;
  logic [3:0]  done_failed;
  logic        lookup_valid;
  logic        lookup_present;
  logic [3:0]  lookup_request;

  for (genvar g = 0; g < 4; g++) begin : g_lookup
    logic [6:0] head_group;

    assign head_group = group_line(head_tile_y0, head_tile_y1, head_tile_x0, head_tile_x1, g[1], g[0]);

    assign probe_used[g]   = ((probe_tile_y0[0] == g[1]) | (probe_tile_y1[0] == g[1]))
                           & ((probe_tile_x0[0] == g[0]) | (probe_tile_x1[0] == g[0]));
    assign probe_tile_y[g] = (probe_tile_y0[0] == g[1]) ? probe_tile_y0 : probe_tile_y1;
    assign probe_tile_x[g] = (probe_tile_x0[0] == g[0]) ? probe_tile_x0 : probe_tile_x1;
    assign probe_line[g]   = {probe_tile_y[g][2:1], g[1], probe_tile_x[g][2:1], g[0]};
    assign probe_tag[g]    = {probe_view, probe_tile_y[g][8:3], probe_tile_x[g][7:3]};

    assign probe_hit[g] = line_valid[probe_line[g]] & (tag_entry[probe_line[g]] == probe_tag[g]);

    // A line that the head region holds is not refilled. An issued region
    // needs no such guard: a fill selected after its issue cycle writes its
    // first beat at least five cycles later, after the region's last read.
    assign probe_blocked[g] = head_valid & head_group[6] & (head_group[5:0] == probe_line[g]);

    assign probe_ready[g]   = ~probe_used[g] | probe_hit[g] | done_failed[g];
    assign probe_request[g] = probe_used[g] & ~probe_hit[g] & ~done_failed[g]
                            & ~line_pending[probe_line[g]] & ~probe_blocked[g];
  end

  // Results are registered, and dropped in the cycle after the probe region
  // changes.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= probe_valid & ~probe_advance;
    end
  end

  always_ff @(posedge clk) begin
    lookup_present <= &probe_ready;
    lookup_request <= probe_request;
  end

  assign probe_present = lookup_valid & lookup_present;

  // A failed fill still completes its waiting region, and leaves the line
  // invalid for every later one.
  always_ff @(posedge clk) begin
    if (reset | probe_advance) begin
      done_failed <= 4'd0;
    end else if (complete_valid & complete_failed) begin
      done_failed[{complete_line[3], complete_line[0]}] <= 1'b1;
    end
  end

  // ==========================================================================
  // Fill requests
  // ==========================================================================

  logic        select;
  logic [1:0]  select_group;
  logic        fill_stage_1;
  logic        fill_stage_2;
  logic        fill_stage_3;
  logic        fill_stage_4;
  logic [1:0]  fill_view;
  logic [8:0]  fill_tile_y;
  logic [7:0]  fill_tile_x;
  logic [5:0]  fill_line;
  logic [13:0] fill_product_low;
  logic [12:0] fill_product_high;
  logic [17:0] fill_linear;
  logic [24:0] fill_base;
  logic [12:0] fill_address_low;
  logic [2:0]  outstanding;

  assign select = lookup_valid & (lookup_request != 4'd0)
                & ~fill_stage_1 & ~fill_stage_2 & ~fill_stage_3 & ~fill_stage_4 & ~depth_fill_valid;

  always_comb begin
    select_group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (lookup_request[g]) begin
        select_group = 2'(g);
      end
    end
  end

  assign tag_write       = select;
  assign tag_write_line  = probe_line[select_group];
  assign tag_write_value = probe_tag[select_group];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_stage_1     <= 1'b0;
      fill_stage_2     <= 1'b0;
      fill_stage_3     <= 1'b0;
      fill_stage_4     <= 1'b0;
      depth_fill_valid <= 1'b0;
    end else begin
      fill_stage_1 <= select;
      fill_stage_2 <= fill_stage_1;
      fill_stage_3 <= fill_stage_2;
      fill_stage_4 <= fill_stage_3;
      if (fill_stage_4) begin
        depth_fill_valid <= 1'b1;
      end else if (depth_fill_ready) begin
        depth_fill_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      fill_view   <= probe_view;
      fill_tile_y <= probe_tile_y[select_group];
      fill_tile_x <= probe_tile_x[select_group];
      fill_line   <= probe_line[select_group];
    end
    if (fill_stage_1) begin
      fill_product_low  <= fill_tile_y[4:0] * cfg_tiles_per_row;
      fill_product_high <= fill_tile_y[8:5] * cfg_tiles_per_row;
      fill_base         <= cfg_depth_base[32*fill_view+7 +: 25];
    end
    if (fill_stage_2) begin
      fill_linear <= {4'd0, fill_product_low} + {fill_product_high, 5'd0} + {10'd0, fill_tile_x};
    end
    // The base is added in two halves over two cycles
    if (fill_stage_3) begin
      fill_address_low <= {1'b0, fill_base[11:0]} + {1'b0, fill_linear[11:0]};
    end
    if (fill_stage_4) begin
      depth_fill_addr <= {fill_base[24:12] + {7'd0, fill_linear[17:12]} + {12'd0, fill_address_low[12]},
                          fill_address_low[11:0], 7'd0};
      depth_fill_tag  <= {1'b0, fill_line};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + (select ? 3'd1 : 3'd0) - (complete_valid ? 3'd1 : 3'd0);
    end
  end

  assign idle = outstanding == 3'd0;

  // ==========================================================================
  // Fill beats
  // ==========================================================================

  logic         beat_accept;
  logic         beat_error_seen;
  logic [127:0] beat_word;
  logic         beat_clk;

  // A beat waits while the next read uses its bank pair
  assign depth_beat_ready = depth_beat_index[0] ? ~read_used[1] : ~read_used[0];
  assign beat_accept      = depth_beat_valid & depth_beat_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_error_seen <= 1'b0;
      complete_valid  <= 1'b0;
    end else begin
      complete_valid <= beat_accept & depth_beat_last;
      if (beat_accept) begin
        beat_error_seen <= ~depth_beat_last & (beat_error_seen | depth_beat_error);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept & depth_beat_last) begin
      complete_line   <= depth_beat_tag[5:0];
      complete_failed <= beat_error_seen | depth_beat_error;
    end
  end

  bvsp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_word <= depth_beat_data;
  end

  assign depth_wdata = {beat_word[127:64], beat_word[63:0], beat_word[127:64], beat_word[63:0]};

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  // Bank b = {row[0], x[3]} holds word {tile_y[2:0], tile_x[2:0], row[2:1]}
  logic [3:0] bank_read;
  logic [3:0] bank_write;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read[b]  = read_used[b/2] & read_word_used[b%2];
    assign bank_write[b] = beat_accept & (depth_beat_index[0] == 1'(b/2));

    always_ff @(posedge clk) begin
      if (reset) begin
        depth_ce[b] <= 1'b0;
        depth_we[b] <= 1'b0;
      end else begin
        depth_ce[b] <= bank_read[b] | bank_write[b];
        depth_we[b] <= bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read[b]) begin
        depth_addr[8*b +: 8] <= {read_row[5*(b/2)+2 +: 3], read_word[3*(b%2) +: 3], read_row[5*(b/2) +: 2]};
      end else if (bank_write[b]) begin
        depth_addr[8*b +: 8] <= {depth_beat_tag[5:0], depth_beat_index[2:1]};
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((bank_read & bank_write) == 4'd0)
        else $error("depth fill beat written to a bank that the chain reads");
      if (beat_accept) begin
        assert (line_pending[depth_beat_tag[5:0]] && !depth_beat_tag[6])
          else $error("depth fill beat for a line without a fill");
      end
      if (beat_accept && schedule_valid) begin
        for (int g = 0; g < 4; g++) begin
          assert (group_line(reading_tiles[11:9], reading_tiles[8:6], reading_tiles[5:3],
                             reading_tiles[2:0], g[1], g[0]) != {1'b1, depth_beat_tag[5:0]})
            else $error("depth line refilled while the chain reads it");
        end
      end
      if (select) begin
        assert (!line_pending[tag_write_line])
          else $error("depth fill requested for a line already filling");
      end
      if (invalidate) begin
        assert (outstanding == 3'd0)
          else $error("depth invalidate with fills outstanding");
      end
    end
  end

endmodule
