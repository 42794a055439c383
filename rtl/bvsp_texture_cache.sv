// ============================================================================
// bvsp_texture_cache.sv : texture request queue, tags, read slots and fills
// ============================================================================

module bvsp_texture_cache #(
  parameter int LUMA_LANES = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_enable,

  input  logic [12:0]         cfg_width,
  input  logic [12:0]         cfg_height,
  input  logic [8:0]          cfg_tiles_per_row,
  input  logic [127:0]        cfg_luma_base,
  input  logic [127:0]        cfg_chroma_base,
  input  logic                invalidate,

  input  logic                sb_valid,
  input  logic                sb_use_l0,
  input  logic                sb_use_l1,
  input  logic [1:0]          sb_view_l0,
  input  logic [1:0]          sb_view_l1,
  input  logic [15:0]         sb_xref_l0,
  input  logic [15:0]         sb_xref_l1,
  input  logic [1:0]          sb_frac_l0,
  input  logic [1:0]          sb_frac_l1,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]         sb_y,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                sb_split,
  input  logic                sb_index,
  input  logic                sb_last,
  output logic                sb_credit,

  output logic                luma_fill_valid,
  input  logic                luma_fill_ready,
  output logic [31:0]         luma_fill_addr,
  output logic [6:0]          luma_fill_tag,
  input  logic                luma_beat_valid,
  output logic                luma_beat_ready,
  input  logic [127:0]        luma_beat_data,
  input  logic [6:0]          luma_beat_tag,
  input  logic [2:0]          luma_beat_index,
  input  logic                luma_beat_last,
  input  logic                luma_beat_error,

  output logic                chroma_fill_valid,
  input  logic                chroma_fill_ready,
  output logic [31:0]         chroma_fill_addr,
  output logic [6:0]          chroma_fill_tag,
  input  logic                chroma_beat_valid,
  output logic                chroma_beat_ready,
  input  logic [127:0]        chroma_beat_data,
  input  logic [6:0]          chroma_beat_tag,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]          chroma_beat_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                chroma_beat_last,
  input  logic                chroma_beat_error,

  output logic [7:0]          luma_ce,
  output logic [7:0]          luma_we,
  output logic [63:0]         luma_addr,
  output logic [511:0]        luma_wdata,
  output logic [3:0]          chroma_ce,
  output logic [3:0]          chroma_we,
  output logic [31:0]         chroma_addr,
  output logic [255:0]        chroma_wdata,

  output logic                rd_valid,
  output logic                rd_list,
  output logic                rd_bi,
  output logic [1:0]          rd_luma_base,
  output logic signed [5:0]   rd_luma_offset,
  output logic [4:0]          rd_luma_high,
  output logic [1:0]          rd_luma_frac,
  output logic [1:0]          rd_chroma_base,
  output logic signed [4:0]   rd_chroma_offset,
  output logic [3:0]          rd_chroma_high,
  output logic [2:0]          rd_chroma_frac,
  output logic [1:0]          rd_row_pair,
  output logic                rd_row,
  output logic                rd_split,
  output logic                rd_half,
  output logic                rd_last,
  output logic                rd_command_last,
  input  logic                out_credit,

  output logic                idle
);

  localparam int QUEUE          = 16;
  localparam int LINES          = 128;
  localparam int SETS           = 32;
  localparam int FILL_DEPTH     = 4;
  localparam int OUTPUT_REGIONS = 4;

  // A slot reads one row group: a row pair at 16 lanes, one row at 8 lanes.
  localparam int GROUP_BITS     = LUMA_LANES == 8 ? 3 : 2;

  // A line is {set, way} with set = {tile_y[1:0], tile_x[2:0]}. Sets with an
  // even tile_x form parity 0, the others parity 1, so the left and right
  // tiles of a list are always probed in opposite parities.

  typedef struct packed {
    logic              last;
    logic              index;
    logic              split;
    logic [8:0]        tile_row;
    logic [1:0][1:0]   frac;
    logic [1:0][15:0]  xref;
    logic [1:0][1:0]   view;
    logic [1:0]        use_list;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  set;
    logic [1:0]  way;
  } reference_t;

  typedef struct packed {
    logic [1:0]          luma_base;
    logic signed [5:0]   luma_offset;
    logic [4:0]          luma_high;
    logic [1:0]          luma_frac;
    logic [1:0]          chroma_base;
    logic signed [4:0]   chroma_offset;
    logic [3:0]          chroma_high;
    logic [2:0]          chroma_frac;
    logic [5:0]          left;
    logic [5:0]          right;
    logic                left_valid;
    logic                right_valid;
  } list_read_t;

  typedef struct packed {
    list_read_t [1:0]    list;
    logic [1:0]          use_list;
    logic                split;
    logic                index;
    logic                last;
  } subblock_t;

  // --------------------------------------------------------------------------
  // Picture limits
  // --------------------------------------------------------------------------

  logic [7:0]         last_column;
  logic [9:0]         width_words;
  logic signed [16:0] start_limit;
  logic signed [16:0] end_limit_wide;
  logic signed [16:0] end_limit_narrow;
  logic signed [16:0] right_edge;
  logic [8:0]         tile_row_max;

  always_ff @(posedge clk) begin
    last_column      <= 8'((cfg_width - 13'd1) >> 4);
    width_words      <= cfg_width[12:3];
    start_limit      <= $signed({4'd0, cfg_width}) + 17'sd2;
    end_limit_wide   <= $signed({4'd0, cfg_width}) - 17'sd12;
    end_limit_narrow <= $signed({4'd0, cfg_width}) - 17'sd8;
    right_edge       <= $signed({4'd0, cfg_width}) + 17'sd3;
    tile_row_max     <= 9'((cfg_height - 13'd1) >> 3);
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  request_t               arriving;
  request_t [QUEUE-1:0]   queue;
  logic [4:0]             tail;
  logic [4:0]             head;
  logic [4:0]             issue_pointer;
  logic [4:0]             probed_pointer;
  logic [4:0]             prepare_pointer;

  assign arriving.last       = sb_last;
  assign arriving.index      = sb_index;
  assign arriving.split      = sb_split;
  assign arriving.tile_row   = sb_y[11:3];
  assign arriving.frac       = {sb_frac_l1, sb_frac_l0};
  assign arriving.xref       = {sb_xref_l1, sb_xref_l0};
  assign arriving.view       = {sb_view_l1, sb_view_l0};
  assign arriving.use_list   = {sb_use_l1, sb_use_l0};

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic     entry_clk;
    request_t entry;

    bvsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (sb_valid && tail[3:0] == 4'(e)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arriving;
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else if (sb_valid) begin
      tail <= tail + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Probe issue: one list at a time
  // --------------------------------------------------------------------------

  logic [3:0]         issue_entry;
  logic               issue_second;
  logic               issue_valid;
  logic               issue_list;
  logic               issue_last;
  logic               issue_load;

  logic               chosen_valid;
  logic               chosen_move;
  logic [3:0]         chosen_entry;
  logic               chosen_list;
  logic               chosen_last;
  logic signed [15:0] chosen_xref;
  logic [1:0]         chosen_view;
  logic [8:0]         chosen_row;
  logic               chosen_split;

  logic [7:0]         window_start;
  logic [7:0]         window_end;
  logic [7:0]         left_column;
  logic [7:0]         right_column;
  logic [7:1]         even_column;
  logic [7:1]         odd_column;
  logic               in_picture;
  logic               wide;

  logic               probe_valid;
  logic               probe_commit;
  logic               probe_go;
  logic [3:0]         probe_entry;
  logic               probe_list;
  logic               probe_last;
  logic               probe_left_odd;
  logic [1:0]         probe_need;
  logic [1:0][13:0]   probe_key;
  logic [1:0][3:0]    probe_set;

  assign issue_entry  = issue_pointer[3:0];
  assign issue_valid  = issue_pointer != tail;
  assign issue_list   = issue_second || !queue[issue_entry].use_list[0];
  assign issue_last   = issue_list || !queue[issue_entry].use_list[1];
  assign chosen_move  = chosen_valid && (!probe_valid || probe_go);
  assign issue_load   = issue_valid && (!chosen_valid || chosen_move);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pointer <= '0;
      issue_second  <= 1'b0;
      chosen_valid  <= 1'b0;
      probe_valid   <= 1'b0;
      probe_commit  <= 1'b0;
    end else begin
      if (issue_load) begin
        issue_pointer <= issue_last ? issue_pointer + 5'd1 : issue_pointer;
        issue_second  <= !issue_last;
      end
      if (issue_load) begin
        chosen_valid <= 1'b1;
      end else if (chosen_move) begin
        chosen_valid <= 1'b0;
      end
      if (chosen_move) begin
        probe_valid  <= 1'b1;
        probe_commit <= 1'b0;
      end else if (probe_valid) begin
        probe_valid  <= !probe_go;
        probe_commit <= !probe_commit;
      end
    end
  end

  logic chosen_clk;

  bvsp_clock_gate u_chosen_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_enable),
    .gated_clk   (chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen_entry <= issue_entry;
    chosen_list  <= issue_list;
    chosen_last  <= issue_last;
    chosen_xref  <= $signed(queue[issue_entry].xref[issue_list]);
    chosen_view  <= queue[issue_entry].view[issue_list];
    chosen_row   <= queue[issue_entry].tile_row;
    chosen_split <= queue[issue_entry].split;
  end

  // tile columns of the window clamped into the picture
  assign window_start = 8'(16'(chosen_xref - 16'sd3) >> 4);
  assign window_end   = 8'(16'(chosen_xref + (chosen_split ? 16'sd7 : 16'sd11)) >> 4);

  always_comb begin
    if (chosen_xref < 16'sd3) begin
      left_column = '0;
    end else if (17'(chosen_xref) > start_limit) begin
      left_column = last_column;
    end else begin
      left_column = window_start;
    end

    if (chosen_xref < (chosen_split ? -16'sd7 : -16'sd11)) begin
      right_column = '0;
    end else if (17'(chosen_xref) > (chosen_split ? end_limit_narrow : end_limit_wide)) begin
      right_column = last_column;
    end else begin
      right_column = window_end;
    end
  end

  assign wide        = left_column[0] != right_column[0];
  assign even_column = left_column[0] ? right_column[7:1] : left_column[7:1];
  assign odd_column  = left_column[0] ? left_column[7:1] : right_column[7:1];
  assign in_picture  = chosen_row <= tile_row_max;

  logic probe_clk;

  bvsp_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (chosen_move),
    .test_enable (scan_enable),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_entry    <= chosen_entry;
    probe_list     <= chosen_list;
    probe_last     <= chosen_last;
    probe_left_odd <= left_column[0];
    probe_need[0]  <= in_picture && (!left_column[0] || wide);
    probe_need[1]  <= in_picture && (left_column[0] || wide);
    probe_key[0]   <= {chosen_view, chosen_row[8:2], even_column[7:3]};
    probe_key[1]   <= {chosen_view, chosen_row[8:2], odd_column[7:3]};
    probe_set[0]   <= {chosen_row[1:0], even_column[2:1]};
    probe_set[1]   <= {chosen_row[1:0], odd_column[2:1]};
  end

  // --------------------------------------------------------------------------
  // Probe: tag lookup, then commit
  // --------------------------------------------------------------------------

  // Each list takes a lookup cycle and a commit cycle, and the next list is
  // looked up only after the commit, so no lookup sees a stale tag, pin or
  // pseudo-LRU state. A list that cannot commit is looked up again.

  logic [LINES-1:0][13:0]           tag_key;
  logic [LINES-1:0]                 tag_valid;
  logic [SETS-1:0][2:0]             plru;
  reference_t [QUEUE-1:0][1:0][1:0] reference;
  logic       [QUEUE-1:0][1:0]      reference_left_odd;
  logic       [QUEUE-1:0][1:0][6:0] reference_required;

  logic [1:0]      lookup_miss;
  logic [1:0]      lookup_able;
  logic [1:0][1:0] lookup_way;
  logic [1:0][2:0] lookup_plru;
  logic [1:0][3:0] way_valid;
  logic [1:0][3:0] way_hit;
  logic [1:0][3:0] way_pinned;
  logic [1:0][2:0] way_plru;
  logic [1:0][1:0] hit_way;
  logic [1:0][1:0] victim;
  logic [1:0]      probe_hit;
  logic [1:0]      miss;
  logic [1:0][1:0] probe_way;
  logic [1:0]      allocate;
  logic [1:0]      touch;
  logic            fill_room;

  function automatic logic [1:0] choose_victim(input logic [3:0] free, input logic [3:0] valid,
                                               input logic [2:0] bits);
    logic [3:0] empty;
    logic       half;
    logic       low;
    empty = free & ~valid;
    if (empty[0]) begin
      return 2'd0;
    end else if (empty[1]) begin
      return 2'd1;
    end else if (empty[2]) begin
      return 2'd2;
    end else if (empty[3]) begin
      return 2'd3;
    end
    half = bits[0];
    if (half ? !(free[2] || free[3]) : !(free[0] || free[1])) begin
      half = !half;
    end
    low = half ? bits[2] : bits[1];
    if (!free[{half, low}]) begin
      low = !low;
    end
    return {half, low};
  endfunction

  function automatic logic [2:0] touch_plru(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] next;
    next    = bits;
    next[0] = !way[1];
    if (way[1]) begin
      next[2] = !way[0];
    end else begin
      next[1] = !way[0];
    end
    return next;
  endfunction

  // A line is pinned while a queued request names it. A line with a fill in
  // flight is always pinned by the request whose probe allocated it, so pins
  // alone keep pending lines from being chosen.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [2 * QUEUE - 1:0] match;
      for (int e = 0; e < QUEUE; e++) begin
        for (int l = 0; l < 2; l++) begin
          match[2 * e + l] = reference[e][l][p].valid && reference[e][l][p].set == probe_set[p];
        end
      end
      for (int w = 0; w < 4; w++) begin
        logic [2 * QUEUE - 1:0] named;
        for (int r = 0; r < 2 * QUEUE; r++) begin
          named[r] = match[r] && reference[r / 2][r % 2][p].way == 2'(w);
        end
        way_pinned[p][w] = |named;
        way_valid[p][w]  = tag_valid[{probe_set[p], 1'(p), 2'(w)}];
        way_hit[p][w]    = way_valid[p][w] && tag_key[{probe_set[p], 1'(p), 2'(w)}] == probe_key[p];
      end
      way_plru[p]  = plru[{probe_set[p], 1'(p)}];
      victim[p]    = choose_victim(~way_pinned[p], way_valid[p], way_plru[p]);
      probe_hit[p] = |way_hit[p];
      hit_way[p]   = {way_hit[p][3] || way_hit[p][2], way_hit[p][3] || way_hit[p][1]};
      miss[p]      = probe_need[p] && !probe_hit[p];
    end
  end

  logic lookup_clk;

  bvsp_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (probe_valid && !probe_commit),
    .test_enable (scan_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    for (int p = 0; p < 2; p++) begin
      lookup_miss[p]   <= miss[p];
      lookup_able[p]   <= !miss[p] || !(&way_pinned[p]);
      lookup_way[p]    <= probe_hit[p] ? hit_way[p] : victim[p];
      lookup_plru[p]   <= way_plru[p];
    end
  end

  assign probe_way = lookup_way;

  // A list waits whole when either of its tiles finds no free way, so a
  // retry finds its other tile either untouched or already a hit.
  assign probe_go    = probe_valid && probe_commit && &lookup_able && (fill_room || !(|lookup_miss));
  assign allocate[0] = probe_go && lookup_miss[0];
  assign allocate[1] = probe_go && lookup_miss[1];
  assign touch[0]    = probe_go && probe_need[0];
  assign touch[1]    = probe_go && probe_need[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      probed_pointer <= '0;
    end else if (probe_go && probe_last) begin
      probed_pointer <= probed_pointer + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------

  logic [LINES-1:0] allocate_line;
  logic [LINES-1:0] error_line;
  logic             luma_accept;
  logic             chroma_accept;

  assign luma_accept   = luma_beat_valid && luma_beat_ready;
  assign chroma_accept = chroma_beat_valid && chroma_beat_ready;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      allocate_line[line] = allocate[line[2]] && probe_set[line[2]] == 4'(line >> 3)
                            && probe_way[line[2]] == 2'(line);
      error_line[line]    = (luma_accept && luma_beat_error && luma_beat_tag == 7'(line))
                            || (chroma_accept && chroma_beat_error && chroma_beat_tag == 7'(line));
    end
  end

  // An error beat drops the tag at once, so later probes refetch the tile,
  // while the requests that already named the line still read it.
  for (genvar line = 0; line < LINES; line++) begin : g_tag
    logic        tag_clk;
    logic [13:0] key;
    logic        valid;

    bvsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_line[line] || error_line[line] || invalidate || reset),
      .test_enable (scan_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      key <= probe_key[line % 8 / 4];
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= allocate_line[line];
      end
    end

    assign tag_key[line]   = key;
    assign tag_valid[line] = valid;
  end

  // pseudo-LRU
  logic [1:0][2:0] plru_next;

  assign plru_next[0] = touch_plru(lookup_plru[0], probe_way[0]);
  assign plru_next[1] = touch_plru(lookup_plru[1], probe_way[1]);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (reset || invalidate) begin
        plru[s] <= '0;
      end else if (touch[s % 2] && probe_set[s % 2] == 4'(s >> 1)) begin
        plru[s] <= plru_next[s % 2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill order
  // --------------------------------------------------------------------------

  // Bursts of one ID end in the order they were issued, and luma and chroma
  // fills are issued in allocation order, so a request may start once both
  // ports have ended every fill allocated up to its own probe. Allocation is
  // in queue order, so this never holds a request behind a later one.
  logic [6:0] fill_issued;
  logic [6:0] fill_issued_next;
  logic [6:0] luma_ended;
  logic [6:0] chroma_ended;

  assign fill_issued_next = fill_issued + 7'(allocate[0]) + 7'(allocate[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_issued  <= '0;
      luma_ended   <= '0;
      chroma_ended <= '0;
    end else begin
      fill_issued  <= fill_issued_next;
      luma_ended   <= luma_ended + 7'(luma_accept && luma_beat_last);
      chroma_ended <= chroma_ended + 7'(chroma_accept && chroma_beat_last);
    end
  end

  // --------------------------------------------------------------------------
  // Lines named by each queued request
  // --------------------------------------------------------------------------

  logic retire;

  for (genvar e = 0; e < QUEUE; e++) begin : g_reference
    for (genvar l = 0; l < 2; l++) begin : g_list
      logic            reference_clk;
      logic            write;
      logic [1:0][3:0] set;
      logic [1:0][1:0] way;
      logic            left_odd;
      logic [6:0]      required;
      logic [1:0]      valid;

      assign write = probe_go && probe_entry == 4'(e) && probe_list == 1'(l);

      bvsp_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_enable),
        .gated_clk   (reference_clk)
      );

      always_ff @(posedge reference_clk) begin
        set      <= probe_set;
        way      <= probe_way;
        left_odd <= probe_left_odd;
        required <= fill_issued_next;
      end

      always_ff @(posedge clk) begin
        if (reset || (retire && head[3:0] == 4'(e))) begin
          valid <= '0;
        end else if (write) begin
          valid <= probe_need;
        end
      end

      for (genvar p = 0; p < 2; p++) begin : g_parity
        assign reference[e][l][p] = {valid[p], set[p], way[p]};
      end
      assign reference_left_odd[e][l] = left_odd;
      assign reference_required[e][l] = required;
    end
  end

  // --------------------------------------------------------------------------
  // Fill requests: queue, tile address pipeline, request ports
  // --------------------------------------------------------------------------

  logic [FILL_DEPTH-1:0][20:0] fill_queue;
  logic [1:0]                  fill_write;
  logic [1:0]                  fill_read;
  logic [2:0]                  fill_count;
  logic                        fill_pop;
  logic                        request_free;

  assign fill_room = fill_count <= 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_write <= '0;
      fill_read  <= '0;
      fill_count <= '0;
    end else begin
      if (allocate[0]) begin
        fill_queue[fill_write] <= {probe_key[0], probe_set[0], 1'b0, probe_way[0]};
      end
      if (allocate[1]) begin
        fill_queue[fill_write + 2'(allocate[0])] <= {probe_key[1], probe_set[1], 1'b1, probe_way[1]};
      end
      fill_write <= fill_write + 2'(allocate[0]) + 2'(allocate[1]);
      fill_read  <= fill_read + 2'(fill_pop);
      fill_count <= fill_count + 3'(allocate[0]) + 3'(allocate[1]) - 3'(fill_pop);
    end
  end

  // The address stages shift together, and all of them wait while a request
  // port still holds the last request.
  logic [3:0]  address_valid;
  logic        address_clk;
  logic [20:0] record;
  logic [13:0] product_low;
  logic [12:0] product_high;
  logic [7:0]  product_column;
  logic [1:0]  product_view;
  logic [6:0]  product_line;
  logic [17:0] tile_index;
  logic [24:0] luma_base_view;
  logic [25:0] chroma_base_view;
  logic [6:0]  index_line;
  logic [12:0] luma_low;
  logic [12:0] chroma_low;
  logic [12:0] luma_base_high;
  logic [13:0] chroma_base_high;
  logic [5:0]  index_high;
  logic [6:0]  low_line;

  assign request_free = (!luma_fill_valid || luma_fill_ready) && (!chroma_fill_valid || chroma_fill_ready);
  assign fill_pop     = fill_count != 3'd0 && request_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= '0;
    end else if (request_free) begin
      address_valid <= {address_valid[2:0], fill_pop};
    end
  end

  bvsp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request_free && (fill_pop || |address_valid[2:0])),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  // record: {view, tile_y[8:2], tile_x[7:3], tile_y[1:0], tile_x[2:0], way}
  always_ff @(posedge address_clk) begin
    record <= fill_queue[fill_read];

    product_low    <= 14'({record[18:12], record[6:5]}) * 14'(cfg_tiles_per_row[4:0]);
    product_high   <= 13'({record[18:12], record[6:5]}) * 13'(cfg_tiles_per_row[8:5]);
    product_column <= {record[11:7], record[4:2]};
    product_view   <= record[20:19];
    product_line   <= record[6:0];

    tile_index       <= 18'(product_low) + {product_high, 5'd0} + 18'(product_column);
    luma_base_view   <= cfg_luma_base[32 * product_view + 7 +: 25];
    chroma_base_view <= cfg_chroma_base[32 * product_view + 6 +: 26];
    index_line       <= product_line;

    // base plus index, low half first
    luma_low         <= 13'(luma_base_view[11:0]) + 13'(tile_index[11:0]);
    chroma_low       <= 13'(chroma_base_view[11:0]) + 13'(tile_index[11:0]);
    luma_base_high   <= luma_base_view[24:12];
    chroma_base_high <= chroma_base_view[25:12];
    index_high       <= tile_index[17:12];
    low_line         <= index_line;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      luma_fill_valid   <= 1'b0;
      chroma_fill_valid <= 1'b0;
    end else if (request_free) begin
      luma_fill_valid   <= address_valid[3];
      chroma_fill_valid <= address_valid[3];
    end else begin
      luma_fill_valid   <= luma_fill_valid && !luma_fill_ready;
      chroma_fill_valid <= chroma_fill_valid && !chroma_fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free && address_valid[3]) begin
      luma_fill_addr   <= {luma_base_high + 13'(index_high) + 13'(luma_low[12]), luma_low[11:0], 7'd0};
      chroma_fill_addr <= {chroma_base_high + 14'(index_high) + 14'(chroma_low[12]), chroma_low[11:0], 6'd0};
      luma_fill_tag    <= low_line;
      chroma_fill_tag  <= low_line;
    end
  end

  // --------------------------------------------------------------------------
  // Read preparation, stage 1: fetch the request
  // --------------------------------------------------------------------------

  logic                  fetch_valid;
  logic                  fetch_load;
  logic [3:0]            fetch_entry;
  logic [1:0][15:0]      fetch_xref;
  logic [1:0][1:0]       fetch_frac;
  reference_t [1:0][1:0] fetch_reference;
  logic [1:0]            fetch_left_odd;
  logic [1:0][6:0]       fetch_required;
  logic [1:0]            fetch_use;
  logic                  fetch_split;
  logic                  fetch_index;
  logic                  fetch_last;
  logic                  fetch_clk;

  logic               stage_valid;
  logic               stage_load;
  logic               prepared_valid;
  logic               prepared_load;
  logic               prepared_present;
  logic               start;

  logic [1:0][11:0]   stage_start;
  logic [1:0][3:0]    stage_beyond;
  logic [1:0]         stage_under;
  logic [1:0]         stage_under_far;
  logic [1:0]         stage_over;
  logic [1:0]         stage_over_far;
  logic [1:0][10:0]   stage_chroma_start;
  logic [1:0]         stage_chroma_under;
  logic [1:0]         stage_chroma_under_far;
  logic [1:0]         stage_chroma_over;
  logic [1:0]         stage_chroma_over_far;
  logic [1:0][1:0]    stage_frac;
  logic [1:0]         stage_odd;
  reference_t [1:0][1:0] stage_reference;
  logic [1:0]         stage_left_odd;
  logic [6:0]         stage_required;
  logic [1:0]         stage_use;
  logic               stage_split;
  logic               stage_index;
  logic               stage_last;

  assign fetch_entry   = prepare_pointer[3:0];
  assign prepared_load = stage_valid && (!prepared_valid || start);
  assign stage_load    = fetch_valid && (!stage_valid || prepared_load);
  assign fetch_load    = (!fetch_valid || stage_load) && prepare_pointer != probed_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare_pointer <= '0;
      fetch_valid     <= 1'b0;
      stage_valid     <= 1'b0;
    end else begin
      if (fetch_load) begin
        prepare_pointer <= prepare_pointer + 5'd1;
      end
      if (fetch_load) begin
        fetch_valid <= 1'b1;
      end else if (stage_load) begin
        fetch_valid <= 1'b0;
      end
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (prepared_load) begin
        stage_valid <= 1'b0;
      end
    end
  end

  bvsp_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_xref      <= queue[fetch_entry].xref;
    fetch_frac      <= queue[fetch_entry].frac;
    fetch_reference <= reference[fetch_entry];
    fetch_left_odd  <= reference_left_odd[fetch_entry];
    fetch_required  <= reference_required[fetch_entry];
    fetch_use       <= queue[fetch_entry].use_list;
    fetch_split     <= queue[fetch_entry].split;
    fetch_index     <= queue[fetch_entry].index;
    fetch_last      <= queue[fetch_entry].last;
  end

  // --------------------------------------------------------------------------
  // Read preparation, stage 2: window edges of both lists
  // --------------------------------------------------------------------------

  logic stage_clk;

  bvsp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  // The window starts at xRef - 3 for luma and xRef / 2 - 1 for chroma.
  // Beyond the right edge the offsets follow from xRef - (W + 3).
  always_ff @(posedge stage_clk) begin
    for (int l = 0; l < 2; l++) begin
      logic signed [16:0] start_full;
      logic signed [16:0] beyond;
      logic signed [15:0] chroma_full;

      start_full  = 17'($signed(fetch_xref[l])) - 17'sd3;
      beyond      = 17'($signed(fetch_xref[l])) - right_edge;
      chroma_full = ($signed(fetch_xref[l]) >>> 1) - 16'sd1;

      stage_start[l]            <= start_full[11:0];
      stage_beyond[l]           <= beyond[3:0];
      stage_under[l]            <= start_full < 17'sd0;
      stage_under_far[l]        <= start_full < -17'sd16;
      stage_over[l]             <= beyond >= 17'sd0;
      stage_over_far[l]         <= beyond >= 17'sd16;
      stage_chroma_start[l]     <= chroma_full[10:0];
      stage_chroma_under[l]     <= chroma_full < 16'sd0;
      stage_chroma_under_far[l] <= chroma_full < -16'sd8;
      stage_chroma_over[l]      <= beyond >= -17'sd1;
      stage_chroma_over_far[l]  <= beyond >= 17'sd15;
      stage_frac[l]             <= fetch_frac[l];
      stage_odd[l]              <= fetch_xref[l][0];
      stage_reference[l]        <= fetch_reference[l];
      stage_left_odd[l]         <= fetch_left_odd[l];
    end
    stage_required <= fetch_required[fetch_use[1]];
    stage_use      <= fetch_use;
    stage_split    <= fetch_split;
    stage_index    <= fetch_index;
    stage_last     <= fetch_last;
  end

  // --------------------------------------------------------------------------
  // Read preparation, stage 3: word columns, offsets and limits
  // --------------------------------------------------------------------------

  subblock_t prepared_next;
  subblock_t prepared;
  logic [6:0] prepared_required;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [8:0] word;
      logic [8:0] chroma_word;
      logic [9:0] words_left;
      logic [9:0] chroma_words_left;
      logic [2:0] beyond_half;

      if (stage_under[l]) begin
        word = '0;
      end else if (stage_over[l]) begin
        word = 9'(width_words - 10'd1);
      end else begin
        word = stage_start[l][11:3];
      end
      if (stage_chroma_under[l]) begin
        chroma_word = '0;
      end else if (stage_chroma_over[l]) begin
        chroma_word = 9'(width_words - 10'd1);
      end else begin
        chroma_word = stage_chroma_start[l][10:2];
      end
      words_left        = width_words - 10'(word);
      chroma_words_left = width_words - 10'(chroma_word);
      beyond_half       = 3'((5'(stage_beyond[l]) + 5'd1) >> 1);

      prepared_next.list[l].luma_base = word[1:0];
      if (stage_under[l]) begin
        prepared_next.list[l].luma_offset = stage_under_far[l] ? -6'sd16 : $signed(stage_start[l][5:0]);
      end else if (stage_over[l]) begin
        prepared_next.list[l].luma_offset = stage_over_far[l] ? 6'sd24 : $signed(6'(stage_beyond[l]) + 6'd8);
      end else begin
        prepared_next.list[l].luma_offset = $signed({3'd0, stage_start[l][2:0]});
      end
      prepared_next.list[l].luma_high = words_left >= 10'd3 ? 5'd23 : {2'(words_left - 10'd1), 3'b111};
      prepared_next.list[l].luma_frac = stage_frac[l];

      prepared_next.list[l].chroma_base = chroma_word[1:0];
      if (stage_chroma_under[l]) begin
        prepared_next.list[l].chroma_offset = stage_chroma_under_far[l] ? -5'sd8
                                                                         : $signed(stage_chroma_start[l][4:0]);
      end else if (stage_chroma_over[l]) begin
        prepared_next.list[l].chroma_offset = stage_chroma_over_far[l] ? 5'sd12
                                                                        : $signed(5'(beyond_half) + 5'd4);
      end else begin
        prepared_next.list[l].chroma_offset = $signed({3'd0, stage_chroma_start[l][1:0]});
      end
      prepared_next.list[l].chroma_high = chroma_words_left >= 10'd3 ? 4'd11 : {2'(chroma_words_left - 10'd1), 2'b11};
      prepared_next.list[l].chroma_frac = {stage_odd[l], stage_frac[l]};

      prepared_next.list[l].left  = stage_left_odd[l] ? stage_reference[l][1][5:0] : stage_reference[l][0][5:0];
      prepared_next.list[l].right = stage_left_odd[l] ? stage_reference[l][0][5:0] : stage_reference[l][1][5:0];
      prepared_next.list[l].left_valid  = stage_left_odd[l] ? stage_reference[l][1].valid : stage_reference[l][0].valid;
      prepared_next.list[l].right_valid = stage_left_odd[l] ? stage_reference[l][0].valid : stage_reference[l][1].valid;
    end
    prepared_next.use_list = stage_use;
    prepared_next.split    = stage_split;
    prepared_next.index    = stage_index;
    prepared_next.last     = stage_last;
  end

  logic prepared_clk;

  bvsp_clock_gate u_prepared_gate (
    .clk         (clk),
    .enable      (prepared_load),
    .test_enable (scan_enable),
    .gated_clk   (prepared_clk)
  );

  always_ff @(posedge prepared_clk) begin
    prepared          <= prepared_next;
    prepared_required <= stage_required;
  end

  // Both differences are at most 64 either way, so bit 6 tells their sign.
  logic luma_waiting;
  logic chroma_waiting;

  assign luma_waiting   = 1'(7'(luma_ended - prepared_required) >> 6);
  assign chroma_waiting = 1'(7'(chroma_ended - prepared_required) >> 6);

  always_ff @(posedge clk) begin
    if (reset) begin
      prepared_valid   <= 1'b0;
      prepared_present <= 1'b0;
    end else begin
      if (prepared_load) begin
        prepared_valid <= 1'b1;
      end else if (start) begin
        prepared_valid <= 1'b0;
      end
      prepared_present <= prepared_valid && !prepared_load && !start && !luma_waiting && !chroma_waiting;
    end
  end

  // --------------------------------------------------------------------------
  // Read slots
  // --------------------------------------------------------------------------

  subblock_t             current;
  logic                  current_active;
  logic                  current_list;
  logic [GROUP_BITS-1:0] current_group;
  logic [2:0]            credits;
  logic                  credit_held;

  logic                  slot_valid;
  logic                  slot_list;
  logic [GROUP_BITS-1:0] slot_group;
  logic [1:0]            slot_row_pair;
  logic                  slot_row;
  logic                  slot_last;

  logic                  next_valid;
  logic                  next_list;
  logic [GROUP_BITS-1:0] next_group;
  logic                  next_last;
  logic                  current_bi;
  logic                  current_final_list;
  logic [GROUP_BITS-1:0] current_final_group;
  logic                  prepared_first_list;
  logic [GROUP_BITS-1:0] prepared_first_group;

  // A 4x8 sub-block covers every row group of the region, an 8x4 sub-block
  // the half given by its index.
  assign credit_held          = prepared.index || credits != 3'd0;
  assign start                = !current_active && prepared_valid && prepared_present && credit_held;
  assign current_bi           = &current.use_list;
  assign current_final_list   = current.use_list[1];
  assign current_final_group  = current.split ? '1 : {current.index, {(GROUP_BITS-1){1'b1}}};
  assign prepared_first_list  = !prepared.use_list[0];
  assign prepared_first_group = prepared.split ? '0 : {prepared.index, {(GROUP_BITS-1){1'b0}}};

  always_comb begin
    next_valid = 1'b0;
    next_list  = current_list;
    next_group = current_group;
    next_last  = 1'b0;
    if (current_active) begin
      next_valid = 1'b1;
      next_last  = current_group == current_final_group && current_list == current_final_list;
    end else if (start) begin
      next_valid = 1'b1;
      next_list  = prepared_first_list;
      next_group = prepared_first_group;
    end
  end

  // The request leaves the queue when its last slot moves to the bank pins,
  // one cycle after it was issued, so its lines stay pinned through the read.
  assign retire = slot_valid && slot_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_active <= 1'b0;
      slot_valid     <= 1'b0;
      credits        <= 3'(OUTPUT_REGIONS);
      head           <= '0;
      sb_credit      <= 1'b0;
    end else begin
      if (start) begin
        current_active <= 1'b1;
      end else if (next_last) begin
        current_active <= 1'b0;
      end
      slot_valid <= next_valid;
      credits    <= credits - 3'(start && !prepared.index) + 3'(out_credit);
      if (retire) begin
        head <= head + 5'd1;
      end
      sb_credit <= retire;
    end
  end

  always_ff @(posedge clk) begin
    slot_list  <= next_list;
    slot_group <= next_group;
    slot_last  <= next_last;
    if (start) begin
      current_list <= &prepared.use_list ? 1'b1 : prepared_first_list;
      current_group <= &prepared.use_list ? prepared_first_group : prepared_first_group + 1'b1;
    end else if (current_active) begin
      if (current_bi && !current_list) begin
        current_list <= 1'b1;
      end else begin
        current_list <= !current.use_list[0];
        current_group <= current_group + 1'b1;
      end
    end
  end

  assign slot_row_pair = slot_group[GROUP_BITS-1 -: 2];
  assign slot_row      = LUMA_LANES == 8 ? slot_group[0] : 1'b0;

  logic current_clk;

  bvsp_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= prepared;
  end

  // --------------------------------------------------------------------------
  // Bank pins and read token
  // --------------------------------------------------------------------------

  // A read slot uses three luma banks of each of its rows and three of the
  // four chroma banks, so no chroma beat finds both of its banks free beside
  // it. Beats of both kinds are therefore taken only in a cycle whose next
  // cycle holds no read slot, at either lane count.
  logic            beat_open;
  list_read_t      slot_read;
  logic [3:0][5:0] luma_column;
  logic [3:0][5:0] chroma_column;

  assign luma_beat_ready   = beat_open;
  assign chroma_beat_ready = beat_open;
  assign slot_read         = current.list[slot_list];

  // Word j of the three read words sits in bank column (first + j) & 3.
  // Luma word 0 is in the left tile, word 2 in the right one, and word 1 in
  // the left one when the first word is even. The chroma words can start one
  // tile column right of the luma words.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] step;
      logic [1:0] shift;
      step = 2'(c) - slot_read.luma_base;
      if (step == 2'd0 || (step == 2'd1 && !slot_read.luma_base[0])) begin
        luma_column[c] = slot_read.left;
      end else begin
        luma_column[c] = slot_read.right;
      end
      step  = 2'(c) - slot_read.chroma_base;
      shift = 2'(slot_read.chroma_base[1] ^ slot_read.luma_base[1])
              + 2'((3'(slot_read.chroma_base[0]) + 3'(step)) >> 1);
      if (shift == 2'd0) begin
        chroma_column[c] = slot_read.left;
      end else begin
        chroma_column[c] = slot_read.right;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_open <= 1'b0;
      luma_ce   <= '0;
      luma_we   <= '0;
      chroma_ce <= '0;
      chroma_we <= '0;
      rd_valid  <= 1'b0;
    end else begin
      beat_open <= !next_valid;
      rd_valid  <= slot_valid;
      for (int b = 0; b < 8; b++) begin
        if (slot_valid) begin
          luma_ce[b] <= 2'(b) != slot_read.luma_base + 2'd3 && (LUMA_LANES == 16 || 1'(b >> 2) == slot_row);
          luma_we[b] <= 1'b0;
        end else begin
          luma_ce[b] <= luma_accept && luma_beat_index[0] == 1'(b >> 2) && luma_beat_tag[2] == 1'(b >> 1);
          luma_we[b] <= luma_accept && luma_beat_index[0] == 1'(b >> 2) && luma_beat_tag[2] == 1'(b >> 1);
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (slot_valid) begin
          chroma_ce[b] <= 2'(b) != slot_read.chroma_base + 2'd3;
          chroma_we[b] <= 1'b0;
        end else begin
          chroma_ce[b] <= chroma_accept && chroma_beat_tag[2] == 1'(b >> 1);
          chroma_we[b] <= chroma_accept && chroma_beat_tag[2] == 1'(b >> 1);
        end
      end
    end
  end

  // Addresses and token fields load every cycle, because they are read only
  // with their enables and rd_valid.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (slot_valid) begin
        luma_addr[8 * b +: 8] <= {luma_column[b % 4], slot_row_pair};
      end else begin
        luma_addr[8 * b +: 8] <= {luma_beat_tag[6:3], luma_beat_tag[1:0], luma_beat_index[2:1]};
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (slot_valid) begin
        chroma_addr[8 * b +: 8] <= {chroma_column[b], slot_row_pair};
      end else begin
        chroma_addr[8 * b +: 8] <= {chroma_beat_tag[6:3], chroma_beat_tag[1:0], chroma_beat_index[1:0]};
      end
    end
  end

  // write data, one register for each row of macros
  for (genvar g = 0; g < 2; g++) begin : g_write_data
    logic         luma_clk;
    logic         chroma_clk;
    logic [127:0] luma_beat;
    logic [127:0] chroma_beat;

    bvsp_clock_gate u_luma_gate (
      .clk         (clk),
      .enable      (luma_accept && luma_beat_index[0] == 1'(g)),
      .test_enable (scan_enable),
      .gated_clk   (luma_clk)
    );

    bvsp_clock_gate u_chroma_gate (
      .clk         (clk),
      .enable      (chroma_accept && chroma_beat_tag[2] == 1'(g)),
      .test_enable (scan_enable),
      .gated_clk   (chroma_clk)
    );

    always_ff @(posedge luma_clk) begin
      luma_beat <= luma_beat_data;
    end

    always_ff @(posedge chroma_clk) begin
      chroma_beat <= chroma_beat_data;
    end

    assign luma_wdata[256 * g +: 256]   = {luma_beat, luma_beat};
    assign chroma_wdata[128 * g +: 128] = chroma_beat;
  end

  // token
  always_ff @(posedge clk) begin
    rd_list          <= slot_list;
    rd_bi            <= current_bi;
    rd_luma_base     <= slot_read.luma_base;
    rd_luma_offset   <= slot_read.luma_offset;
    rd_luma_high     <= slot_read.luma_high;
    rd_luma_frac     <= slot_read.luma_frac;
    rd_chroma_base   <= slot_read.chroma_base;
    rd_chroma_offset <= slot_read.chroma_offset;
    rd_chroma_high   <= slot_read.chroma_high;
    rd_chroma_frac   <= slot_read.chroma_frac;
    rd_row_pair      <= slot_row_pair;
    rd_row           <= slot_row;
    rd_split         <= current.split;
    rd_half          <= current.split && current.index;
    rd_last          <= slot_last && current.index;
    rd_command_last  <= current.last;
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  // A region holds its credit until its last beat has left the output, so the
  // credits also cover the regions still in the aligner, filters and output.
  assign idle = head == tail && fill_issued == luma_ended && fill_issued == chroma_ended
                && credits == 3'(OUTPUT_REGIONS) && !(|luma_we) && !(|chroma_we);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Lines with a fill in flight, kept for the checks below only
  logic [LINES-1:0] luma_filling;
  logic [LINES-1:0] chroma_filling;

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (reset || (luma_accept && luma_beat_last && luma_beat_tag == 7'(line))) begin
        luma_filling[line] <= 1'b0;
      end else if (allocate_line[line]) begin
        luma_filling[line] <= 1'b1;
      end
      if (reset || (chroma_accept && chroma_beat_last && chroma_beat_tag == 7'(line))) begin
        chroma_filling[line] <= 1'b0;
      end else if (allocate_line[line]) begin
        chroma_filling[line] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int s = 0; s < SETS; s++) begin
        for (int a = 0; a < 3; a++) begin
          for (int b = a + 1; b < 4; b++) begin
            assert (!(tag_valid[4 * s + a] && tag_valid[4 * s + b] && tag_key[4 * s + a] == tag_key[4 * s + b]))
              else $error("tile in two ways of set %0d", s);
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        assert (!allocate[p] || !way_pinned[p][probe_way[p]])
          else $error("pinned line evicted");
        assert (!allocate[p] || !(|way_hit[p]))
          else $error("tile allocated twice");
      end
      for (int line = 0; line < LINES; line++) begin
        assert (!(allocate_line[line] && (luma_filling[line] || chroma_filling[line])))
          else $error("line %0d evicted with its fill in flight", line);
      end
      assert (!(slot_valid && (luma_accept || chroma_accept)))
        else $error("fill beat taken beside a read slot");
      assert (!(slot_valid && slot_read.left_valid
                && allocate_line[{slot_read.left[5:2], slot_read.luma_base[1], slot_read.left[1:0]}]))
        else $error("line allocated before its last read");
      assert (!(slot_valid && slot_read.right_valid
                && allocate_line[{slot_read.right[5:2], !slot_read.luma_base[1], slot_read.right[1:0]}]))
        else $error("line allocated before its last read");
      assert (!(sb_valid && tail - head == 5'd16))
        else $error("request queue overflow");
      assert (!sb_valid || sb_use_l0 || sb_use_l1)
        else $error("request with no list");
    end
  end

  logic       partner_due;
  logic [2:0] partner_group;

  always_ff @(posedge clk) begin
    partner_due   <= !reset && rd_valid && rd_bi && !rd_list;
    partner_group <= {rd_row_pair, rd_row};
    if (!reset && partner_due) begin
      assert (rd_valid && rd_list && {rd_row_pair, rd_row} == partner_group)
        else $error("list 0 slot without its list 1 partner");
    end
  end

endmodule
