// ============================================================================
// bvsp.sv : backward view-synthesis prediction unit
// ============================================================================

// Luma lanes of the top when no parameter is given, 8 or 16
`ifndef BVSP_LUMA_LANES
`define BVSP_LUMA_LANES 8
`endif

module bvsp #(
  parameter int LUMA_LANES = `BVSP_LUMA_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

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

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [191:0] pred_data,
  output logic         pred_last,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  input  logic         test_mode,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int MACROS        = 17;
  localparam int CHROMA_LANES  = LUMA_LANES / 2;
  localparam int ROWS          = LUMA_LANES / 8;
  localparam int LUMA_WINDOW   = 15;
  localparam int CHROMA_WINDOW = 7;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Reset
  logic              reset_n;
  logic              reset;

  // Ports before the reset gating
  logic              cmd_ready_unit;
  logic              pred_valid_unit;
  logic              m_axi_arvalid_unit;
  logic              m_axi_rready_unit;
  logic              reg_ack_unit;
  logic              mbist_done_unit;
  logic              mbist_fail_unit;

  // Ports after the synchronized reset, before rst_n
  logic              cmd_ready_held;
  logic              pred_valid_held;
  logic              m_axi_arvalid_held;
  logic              m_axi_rready_held;
  logic              reg_ack_held;
  logic              mbist_done_held;
  logic              mbist_fail_held;

  // Configuration and control
  logic [12:0]       cfg_width;
  logic [12:0]       cfg_height;
  logic [8:0]        cfg_tiles_per_row;
  logic [4*32-1:0]   cfg_luma_base;
  logic [4*32-1:0]   cfg_chroma_base;
  logic [4*32-1:0]   cfg_depth_base;
  logic              hold_commands;
  logic              unit_idle;
  logic              invalidate;
  logic              table_write;
  logic [7:0]        table_write_address;
  logic [63:0]       table_write_data;
  logic              table_loaded;
  logic              axi_error_event;
  logic              empty_command_event;
  logic              table_unloaded_event;

  // Idle flags
  logic              intake_idle;
  logic              depth_idle;
  logic              texture_idle;
  logic              datapath_idle;
  logic              axi_idle;

  // Memory test
  logic              mbist_busy;
  logic              mbist_invalidate;
  logic              mbist_table_unload;
  logic              mbist_start_register;
  logic [MACROS-1:0] mbist_fail_map;
  logic              mbist_first_fail_valid;
  logic [4:0]        mbist_first_fail_macro;
  logic [7:0]        mbist_first_fail_address;
  logic              bist_active;
  logic              bist_clear;
  logic              bist_ce;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic              bist_value;
  logic              bist_checker;
  logic [MACROS-1:0] collar_fail_flag;
  logic [MACROS-1:0] collar_fail_pulse;

  // Bank ports
  logic [3:0]        depth_ce;
  logic [3:0]        depth_we;
  logic [4*8-1:0]    depth_addr;
  logic [4*64-1:0]   depth_wdata;
  logic [4*64-1:0]   depth_rdata;
  logic              table_ce;
  logic              table_we;
  logic [7:0]        table_addr;
  logic [63:0]       table_wdata;
  logic [63:0]       table_rdata;
  logic [7:0]        luma_ce;
  logic [7:0]        luma_we;
  logic [8*8-1:0]    luma_addr;
  logic [8*64-1:0]   luma_wdata;
  logic [8*64-1:0]   luma_rdata;
  logic [3:0]        chroma_ce;
  logic [3:0]        chroma_we;
  logic [4*8-1:0]    chroma_addr;
  logic [4*64-1:0]   chroma_wdata;
  logic [4*64-1:0]   chroma_rdata;

  // Fill ports
  logic              depth_fill_valid;
  logic              depth_fill_ready;
  logic [31:0]       depth_fill_addr;
  logic [6:0]        depth_fill_tag;
  logic              depth_beat_valid;
  logic              depth_beat_ready;
  logic [127:0]      depth_beat_data;
  logic [6:0]        depth_beat_tag;
  logic [2:0]        depth_beat_index;
  logic              depth_beat_last;
  logic              depth_beat_error;
  logic              luma_fill_valid;
  logic              luma_fill_ready;
  logic [31:0]       luma_fill_addr;
  logic [6:0]        luma_fill_tag;
  logic              luma_beat_valid;
  logic              luma_beat_ready;
  logic [127:0]      luma_beat_data;
  logic [6:0]        luma_beat_tag;
  logic [2:0]        luma_beat_index;
  logic              luma_beat_last;
  logic              luma_beat_error;
  logic              chroma_fill_valid;
  logic              chroma_fill_ready;
  logic [31:0]       chroma_fill_addr;
  logic [6:0]        chroma_fill_tag;
  logic              chroma_beat_valid;
  logic              chroma_beat_ready;
  logic [127:0]      chroma_beat_data;
  logic [6:0]        chroma_beat_tag;
  logic [2:0]        chroma_beat_index;
  logic              chroma_beat_last;
  logic              chroma_beat_error;

  // Sub-block requests
  logic              sb_valid;
  logic              sb_use_l0;
  logic              sb_use_l1;
  logic [1:0]        sb_view_l0;
  logic [1:0]        sb_view_l1;
  logic [15:0]       sb_xref_l0;
  logic [15:0]       sb_xref_l1;
  logic [1:0]        sb_frac_l0;
  logic [1:0]        sb_frac_l1;
  logic [11:0]       sb_y;
  logic              sb_split;
  logic              sb_index;
  logic              sb_last;
  logic              sb_credit;

  // Read tokens and output credits
  logic              rd_valid;
  logic              rd_list;
  logic              rd_bi;
  logic [1:0]        rd_luma_base;
  logic [5:0]        rd_luma_offset;
  logic [4:0]        rd_luma_high;
  logic [1:0]        rd_luma_frac;
  logic [1:0]        rd_chroma_base;
  logic [4:0]        rd_chroma_offset;
  logic [3:0]        rd_chroma_high;
  logic [2:0]        rd_chroma_frac;
  logic [1:0]        rd_row_pair;
  logic              rd_row;
  logic              rd_split;
  logic              rd_half;
  logic              rd_last;
  logic              rd_command_last;
  logic              out_credit;

  // Front end
  logic              probe_valid;
  logic [1:0]        probe_view;
  logic [8:0]        probe_tile_y0;
  logic [8:0]        probe_tile_y1;
  logic [7:0]        probe_tile_x0;
  logic [7:0]        probe_tile_x1;
  logic              probe_present;
  logic              probe_advance;
  logic              head_valid;
  logic [2:0]        head_tile_y0;
  logic [2:0]        head_tile_y1;
  logic [2:0]        head_tile_x0;
  logic [2:0]        head_tile_x1;
  logic              read_free;
  logic              issue_valid;
  logic              issue_third;
  logic [29:0]       issue_slot_row;
  logic [5:0]        issue_slot_used;
  logic [5:0]        issue_word;
  logic [1:0]        issue_word_used;
  logic [15:0]       issue_column;
  logic [3:0]        issue_parity;
  logic [8:0]        issue_x;
  logic [8:0]        issue_y;
  logic [1:0]        issue_view_l0;
  logic [1:0]        issue_view_l1;
  logic              issue_use_l0;
  logic              issue_use_l1;
  logic              issue_last;
  logic              table_read;
  logic [7:0]        table_read_address;
  logic              region_valid;
  logic              region_split;
  logic [8:0]        region_x;
  logic [8:0]        region_y;
  logic [1:0]        region_view_l0;
  logic [1:0]        region_view_l1;
  logic              region_use_l0;
  logic              region_use_l1;
  logic              region_last;
  logic [3:0]        region_stamp;
  logic [3:0]        chain_cycle;

  // Aligned windows and predictions
  logic                            align_valid;
  logic                            align_list;
  logic                            align_bi;
  logic [1:0]                      align_luma_frac;
  logic [2:0]                      align_chroma_frac;
  logic [1:0]                      align_row_pair;
  logic                            align_row;
  logic                            align_split;
  logic                            align_half;
  logic                            align_last;
  logic                            align_command_last;
  logic [LUMA_LANES-1:0]           align_luma_enable;
  logic [CHROMA_LANES-1:0]         align_chroma_enable;
  logic [ROWS*LUMA_WINDOW*8-1:0]   align_luma;
  logic [ROWS*CHROMA_WINDOW*8-1:0] align_chroma;
  logic [16*LUMA_LANES-1:0]        luma_prediction;
  logic [16*CHROMA_LANES-1:0]      chroma_prediction;
  logic                            output_beat_valid;
  logic [191:0]                    output_beat_data;
  logic [1:0]                      output_beat_row_pair;
  logic                            output_beat_row;
  logic                            output_beat_split;
  logic                            output_beat_half;
  logic                            output_beat_last;
  logic                            output_beat_command_last;

  // ==========================================================================
  // Reset and port gating
  // ==========================================================================

  bvsp_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n),
    .reset     (reset)
  );

  // These outputs fall with rst_n even while the clock is stopped. rst_n
  // enters a kit AND cell directly, since the clear-to-output arc of the
  // synchronizer is not timed and synthesis must not fold the pin into the
  // reset logic.
  assign cmd_ready_held     = cmd_ready_unit     & reset_n;
  assign pred_valid_held    = pred_valid_unit    & reset_n;
  assign m_axi_arvalid_held = m_axi_arvalid_unit & reset_n;
  assign m_axi_rready_held  = m_axi_rready_unit  & reset_n;
  assign reg_ack_held       = reg_ack_unit       & reset_n;
  assign mbist_done_held    = mbist_done_unit    & reset_n;
  assign mbist_fail_held    = mbist_fail_unit    & reset_n;

  AND2x2_ASAP7_75t_R u_cmd_ready_gate (
    .A (rst_n),
    .B (cmd_ready_held),
    .Y (cmd_ready)
  );

  AND2x2_ASAP7_75t_R u_pred_valid_gate (
    .A (rst_n),
    .B (pred_valid_held),
    .Y (pred_valid)
  );

  AND2x2_ASAP7_75t_R u_m_axi_arvalid_gate (
    .A (rst_n),
    .B (m_axi_arvalid_held),
    .Y (m_axi_arvalid)
  );

  AND2x2_ASAP7_75t_R u_m_axi_rready_gate (
    .A (rst_n),
    .B (m_axi_rready_held),
    .Y (m_axi_rready)
  );

  AND2x2_ASAP7_75t_R u_reg_ack_gate (
    .A (rst_n),
    .B (reg_ack_held),
    .Y (reg_ack)
  );

  AND2x2_ASAP7_75t_R u_mbist_done_gate (
    .A (rst_n),
    .B (mbist_done_held),
    .Y (mbist_done)
  );

  AND2x2_ASAP7_75t_R u_mbist_fail_gate (
    .A (rst_n),
    .B (mbist_fail_held),
    .Y (mbist_fail)
  );


  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Unit idle
  assign unit_idle = intake_idle & depth_idle & texture_idle & datapath_idle & axi_idle;

  // ==========================================================================
  // Registers
  // ==========================================================================

  bvsp_registers #(
    .MACROS (MACROS)
  ) u_registers (
    .clk                      (clk),
    .reset                    (reset),
    .scan_enable              (scan_enable),
    .reg_req                  (reg_req),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata),
    .reg_ack                  (reg_ack_unit),
    .reg_rdata                (reg_rdata),
    .cfg_width                (cfg_width),
    .cfg_height               (cfg_height),
    .cfg_tiles_per_row        (cfg_tiles_per_row),
    .cfg_luma_base            (cfg_luma_base),
    .cfg_chroma_base          (cfg_chroma_base),
    .cfg_depth_base           (cfg_depth_base),
    .unit_idle                (unit_idle),
    .hold_commands            (hold_commands),
    .invalidate               (invalidate),
    .table_write              (table_write),
    .table_write_address      (table_write_address),
    .table_write_data         (table_write_data),
    .table_loaded             (table_loaded),
    .axi_error_event          (axi_error_event),
    .empty_command_event      (empty_command_event),
    .table_unloaded_event     (table_unloaded_event),
    .mbist_start              (mbist_start_register),
    .mbist_busy               (mbist_busy),
    .mbist_invalidate         (mbist_invalidate),
    .mbist_table_unload       (mbist_table_unload),
    .mbist_done               (mbist_done_unit),
    .mbist_fail               (mbist_fail_unit),
    .mbist_fail_map           (mbist_fail_map),
    .mbist_first_fail_valid   (mbist_first_fail_valid),
    .mbist_first_fail_macro   (mbist_first_fail_macro),
    .mbist_first_fail_address (mbist_first_fail_address)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  bvsp_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk                (clk),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .start_pin          (mbist_start),
    .start_register     (mbist_start_register),
    .unit_idle          (unit_idle),
    .busy               (mbist_busy),
    .invalidate         (mbist_invalidate),
    .table_unload       (mbist_table_unload),
    .done               (mbist_done_unit),
    .fail               (mbist_fail_unit),
    .fail_map           (mbist_fail_map),
    .first_fail_valid   (mbist_first_fail_valid),
    .first_fail_macro   (mbist_first_fail_macro),
    .first_fail_address (mbist_first_fail_address),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .bist_ce            (bist_ce),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .bist_checker       (bist_checker),
    .collar_fail_flag   (collar_fail_flag),
    .collar_fail_pulse  (collar_fail_pulse)
  );

  // ==========================================================================
  // AXI read master
  // ==========================================================================

  bvsp_axi_read u_axi_read (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .depth_fill_valid  (depth_fill_valid),
    .depth_fill_ready  (depth_fill_ready),
    .depth_fill_addr   (depth_fill_addr),
    .depth_fill_tag    (depth_fill_tag),
    .depth_beat_valid  (depth_beat_valid),
    .depth_beat_ready  (depth_beat_ready),
    .depth_beat_data   (depth_beat_data),
    .depth_beat_tag    (depth_beat_tag),
    .depth_beat_index  (depth_beat_index),
    .depth_beat_last   (depth_beat_last),
    .depth_beat_error  (depth_beat_error),
    .luma_fill_valid   (luma_fill_valid),
    .luma_fill_ready   (luma_fill_ready),
    .luma_fill_addr    (luma_fill_addr),
    .luma_fill_tag     (luma_fill_tag),
    .luma_beat_valid   (luma_beat_valid),
    .luma_beat_ready   (luma_beat_ready),
    .luma_beat_data    (luma_beat_data),
    .luma_beat_tag     (luma_beat_tag),
    .luma_beat_index   (luma_beat_index),
    .luma_beat_last    (luma_beat_last),
    .luma_beat_error   (luma_beat_error),
    .chroma_fill_valid (chroma_fill_valid),
    .chroma_fill_ready (chroma_fill_ready),
    .chroma_fill_addr  (chroma_fill_addr),
    .chroma_fill_tag   (chroma_fill_tag),
    .chroma_beat_valid (chroma_beat_valid),
    .chroma_beat_ready (chroma_beat_ready),
    .chroma_beat_data  (chroma_beat_data),
    .chroma_beat_tag   (chroma_beat_tag),
    .chroma_beat_index (chroma_beat_index),
    .chroma_beat_last  (chroma_beat_last),
    .chroma_beat_error (chroma_beat_error),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid_unit),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready_unit),
    .axi_error_event   (axi_error_event),
    .idle              (axi_idle)
  );

  // ==========================================================================
  // Command intake and depth path
  // ==========================================================================

  bvsp_intake u_intake (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready_unit),
    .cmd_data             (cmd_data),
    .hold_commands        (hold_commands),
    .table_loaded         (table_loaded),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .empty_command_event  (empty_command_event),
    .table_unloaded_event (table_unloaded_event),
    .idle                 (intake_idle),
    .probe_valid          (probe_valid),
    .probe_view           (probe_view),
    .probe_tile_y0        (probe_tile_y0),
    .probe_tile_y1        (probe_tile_y1),
    .probe_tile_x0        (probe_tile_x0),
    .probe_tile_x1        (probe_tile_x1),
    .probe_present        (probe_present),
    .probe_advance        (probe_advance),
    .head_valid           (head_valid),
    .head_tile_y0         (head_tile_y0),
    .head_tile_y1         (head_tile_y1),
    .head_tile_x0         (head_tile_x0),
    .head_tile_x1         (head_tile_x1),
    .read_free            (read_free),
    .issue_valid          (issue_valid),
    .issue_third          (issue_third),
    .issue_slot_row       (issue_slot_row),
    .issue_slot_used      (issue_slot_used),
    .issue_word           (issue_word),
    .issue_word_used      (issue_word_used),
    .issue_column         (issue_column),
    .issue_parity         (issue_parity),
    .issue_x              (issue_x),
    .issue_y              (issue_y),
    .issue_view_l0        (issue_view_l0),
    .issue_view_l1        (issue_view_l1),
    .issue_use_l0         (issue_use_l0),
    .issue_use_l1         (issue_use_l1),
    .issue_last           (issue_last),
    .sb_credit            (sb_credit)
  );

  bvsp_depth_cache u_depth_cache (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .cfg_tiles_per_row (cfg_tiles_per_row),
    .cfg_depth_base    (cfg_depth_base),
    .invalidate        (invalidate),
    .idle              (depth_idle),
    .probe_valid       (probe_valid),
    .probe_view        (probe_view),
    .probe_tile_y0     (probe_tile_y0),
    .probe_tile_y1     (probe_tile_y1),
    .probe_tile_x0     (probe_tile_x0),
    .probe_tile_x1     (probe_tile_x1),
    .probe_present     (probe_present),
    .probe_advance     (probe_advance),
    .head_valid        (head_valid),
    .head_tile_y0      (head_tile_y0),
    .head_tile_y1      (head_tile_y1),
    .head_tile_x0      (head_tile_x0),
    .head_tile_x1      (head_tile_x1),
    .issue_valid       (issue_valid),
    .issue_third       (issue_third),
    .issue_slot_row    (issue_slot_row),
    .issue_slot_used   (issue_slot_used),
    .issue_word        (issue_word),
    .issue_word_used   (issue_word_used),
    .read_free         (read_free),
    .depth_ce          (depth_ce),
    .depth_we          (depth_we),
    .depth_addr        (depth_addr),
    .depth_wdata       (depth_wdata),
    .depth_fill_valid  (depth_fill_valid),
    .depth_fill_ready  (depth_fill_ready),
    .depth_fill_addr   (depth_fill_addr),
    .depth_fill_tag    (depth_fill_tag),
    .depth_beat_valid  (depth_beat_valid),
    .depth_beat_ready  (depth_beat_ready),
    .depth_beat_data   (depth_beat_data),
    .depth_beat_tag    (depth_beat_tag),
    .depth_beat_index  (depth_beat_index),
    .depth_beat_last   (depth_beat_last),
    .depth_beat_error  (depth_beat_error)
  );

  bvsp_depth_split u_depth_split (
    .clk                (clk),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .issue_valid        (issue_valid),
    .issue_third        (issue_third),
    .issue_column       (issue_column),
    .issue_parity       (issue_parity),
    .issue_x            (issue_x),
    .issue_y            (issue_y),
    .issue_view_l0      (issue_view_l0),
    .issue_view_l1      (issue_view_l1),
    .issue_use_l0       (issue_use_l0),
    .issue_use_l1       (issue_use_l1),
    .issue_last         (issue_last),
    .depth_rdata        (depth_rdata),
    .table_read         (table_read),
    .table_read_address (table_read_address),
    .region_valid       (region_valid),
    .region_split       (region_split),
    .region_x           (region_x),
    .region_y           (region_y),
    .region_view_l0     (region_view_l0),
    .region_view_l1     (region_view_l1),
    .region_use_l0      (region_use_l0),
    .region_use_l1      (region_use_l1),
    .region_last        (region_last),
    .region_stamp       (region_stamp),
    .chain_cycle        (chain_cycle)
  );

  bvsp_disparity_table u_disparity_table (
    .clk                 (clk),
    .reset               (reset),
    .scan_enable         (scan_enable),
    .table_read          (table_read),
    .table_read_address  (table_read_address),
    .table_write         (table_write),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_ce            (table_ce),
    .table_we            (table_we),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata)
  );

  bvsp_texture_address u_texture_address (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .region_valid   (region_valid),
    .region_split   (region_split),
    .region_x       (region_x),
    .region_y       (region_y),
    .region_view_l0 (region_view_l0),
    .region_view_l1 (region_view_l1),
    .region_use_l0  (region_use_l0),
    .region_use_l1  (region_use_l1),
    .region_last    (region_last),
    .region_stamp   (region_stamp),
    .chain_cycle    (chain_cycle),
    .table_rdata    (table_rdata),
    .sb_valid       (sb_valid),
    .sb_use_l0      (sb_use_l0),
    .sb_use_l1      (sb_use_l1),
    .sb_view_l0     (sb_view_l0),
    .sb_view_l1     (sb_view_l1),
    .sb_xref_l0     (sb_xref_l0),
    .sb_xref_l1     (sb_xref_l1),
    .sb_frac_l0     (sb_frac_l0),
    .sb_frac_l1     (sb_frac_l1),
    .sb_y           (sb_y),
    .sb_split       (sb_split),
    .sb_index       (sb_index),
    .sb_last        (sb_last)
  );

  // ==========================================================================
  // Texture cache
  // ==========================================================================

  bvsp_texture_cache #(
    .LUMA_LANES (LUMA_LANES)
  ) u_texture_cache (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_tiles_per_row (cfg_tiles_per_row),
    .cfg_luma_base     (cfg_luma_base),
    .cfg_chroma_base   (cfg_chroma_base),
    .invalidate        (invalidate),
    .sb_valid          (sb_valid),
    .sb_use_l0         (sb_use_l0),
    .sb_use_l1         (sb_use_l1),
    .sb_view_l0        (sb_view_l0),
    .sb_view_l1        (sb_view_l1),
    .sb_xref_l0        (sb_xref_l0),
    .sb_xref_l1        (sb_xref_l1),
    .sb_frac_l0        (sb_frac_l0),
    .sb_frac_l1        (sb_frac_l1),
    .sb_y              (sb_y),
    .sb_split          (sb_split),
    .sb_index          (sb_index),
    .sb_last           (sb_last),
    .sb_credit         (sb_credit),
    .luma_fill_valid   (luma_fill_valid),
    .luma_fill_ready   (luma_fill_ready),
    .luma_fill_addr    (luma_fill_addr),
    .luma_fill_tag     (luma_fill_tag),
    .luma_beat_valid   (luma_beat_valid),
    .luma_beat_ready   (luma_beat_ready),
    .luma_beat_data    (luma_beat_data),
    .luma_beat_tag     (luma_beat_tag),
    .luma_beat_index   (luma_beat_index),
    .luma_beat_last    (luma_beat_last),
    .luma_beat_error   (luma_beat_error),
    .chroma_fill_valid (chroma_fill_valid),
    .chroma_fill_ready (chroma_fill_ready),
    .chroma_fill_addr  (chroma_fill_addr),
    .chroma_fill_tag   (chroma_fill_tag),
    .chroma_beat_valid (chroma_beat_valid),
    .chroma_beat_ready (chroma_beat_ready),
    .chroma_beat_data  (chroma_beat_data),
    .chroma_beat_tag   (chroma_beat_tag),
    .chroma_beat_index (chroma_beat_index),
    .chroma_beat_last  (chroma_beat_last),
    .chroma_beat_error (chroma_beat_error),
    .luma_ce           (luma_ce),
    .luma_we           (luma_we),
    .luma_addr         (luma_addr),
    .luma_wdata        (luma_wdata),
    .chroma_ce         (chroma_ce),
    .chroma_we         (chroma_we),
    .chroma_addr       (chroma_addr),
    .chroma_wdata      (chroma_wdata),
    .rd_valid          (rd_valid),
    .rd_list           (rd_list),
    .rd_bi             (rd_bi),
    .rd_luma_base      (rd_luma_base),
    .rd_luma_offset    (rd_luma_offset),
    .rd_luma_high      (rd_luma_high),
    .rd_luma_frac      (rd_luma_frac),
    .rd_chroma_base    (rd_chroma_base),
    .rd_chroma_offset  (rd_chroma_offset),
    .rd_chroma_high    (rd_chroma_high),
    .rd_chroma_frac    (rd_chroma_frac),
    .rd_row_pair       (rd_row_pair),
    .rd_row            (rd_row),
    .rd_split          (rd_split),
    .rd_half           (rd_half),
    .rd_last           (rd_last),
    .rd_command_last   (rd_command_last),
    .out_credit        (out_credit),
    .idle              (texture_idle)
  );

  // ==========================================================================
  // Alignment, filters and output
  // ==========================================================================

  bvsp_texture_align #(
    .LUMA_LANES (LUMA_LANES)
  ) u_texture_align (
    .clk                 (clk),
    .reset               (reset),
    .scan_enable         (scan_enable),
    .rd_valid            (rd_valid),
    .rd_list             (rd_list),
    .rd_bi               (rd_bi),
    .rd_luma_base        (rd_luma_base),
    .rd_luma_offset      (rd_luma_offset),
    .rd_luma_high        (rd_luma_high),
    .rd_luma_frac        (rd_luma_frac),
    .rd_chroma_base      (rd_chroma_base),
    .rd_chroma_offset    (rd_chroma_offset),
    .rd_chroma_high      (rd_chroma_high),
    .rd_chroma_frac      (rd_chroma_frac),
    .rd_row_pair         (rd_row_pair),
    .rd_row              (rd_row),
    .rd_split            (rd_split),
    .rd_half             (rd_half),
    .rd_last             (rd_last),
    .rd_command_last     (rd_command_last),
    .luma_rdata          (luma_rdata),
    .chroma_rdata        (chroma_rdata),
    .align_valid         (align_valid),
    .align_list          (align_list),
    .align_bi            (align_bi),
    .align_luma_frac     (align_luma_frac),
    .align_chroma_frac   (align_chroma_frac),
    .align_row_pair      (align_row_pair),
    .align_row           (align_row),
    .align_split         (align_split),
    .align_half          (align_half),
    .align_last          (align_last),
    .align_command_last  (align_command_last),
    .align_luma_enable   (align_luma_enable),
    .align_chroma_enable (align_chroma_enable),
    .align_luma          (align_luma),
    .align_chroma        (align_chroma)
  );

  if (LUMA_LANES != 8 && LUMA_LANES != 16) begin : g_lanes_check
    $error("LUMA_LANES must be 8 or 16");
  end

  // Lane l filters row l / 8 from sample l % 8 of the aligned window
  for (genvar lane = 0; lane < LUMA_LANES; lane++) begin : g_luma_lane
    bvsp_luma_filter u_filter (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (align_luma_enable[lane]),
      .frac        (align_luma_frac),
      .window      (align_luma[LUMA_WINDOW*8*(lane / 8) + 8*(lane % 8) +: 64]),
      .prediction  (luma_prediction[16*lane +: 16])
    );
  end

  // Lanes 0 to 3 filter Cb and lanes 4 to 7 Cr, or at 8 lanes the slot's plane
  for (genvar lane = 0; lane < CHROMA_LANES; lane++) begin : g_chroma_lane
    bvsp_chroma_filter u_filter (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (align_chroma_enable[lane]),
      .frac        (align_chroma_frac),
      .window      (align_chroma[CHROMA_WINDOW*8*(lane / 4) + 8*(lane % 4) +: 32]),
      .prediction  (chroma_prediction[16*lane +: 16])
    );
  end

  bvsp_bipred #(
    .LUMA_LANES (LUMA_LANES)
  ) u_bipred (
    .clk                (clk),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .align_valid        (align_valid),
    .align_list         (align_list),
    .align_bi           (align_bi),
    .align_row_pair     (align_row_pair),
    .align_row          (align_row),
    .align_split        (align_split),
    .align_half         (align_half),
    .align_last         (align_last),
    .align_command_last (align_command_last),
    .luma_prediction    (luma_prediction),
    .chroma_prediction  (chroma_prediction),
    .beat_valid         (output_beat_valid),
    .beat_data          (output_beat_data),
    .beat_row_pair      (output_beat_row_pair),
    .beat_row           (output_beat_row),
    .beat_split         (output_beat_split),
    .beat_half          (output_beat_half),
    .beat_last          (output_beat_last),
    .beat_command_last  (output_beat_command_last)
  );

  bvsp_output #(
    .LUMA_LANES (LUMA_LANES)
  ) u_output (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .beat_valid        (output_beat_valid),
    .beat_data         (output_beat_data),
    .beat_row_pair     (output_beat_row_pair),
    .beat_row          (output_beat_row),
    .beat_split        (output_beat_split),
    .beat_half         (output_beat_half),
    .beat_last         (output_beat_last),
    .beat_command_last (output_beat_command_last),
    .pred_valid        (pred_valid_unit),
    .pred_ready        (pred_ready),
    .pred_data         (pred_data),
    .pred_last         (pred_last),
    .out_credit        (out_credit),
    .idle              (datapath_idle)
  );

  // ==========================================================================
  // Macro collars
  // ==========================================================================

  // Depth banks

  bvsp_mbist_collar u_depth_collar_0 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (depth_ce[0]),
    .func_we      (depth_we[0]),
    .func_addr    (depth_addr[7:0]),
    .func_wdata   (depth_wdata[63:0]),
    .func_rdata   (depth_rdata[63:0]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[0]),
    .fail_pulse   (collar_fail_pulse[0])
  );

  bvsp_mbist_collar u_depth_collar_1 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (depth_ce[1]),
    .func_we      (depth_we[1]),
    .func_addr    (depth_addr[15:8]),
    .func_wdata   (depth_wdata[127:64]),
    .func_rdata   (depth_rdata[127:64]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[1]),
    .fail_pulse   (collar_fail_pulse[1])
  );

  bvsp_mbist_collar u_depth_collar_2 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (depth_ce[2]),
    .func_we      (depth_we[2]),
    .func_addr    (depth_addr[23:16]),
    .func_wdata   (depth_wdata[191:128]),
    .func_rdata   (depth_rdata[191:128]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[2]),
    .fail_pulse   (collar_fail_pulse[2])
  );

  bvsp_mbist_collar u_depth_collar_3 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (depth_ce[3]),
    .func_we      (depth_we[3]),
    .func_addr    (depth_addr[31:24]),
    .func_wdata   (depth_wdata[255:192]),
    .func_rdata   (depth_rdata[255:192]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[3]),
    .fail_pulse   (collar_fail_pulse[3])
  );

  // Disparity table

  bvsp_mbist_collar u_table_collar (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (table_ce),
    .func_we      (table_we),
    .func_addr    (table_addr),
    .func_wdata   (table_wdata),
    .func_rdata   (table_rdata),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[4]),
    .fail_pulse   (collar_fail_pulse[4])
  );

  // Luma banks

  bvsp_mbist_collar u_luma_collar_0 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (luma_ce[0]),
    .func_we      (luma_we[0]),
    .func_addr    (luma_addr[7:0]),
    .func_wdata   (luma_wdata[63:0]),
    .func_rdata   (luma_rdata[63:0]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[5]),
    .fail_pulse   (collar_fail_pulse[5])
  );

  bvsp_mbist_collar u_luma_collar_1 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (luma_ce[1]),
    .func_we      (luma_we[1]),
    .func_addr    (luma_addr[15:8]),
    .func_wdata   (luma_wdata[127:64]),
    .func_rdata   (luma_rdata[127:64]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[6]),
    .fail_pulse   (collar_fail_pulse[6])
  );

  bvsp_mbist_collar u_luma_collar_2 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (luma_ce[2]),
    .func_we      (luma_we[2]),
    .func_addr    (luma_addr[23:16]),
    .func_wdata   (luma_wdata[191:128]),
    .func_rdata   (luma_rdata[191:128]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[7]),
    .fail_pulse   (collar_fail_pulse[7])
  );

  bvsp_mbist_collar u_luma_collar_3 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (luma_ce[3]),
    .func_we      (luma_we[3]),
    .func_addr    (luma_addr[31:24]),
    .func_wdata   (luma_wdata[255:192]),
    .func_rdata   (luma_rdata[255:192]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[8]),
    .fail_pulse   (collar_fail_pulse[8])
  );

  bvsp_mbist_collar u_luma_collar_4 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (luma_ce[4]),
    .func_we      (luma_we[4]),
    .func_addr    (luma_addr[39:32]),
    .func_wdata   (luma_wdata[319:256]),
    .func_rdata   (luma_rdata[319:256]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[9]),
    .fail_pulse   (collar_fail_pulse[9])
  );

  bvsp_mbist_collar u_luma_collar_5 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (luma_ce[5]),
    .func_we      (luma_we[5]),
    .func_addr    (luma_addr[47:40]),
    .func_wdata   (luma_wdata[383:320]),
    .func_rdata   (luma_rdata[383:320]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[10]),
    .fail_pulse   (collar_fail_pulse[10])
  );

  bvsp_mbist_collar u_luma_collar_6 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (luma_ce[6]),
    .func_we      (luma_we[6]),
    .func_addr    (luma_addr[55:48]),
    .func_wdata   (luma_wdata[447:384]),
    .func_rdata   (luma_rdata[447:384]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[11]),
    .fail_pulse   (collar_fail_pulse[11])
  );

  bvsp_mbist_collar u_luma_collar_7 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (luma_ce[7]),
    .func_we      (luma_we[7]),
    .func_addr    (luma_addr[63:56]),
    .func_wdata   (luma_wdata[511:448]),
    .func_rdata   (luma_rdata[511:448]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[12]),
    .fail_pulse   (collar_fail_pulse[12])
  );

  // Chroma banks

  bvsp_mbist_collar u_chroma_collar_0 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (chroma_ce[0]),
    .func_we      (chroma_we[0]),
    .func_addr    (chroma_addr[7:0]),
    .func_wdata   (chroma_wdata[63:0]),
    .func_rdata   (chroma_rdata[63:0]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[13]),
    .fail_pulse   (collar_fail_pulse[13])
  );

  bvsp_mbist_collar u_chroma_collar_1 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (chroma_ce[1]),
    .func_we      (chroma_we[1]),
    .func_addr    (chroma_addr[15:8]),
    .func_wdata   (chroma_wdata[127:64]),
    .func_rdata   (chroma_rdata[127:64]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[14]),
    .fail_pulse   (collar_fail_pulse[14])
  );

  bvsp_mbist_collar u_chroma_collar_2 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (chroma_ce[2]),
    .func_we      (chroma_we[2]),
    .func_addr    (chroma_addr[23:16]),
    .func_wdata   (chroma_wdata[191:128]),
    .func_rdata   (chroma_rdata[191:128]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[15]),
    .fail_pulse   (collar_fail_pulse[15])
  );

  bvsp_mbist_collar u_chroma_collar_3 (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .func_ce      (chroma_ce[3]),
    .func_we      (chroma_we[3]),
    .func_addr    (chroma_addr[31:24]),
    .func_wdata   (chroma_wdata[255:192]),
    .func_rdata   (chroma_rdata[255:192]),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .fail_flag    (collar_fail_flag[16]),
    .fail_pulse   (collar_fail_pulse[16])
  );

endmodule
