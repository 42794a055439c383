// ============================================================================
// bvsp_registers.sv : register port, configuration and status
// ============================================================================

module bvsp_registers #(
  parameter int MACROS = 17
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  output logic [12:0]       cfg_width,
  output logic [12:0]       cfg_height,
  output logic [8:0]        cfg_tiles_per_row,
  output logic [4*32-1:0]   cfg_luma_base,
  output logic [4*32-1:0]   cfg_chroma_base,
  output logic [4*32-1:0]   cfg_depth_base,

  input  logic              unit_idle,
  output logic              hold_commands,
  output logic              invalidate,
  output logic              table_write,
  output logic [7:0]        table_write_address,
  output logic [63:0]       table_write_data,
  output logic              table_loaded,

  input  logic              axi_error_event,
  input  logic              empty_command_event,
  input  logic              table_unloaded_event,

  output logic              mbist_start,
  input  logic              mbist_busy,
  input  logic              mbist_invalidate,
  input  logic              mbist_table_unload,
  input  logic              mbist_done,
  input  logic              mbist_fail,
  input  logic [MACROS-1:0] mbist_fail_map,
  input  logic              mbist_first_fail_valid,
  input  logic [4:0]        mbist_first_fail_macro,
  input  logic [7:0]        mbist_first_fail_address
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CONTROL          = 12'h000;
  localparam logic [11:0] STATUS           = 12'h004;
  localparam logic [11:0] PICTURE_SIZE     = 12'h008;
  localparam logic [11:0] TABLE_INDEX      = 12'h00C;
  localparam logic [11:0] TABLE_DATA_LOW   = 12'h010;
  localparam logic [11:0] TABLE_DATA_HIGH  = 12'h014;
  localparam logic [11:0] MBIST_FAIL_MAP   = 12'h018;
  localparam logic [11:0] MBIST_FIRST_FAIL = 12'h01C;
  localparam logic [11:0] BASE_FIRST       = 12'h020;
  localparam logic [11:0] BASE_LAST        = 12'h05C;

  // Commands accepted on the first edges after the hold rises show in the
  // idle flag only later, so a write waits SETTLE_CYCLES before trusting it.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SETTLE,
    WAIT_IDLE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request;
  logic        capture;
  logic        perform;
  logic        capture_clk;
  logic        config_clk;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [2:0]  settle_count;
  logic        write_hold;
  logic        unit_idle_sample;
  logic        axi_error;
  logic        empty_command;
  logic        table_unloaded;
  logic [7:0]  table_index;
  logic [31:0] table_data_low;
  logic        base_access;
  logic [1:0]  base_view;
  logic [1:0]  base_plane;
  logic [31:0] read_data;
  logic [31:0] luma_base   [4];
  logic [31:0] chroma_base [4];
  logic [31:0] depth_base  [4];

  // ==========================================================================
  // Handshake
  // ==========================================================================

  bvsp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (reg_req),
    .data_out (request)
  );

  // Direction, address and data are held by the master while the request is
  // high, so they are sampled only once the synchronized request is seen.
  assign capture = (state == IDLE) && request;

  bvsp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= reg_write;
    access_address <= reg_addr;
    access_data    <= reg_wdata;
  end

  assign perform = (state == WAIT_IDLE) && unit_idle_sample && !mbist_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= IDLE;
      settle_count     <= '0;
      write_hold       <= 1'b0;
      unit_idle_sample <= 1'b0;
      reg_ack          <= 1'b0;
      reg_rdata        <= '0;
    end else begin
      unit_idle_sample <= unit_idle;
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (access_write) begin
            state        <= SETTLE;
            write_hold   <= 1'b1;
            settle_count <= '0;
          end else begin
            state     <= ACKNOWLEDGE;
            reg_ack   <= 1'b1;
            reg_rdata <= read_data;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (perform) begin
            state      <= ACKNOWLEDGE;
            write_hold <= 1'b0;
            reg_ack    <= 1'b1;
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hold_commands = write_hold | mbist_busy;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  assign base_access = (access_address >= BASE_FIRST) && (access_address <= BASE_LAST) && (access_address[3:2] != 2'd3) && (access_address[1:0] == 2'd0);
  assign base_view   = access_address[5:4] - 2'd2;
  assign base_plane  = access_address[3:2];

  bvsp_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (perform | reset),
    .test_enable (scan_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_width         <= '0;
      cfg_height        <= '0;
      cfg_tiles_per_row <= '0;
      table_index       <= '0;
      table_data_low    <= '0;
      for (int v = 0; v < 4; v++) begin
        luma_base[v]   <= '0;
        chroma_base[v] <= '0;
        depth_base[v]  <= '0;
      end
    end else begin
      if (access_address == PICTURE_SIZE) begin
        cfg_width         <= access_data[12:0];
        cfg_height        <= access_data[28:16];
        cfg_tiles_per_row <= 9'((access_data[12:0] + 13'd15) >> 4);
      end
      if (access_address == TABLE_INDEX) begin
        table_index <= access_data[7:0];
      end
      if (access_address == TABLE_DATA_LOW) begin
        table_data_low <= access_data;
      end
      if (access_address == TABLE_DATA_HIGH) begin
        table_index <= table_index + 8'd1;
      end
      if (base_access) begin
        case (base_plane)
          2'd0:    luma_base[base_view]   <= {access_data[31:7], 7'd0};
          2'd1:    chroma_base[base_view] <= {access_data[31:6], 6'd0};
          default: depth_base[base_view]  <= {access_data[31:7], 7'd0};
        endcase
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      cfg_luma_base[32*v +: 32]   = luma_base[v];
      cfg_chroma_base[32*v +: 32] = chroma_base[v];
      cfg_depth_base[32*v +: 32]  = depth_base[v];
    end
  end

  // ==========================================================================
  // Pulses to the units
  // ==========================================================================

  // The table data comes straight from the staged low word and the captured
  // high word, which both hold still until the next access.
  assign table_write_data = {access_data, table_data_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate          <= 1'b0;
      table_write         <= 1'b0;
      table_write_address <= '0;
      table_loaded        <= 1'b0;
      mbist_start         <= 1'b0;
    end else begin
      invalidate  <= mbist_invalidate | (perform && (((access_address == CONTROL) && access_data[0]) || (access_address == PICTURE_SIZE) || base_access));
      table_write <= perform && (access_address == TABLE_DATA_HIGH);
      mbist_start <= perform && (access_address == CONTROL) && access_data[1];
      if (perform && (access_address == TABLE_DATA_HIGH)) begin
        table_write_address <= table_index;
      end
      if (perform && (access_address == TABLE_DATA_HIGH)) begin
        table_loaded <= 1'b1;
      end else if (mbist_table_unload) begin
        table_loaded <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_error      <= 1'b0;
      empty_command  <= 1'b0;
      table_unloaded <= 1'b0;
    end else begin
      if (axi_error_event) begin
        axi_error <= 1'b1;
      end else if (perform && (access_address == STATUS) && access_data[8]) begin
        axi_error <= 1'b0;
      end
      if (empty_command_event) begin
        empty_command <= 1'b1;
      end else if (perform && (access_address == STATUS) && access_data[9]) begin
        empty_command <= 1'b0;
      end
      if (table_unloaded_event) begin
        table_unloaded <= 1'b1;
      end else if (perform && (access_address == STATUS) && access_data[10]) begin
        table_unloaded <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_data = '0;
    case (access_address)
      STATUS: begin
        read_data[0]  = !unit_idle_sample;
        read_data[1]  = table_loaded;
        read_data[2]  = mbist_busy;
        read_data[3]  = mbist_done;
        read_data[4]  = mbist_fail;
        read_data[8]  = axi_error;
        read_data[9]  = empty_command;
        read_data[10] = table_unloaded;
      end
      PICTURE_SIZE: begin
        read_data[12:0]  = cfg_width;
        read_data[28:16] = cfg_height;
      end
      TABLE_INDEX: begin
        read_data[7:0] = table_index;
      end
      TABLE_DATA_LOW: begin
        read_data = table_data_low;
      end
      MBIST_FAIL_MAP: begin
        read_data[MACROS-1:0] = mbist_fail_map;
      end
      MBIST_FIRST_FAIL: begin
        read_data[7:0]  = mbist_first_fail_address;
        read_data[12:8] = mbist_first_fail_macro;
        read_data[31]   = mbist_first_fail_valid;
      end
      default: begin
        if (base_access) begin
          case (base_plane)
            2'd0:    read_data = luma_base[base_view];
            2'd1:    read_data = chroma_base[base_view];
            default: read_data = depth_base[base_view];
          endcase
        end
      end
    endcase
  end

endmodule
