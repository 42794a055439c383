// ============================================================================
// bvsp_axi_read.sv : AXI4 read master for depth and texture fills
// ============================================================================

module bvsp_axi_read (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         depth_fill_valid,
  output logic         depth_fill_ready,
  input  logic [31:0]  depth_fill_addr,
  input  logic [6:0]   depth_fill_tag,
  output logic         depth_beat_valid,
  input  logic         depth_beat_ready,
  output logic [127:0] depth_beat_data,
  output logic [6:0]   depth_beat_tag,
  output logic [2:0]   depth_beat_index,
  output logic         depth_beat_last,
  output logic         depth_beat_error,

  input  logic         luma_fill_valid,
  output logic         luma_fill_ready,
  input  logic [31:0]  luma_fill_addr,
  input  logic [6:0]   luma_fill_tag,
  output logic         luma_beat_valid,
  input  logic         luma_beat_ready,
  output logic [127:0] luma_beat_data,
  output logic [6:0]   luma_beat_tag,
  output logic [2:0]   luma_beat_index,
  output logic         luma_beat_last,
  output logic         luma_beat_error,

  input  logic         chroma_fill_valid,
  output logic         chroma_fill_ready,
  input  logic [31:0]  chroma_fill_addr,
  input  logic [6:0]   chroma_fill_tag,
  output logic         chroma_beat_valid,
  input  logic         chroma_beat_ready,
  output logic [127:0] chroma_beat_data,
  output logic [6:0]   chroma_beat_tag,
  output logic [2:0]   chroma_beat_index,
  output logic         chroma_beat_last,
  output logic         chroma_beat_error,

  output logic [1:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [1:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         axi_error_event,
  output logic         idle
);

  // ==========================================================================
  // Requesters
  // ==========================================================================

  // Index 0 depth, 1 luma, 2 chroma, equal to the ARID of their fills
  localparam int          PORTS        = 3;
  localparam logic [14:0] OUTSTANDING  = {5'd16, 5'd16, 5'd8};
  localparam logic [23:0] BURST_LENGTH = {8'd3, 8'd7, 8'd7};

  logic [PORTS-1:0] fill_valid;
  logic [PORTS-1:0] fill_ready;
  logic [31:0]      fill_addr [PORTS];
  logic [6:0]       fill_tag  [PORTS];
  logic [PORTS-1:0] beat_valid;
  logic [PORTS-1:0] beat_ready;
  logic [6:0]       beat_tag   [PORTS];
  logic [2:0]       beat_index [PORTS];

  assign fill_valid = {chroma_fill_valid, luma_fill_valid, depth_fill_valid};
  assign beat_ready = {chroma_beat_ready, luma_beat_ready, depth_beat_ready};
  assign fill_addr[0] = depth_fill_addr;
  assign fill_addr[1] = luma_fill_addr;
  assign fill_addr[2] = chroma_fill_addr;
  assign fill_tag[0]  = depth_fill_tag;
  assign fill_tag[1]  = luma_fill_tag;
  assign fill_tag[2]  = chroma_fill_tag;

  assign depth_fill_ready  = fill_ready[0];
  assign luma_fill_ready   = fill_ready[1];
  assign chroma_fill_ready = fill_ready[2];

  // ==========================================================================
  // Outstanding bursts
  // ==========================================================================

  logic [4:0]       outstanding [PORTS];
  logic [PORTS-1:0] tags_full;
  logic [3:0]       tags_present;
  logic [PORTS-1:0] tag_push;
  logic [PORTS-1:0] tag_pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_tags
    localparam int DEPTH   = int'(OUTSTANDING[5*p +: 5]);
    localparam int POINTER = $clog2(DEPTH);

    logic [POINTER-1:0] tag_write;
    logic [POINTER-1:0] tag_read;
    logic [6:0]         tag_store [DEPTH];

    assign tags_full[p]    = (outstanding[p] == 5'(DEPTH));
    assign tags_present[p] = (outstanding[p] != 5'd0);
    assign beat_tag[p]     = tag_store[tag_read];

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[p] <= '0;
        tag_write      <= '0;
        tag_read       <= '0;
      end else begin
        outstanding[p] <= outstanding[p] + 5'(tag_push[p]) - 5'(tag_pop[p]);
        if (tag_push[p]) begin
          tag_write <= tag_write + 1'b1;
        end
        if (tag_pop[p]) begin
          tag_read <= tag_read + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (tag_push[p]) begin
        tag_store[tag_write] <= fill_tag[p];
      end
    end
  end

  // Nothing is ever outstanding on ID 3
  assign tags_present[3] = 1'b0;

  // ==========================================================================
  // Address channel
  // ==========================================================================

  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] grant;
  logic [1:0]       last_grant;
  logic             ar_load;
  logic [1:0]       grant_index;

  assign eligible = fill_valid & ~tags_full;

  // Round robin, starting after the last port served
  always_comb begin
    grant       = '0;
    grant_index = '0;
    for (int k = PORTS; k >= 1; k--) begin
      if (eligible[(int'(last_grant) + k) % PORTS]) begin
        grant       = '0;
        grant[(int'(last_grant) + k) % PORTS] = 1'b1;
        grant_index = 2'((int'(last_grant) + k) % PORTS);
      end
    end
  end

  // A request is taken only into an empty address register, so that ARREADY
  // from the port reaches nothing but the valid flop.
  assign ar_load    = !m_axi_arvalid && (eligible != '0);
  assign fill_ready = ar_load ? grant : '0;
  assign tag_push   = fill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_arvalid <= 1'b0;
      m_axi_arid    <= '0;
      m_axi_araddr  <= '0;
      m_axi_arlen   <= '0;
      last_grant    <= 2'd2;
    end else begin
      if (ar_load) begin
        m_axi_arvalid <= 1'b1;
        m_axi_arid    <= grant_index;
        m_axi_araddr  <= fill_addr[grant_index];
        m_axi_arlen   <= BURST_LENGTH[8*grant_index +: 8];
        last_grant    <= grant_index;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
    end
  end

  assign m_axi_arsize  = 3'b100;
  assign m_axi_arburst = 2'b01;

  // ==========================================================================
  // Read data buffer
  // ==========================================================================

  // Two entries behind a registered RREADY give one beat per cycle
  logic         r_push;
  logic         r_pop;
  logic [1:0]   r_count;
  logic [1:0]   r_count_next;
  logic         r_write;
  logic         r_read;
  logic [1:0]   entry_clk;
  logic [1:0][131:0] entry;
  logic [131:0] head_entry;
  logic [127:0] head_data;
  logic         head_valid;
  logic [1:0]   head_id;
  logic         head_error;
  logic         head_last;
  logic         head_routed;
  logic         head_discard;

  assign r_push       = m_axi_rvalid && m_axi_rready;
  assign r_count_next = r_count + 2'(r_push) - 2'(r_pop);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    bvsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_push && (r_write == 1'(e))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [131:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= {m_axi_rid, (m_axi_rresp != 2'b00), m_axi_rlast, m_axi_rdata};
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_count      <= '0;
      r_write      <= 1'b0;
      r_read       <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      r_count      <= r_count_next;
      m_axi_rready <= (r_count_next <= 2'd1);
      if (r_push) begin
        r_write <= ~r_write;
      end
      if (r_pop) begin
        r_read <= ~r_read;
      end
    end
  end

  // ==========================================================================
  // Beat routing
  // ==========================================================================

  assign head_valid = (r_count != 2'd0);
  assign head_entry = r_read ? entry[1] : entry[0];
  assign head_id    = head_entry[131:130];
  assign head_error = head_entry[129];
  assign head_last  = head_entry[128];
  assign head_data  = head_entry[127:0];

  // A beat with ID 3, or for an ID with nothing outstanding, has no owner;
  // it is dropped and counted as an error so that the channel cannot stall.
  assign head_routed  = head_valid && tags_present[head_id];
  assign head_discard = head_valid && !head_routed;

  for (genvar p = 0; p < PORTS; p++) begin : g_route
    assign beat_valid[p] = head_routed && (head_id == 2'(p));
    assign tag_pop[p]    = beat_valid[p] && beat_ready[p] && head_last;

    always_ff @(posedge clk) begin
      if (reset) begin
        beat_index[p] <= '0;
      end else if (beat_valid[p] && beat_ready[p]) begin
        beat_index[p] <= head_last ? 3'd0 : beat_index[p] + 3'd1;
      end
    end
  end

  assign r_pop = head_discard || ((beat_valid & beat_ready) != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_error_event <= 1'b0;
    end else begin
      axi_error_event <= r_pop && (head_error || head_discard);
    end
  end

  assign depth_beat_valid  = beat_valid[0];
  assign depth_beat_data   = head_data;
  assign depth_beat_tag    = beat_tag[0];
  assign depth_beat_index  = beat_index[0];
  assign depth_beat_last   = head_last;
  assign depth_beat_error  = head_error;

  assign luma_beat_valid   = beat_valid[1];
  assign luma_beat_data    = head_data;
  assign luma_beat_tag     = beat_tag[1];
  assign luma_beat_index   = beat_index[1];
  assign luma_beat_last    = head_last;
  assign luma_beat_error   = head_error;

  assign chroma_beat_valid = beat_valid[2];
  assign chroma_beat_data  = head_data;
  assign chroma_beat_tag   = beat_tag[2];
  assign chroma_beat_index = beat_index[2];
  assign chroma_beat_last  = head_last;
  assign chroma_beat_error = head_error;

  assign idle = !m_axi_arvalid && (r_count == 2'd0) && (tags_present == 4'd0);

endmodule
