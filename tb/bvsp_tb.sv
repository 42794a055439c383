// ============================================================================
// bvsp_tb.sv : self-checking testbench of the BVSP unit
// ============================================================================

module bvsp_tb;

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
  localparam logic [11:0] LUMA_BASE        = 12'h020;
  localparam logic [11:0] CHROMA_BASE      = 12'h024;
  localparam logic [11:0] DEPTH_BASE       = 12'h028;

  localparam logic [31:0] CONTROL_INVALIDATE  = 32'h0000_0001;
  localparam logic [31:0] CONTROL_MBIST_START = 32'h0000_0002;

  localparam logic [31:0] STATUS_BUSY           = 32'h0000_0001;
  localparam logic [31:0] STATUS_TABLE_LOADED   = 32'h0000_0002;
  localparam logic [31:0] STATUS_MBIST_RUNNING  = 32'h0000_0004;
  localparam logic [31:0] STATUS_MBIST_DONE     = 32'h0000_0008;
  localparam logic [31:0] STATUS_MBIST_FAIL     = 32'h0000_0010;
  localparam logic [31:0] STATUS_AXI_ERROR      = 32'h0000_0100;
  localparam logic [31:0] STATUS_EMPTY_COMMAND  = 32'h0000_0200;
  localparam logic [31:0] STATUS_TABLE_UNLOADED = 32'h0000_0400;
  localparam logic [31:0] STATUS_ALL            = 32'h0000_071F;

  localparam logic [63:0] EMPTY_COMMAND = 64'h0000_0000_0000_0000;

  localparam int MAX_COMMANDS  = 64;
  localparam int MAX_BEATS     = 2048;
  localparam int MBIST_LIMIT   = 20000;
  localparam int WATCHDOG_US   = 3000;
  localparam int FLAG_LAST      = 196;
  localparam int FLAG_UNCHECKED = 197;
  localparam int FLAG_SPLIT_4X8 = 198;

  // Lane count of the unit, from the compile line or from the RTL's own
  // default, which is seen here when the RTL is read first. A netlist carries
  // no define, and its workload is then held to the cycles of either size.
`ifdef BVSP_LUMA_LANES
  localparam int LUMA_LANES = `BVSP_LUMA_LANES;
`else
  localparam int LUMA_LANES = 0;
`endif

  // ==========================================================================
  // Clocks, reset and run options
  // ==========================================================================

  real    period_ns          = 1.0;
  real    register_period_ns = 3.3;
  string  test_name          = "";
  int     seed               = 1;
  longint cycle              = 0;

  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;
  logic clock_running = 1'b1;
  logic rst_n;
  bit   armed         = 1'b0;
  bit   ports_judged  = 1'b1;
  int   resets        = 0;

  // ==========================================================================
  // Ports of the unit
  // ==========================================================================

  logic         cmd_valid   = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data    = 64'd0;
  logic [1:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [1:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         pred_valid;
  logic         pred_ready  = 1'b0;
  logic [191:0] pred_data;
  logic         pred_last;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         test_mode   = 1'b0;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in     = 8'd0;
  logic [7:0]   scan_out;

  bvsp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_data     (pred_data),
    .pred_last     (pred_last),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bvsp_tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  bvsp_tb_register_master u_register (
    .clock     (reg_clk),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors     = 0;
  int max_errors = 8;
  bit finished   = 1'b0;

  // The simulation ends at the end of the time step, so later checks are muted.
  function automatic void finish_fail(input string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d)", reason, test_name, seed, cycle);
    $finish;
  endfunction

  function automatic void error(input string text);
    if (finished) begin
      return;
    end
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    errors++;
    if (errors >= max_errors) begin
      finish_fail("too many errors");
    end
  endfunction

  task automatic finish_test();
    if (finished) begin
      return;
    end
    if (u_memory.errors > 0) begin
      finish_fail($sformatf("%0d AXI protocol errors", u_memory.errors));
      return;
    end
    if (errors > 0) begin
      finish_fail($sformatf("%0d errors", errors));
      return;
    end
    finished = 1'b1;
    $display("test %s passed: %0d commands, %0d beats, %0d bursts, %0d register accesses, %0d resets, %0d cycles, m_axi_rready low for up to %0d cycles",
             test_name, commands_accepted, beats_received, u_memory.next_serial, u_register.accesses, resets, cycle,
             rready_low_max);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic real random_fraction();
    return 0.1 + 0.8 * real'(random_next() % 1000) / 1000.0;
  endfunction

  // ==========================================================================
  // Cases and scenes
  // ==========================================================================

  logic [63:0]  command_file   [MAX_COMMANDS + 1];
  logic [199:0] beat_file      [MAX_BEATS + 1];
  logic [199:0] alternate_file [MAX_BEATS + 1];
  int           first_beat     [MAX_COMMANDS];
  int           case_commands  = 0;
  int           case_regions   = 0;
  string        case_name      = "";

  logic [31:0]  scene_file [14];
  logic [63:0]  table_file [256];
  int           scene_width  = 0;
  int           scene_height = 0;
  logic [31:0]  luma_base   [4];
  logic [31:0]  chroma_base [4];
  logic [31:0]  depth_base  [4];

  function automatic int command_regions(input logic [63:0] word);
    if (!word[62] && !word[63]) begin
      return 0;
    end
    return (int'(word[20:18]) + 1) * (int'(word[23:21]) + 1);
  endfunction

  task automatic load_case(input string name, input string alternate = "");
    int total;
    for (int i = 0; i <= MAX_COMMANDS; i++) begin
      command_file[i] = '0;
    end
    for (int i = 0; i <= MAX_BEATS; i++) begin
      beat_file[i]      = '0;
      alternate_file[i] = '0;
    end
    $readmemh({"tests/cases/", name, "_commands.hex"}, command_file);
    $readmemh({"tests/cases/", name, "_expected.hex"}, beat_file);
    if (alternate != "") begin
      $readmemh({"tests/cases/", alternate, "_expected.hex"}, alternate_file);
    end
    case_name     = name;
    case_commands = int'(command_file[0]);
    if (case_commands <= 0 || case_commands > MAX_COMMANDS) begin
      finish_fail($sformatf("case %s holds %0d commands", name, case_commands));
    end
    total        = 0;
    case_regions = 0;
    for (int i = 0; i < case_commands; i++) begin
      first_beat[i] = total;
      total += 4 * command_regions(command_file[i + 1]);
      case_regions += command_regions(command_file[i + 1]);
    end
    if (total != int'(beat_file[0]) || total > MAX_BEATS) begin
      finish_fail($sformatf("case %s: the commands give %0d beats, the expected file holds %0d", name, total,
                            int'(beat_file[0])));
    end
    if (alternate != "" && int'(alternate_file[0]) != total) begin
      finish_fail($sformatf("case %s: the alternate file holds %0d beats", alternate, int'(alternate_file[0])));
    end
  endtask

  // A case whose samples the specification fixes must not carry the unchecked
  // flag, or its sample comparison would be skipped without a trace.
  task automatic require_checked_case();
    int count;
    count = 0;
    for (int i = 1; i <= int'(beat_file[0]); i++) begin
      count += int'(beat_file[i][FLAG_UNCHECKED]);
    end
    if (count != 0) begin
      finish_fail($sformatf("case %s leaves %0d of %0d beats unchecked", case_name, count, int'(beat_file[0])));
    end
  endtask

  // Cycles of the case on hits: an 8x4 region takes 4 cycles for each list
  // at 16 lanes and a 4x8 region 8, and twice as many at 8 lanes.
  function automatic int case_hit_cycles(input int lanes);
    int total;
    int lists;
    total = 0;
    for (int i = 0; i < case_commands; i++) begin
      lists = int'(command_file[i + 1][62]) + int'(command_file[i + 1][63]);
      for (int region = 0; region < command_regions(command_file[i + 1]); region++) begin
        total += lists * (beat_file[first_beat[i] + 4 * region + 1][FLAG_SPLIT_4X8] ? 8 : 4) * 16 / lanes;
      end
    end
    return total;
  endfunction

  task automatic load_scene(input string name);
    for (int i = 0; i < 14; i++) begin
      scene_file[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, scene_file);
    $readmemh({"tests/cases/", name, "_table.hex"}, table_file);
    scene_width  = int'(scene_file[0]);
    scene_height = int'(scene_file[1]);
    if (scene_width < 16 || scene_height < 16) begin
      finish_fail($sformatf("scene %s could not be read", name));
    end
    for (int view = 0; view < 4; view++) begin
      luma_base[view]   = scene_file[2 + view];
      chroma_base[view] = scene_file[6 + view];
      depth_base[view]  = scene_file[10 + view];
    end
  endtask

  function automatic void set_planes();
    int tiles;
    tiles = ((scene_width + 15) / 16) * (scene_height / 8);
    for (int view = 0; view < 4; view++) begin
      u_memory.plane_base[0][view] = depth_base[view];
      u_memory.plane_base[1][view] = luma_base[view];
      u_memory.plane_base[2][view] = chroma_base[view];
    end
    u_memory.plane_bytes[0] = tiles * 128;
    u_memory.plane_bytes[1] = tiles * 128;
    u_memory.plane_bytes[2] = tiles * 64;
  endfunction

  function automatic int fills_in_plane(input int id, input int view);
    int count;
    count = 0;
    foreach (u_memory.fetched[address]) begin
      if (address >= u_memory.plane_base[id][view]
          && address < u_memory.plane_base[id][view] + 32'(u_memory.plane_bytes[id])) begin
        count += u_memory.fetched[address];
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Command driver and output checker
  // ==========================================================================

  typedef struct {
    logic [63:0] word;
    int          index;
  } entry_t;

  typedef struct {
    logic [199:0] beat;
    int           command;
    int           number;
  } expected_t;

  entry_t    driver_queue [$];
  entry_t    presented;
  bit        presenting          = 1'b0;
  bit        driver_paused       = 1'b0;
  int        command_gap_percent = 0;
  int        commands_accepted   = 0;
  int        empty_commands      = 0;
  longint    last_accept_cycle   = 0;

  expected_t expected [$];
  int        beats_received   = 0;
  longint    last_beat_cycle  = 0;
  int        ready_percent    = 100;
  bit        ready_varying    = 1'b0;
  bit        use_alternate    = 1'b0;
  bit        table_unloaded   = 1'b1;

  // register and memory test watch
  bit          ack_before          = 1'b0;
  bit          done_before         = 1'b0;
  bit          alternate_armed     = 1'b0;
  logic [11:0] alternate_address   = 12'd0;
  longint      alternate_cycle     = 0;
  int          alternate_commands  = 0;
  bit          mbist_in_test       = 1'b0;
  longint      mbist_hold_cycle    = -1;
  longint      mbist_done_cycle    = 0;
  longint      write_ack_cycle     = 0;

  // m_axi_rready stays low for at most the read slots of the queued requests
  localparam int RREADY_LOW_16 = 120;
  localparam int RREADY_LOW_8  = 240;

  int rready_low     = 0;
  int rready_low_max = 0;

  // output stability
  bit           pred_waiting = 1'b0;
  logic [191:0] held_data    = '0;
  logic         held_last    = 1'b0;

  function automatic string beat_difference(input logic [191:0] got, input logic [191:0] want);
    string text;
    int shown;
    text  = "";
    shown = 0;
    for (int n = 0; n < 24; n++) begin
      if (got[8 * n +: 8] != want[8 * n +: 8] && shown < 6) begin
        if (n < 16) begin
          text = {text, $sformatf(" luma row %0d x %0d got %0d want %0d;", n / 8, n % 8, got[8 * n +: 8], want[8 * n +: 8])};
        end else begin
          text = {text, $sformatf(" %s x %0d got %0d want %0d;", (n < 20) ? "cb" : "cr", n % 4,
                                  got[8 * n +: 8], want[8 * n +: 8])};
        end
        shown++;
      end
    end
    return text;
  endfunction

  function automatic void take_beat();
    expected_t want;
    if (expected.size() == 0) begin
      error($sformatf("a beat with no command outstanding: pred_data %h pred_last %0d", pred_data, pred_last));
      return;
    end
    want = expected.pop_front();
    beats_received++;
    last_beat_cycle = cycle;
    if (pred_last !== want.beat[FLAG_LAST]) begin
      error($sformatf("case %s command %0d (%h) beat %0d (region %0d, row pair %0d): pred_last %0d, expected %0d",
                      case_name, want.command, (want.command >= 0) ? command_file[want.command + 1] : 64'd0,
                      want.number, want.number / 4, want.number % 4, pred_last, want.beat[FLAG_LAST]));
    end
    if (!want.beat[FLAG_UNCHECKED] && pred_data !== want.beat[191:0]) begin
      error($sformatf("case %s command %0d (%h) beat %0d (region %0d, row pair %0d): pred_data %h, expected %h:%s",
                      case_name, want.command, command_file[want.command + 1], want.number, want.number / 4,
                      want.number % 4, pred_data, want.beat[191:0], beat_difference(pred_data, want.beat[191:0])));
    end
  endfunction

  function automatic void take_command();
    int count;
    bit unchecked;
    commands_accepted++;
    last_accept_cycle = cycle;
    count = 4 * command_regions(presented.word);
    if (count == 0) begin
      empty_commands++;
    end
    if (mbist_hold_cycle >= 0 && cycle > mbist_hold_cycle + 2) begin
      error($sformatf("command accepted %0d cycles after a memory test start, before mbist_done",
                      cycle - mbist_hold_cycle));
    end
    unchecked = (presented.index < 0) || table_unloaded;
    for (int n = 0; n < count; n++) begin
      expected_t item;
      if (presented.index >= 0) begin
        item.beat = use_alternate ? alternate_file[first_beat[presented.index] + n + 1]
                                  : beat_file[first_beat[presented.index] + n + 1];
      end else begin
        item.beat = '0;
        item.beat[FLAG_LAST] = (n == count - 1);
      end
      item.beat[FLAG_UNCHECKED] = item.beat[FLAG_UNCHECKED] | unchecked;
      item.command = presented.index;
      item.number  = n;
      expected.push_back(item);
    end
  endfunction

  function automatic void take_acknowledge();
    if (!reg_req) begin
      error("reg_ack rose while reg_req was low");
    end
    if (reg_write) begin
      write_ack_cycle = cycle;
      if (expected.size() > 0) begin
        error($sformatf("register write of 0x%08x to 0x%03x acknowledged with %0d beats of accepted commands outstanding, the last accepted at cycle %0d; %s",
                        reg_wdata, reg_addr, expected.size(), last_accept_cycle, state_text()));
      end
      if (mbist_in_test && !mbist_done) begin
        error($sformatf("register write to 0x%03x acknowledged during the memory test", reg_addr));
      end
      if (alternate_armed && reg_addr == alternate_address) begin
        alternate_armed = 1'b0;
        use_alternate      = 1'b1;
        alternate_cycle    = cycle;
        alternate_commands = commands_accepted;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      driver_queue.delete();
      expected.delete();
      presenting    = 1'b0;
      pred_waiting  = 1'b0;
      rready_low    = 0;
      ack_before    = 1'b0;
      done_before   = 1'b0;
      mbist_in_test = 1'b0;
      mbist_hold_cycle = -1;
      cmd_valid    <= 1'b0;
      cmd_data     <= 64'd0;
    end else if (armed && ports_judged) begin

      // register port
      if (reg_ack && !ack_before) begin
        take_acknowledge();
      end
      if (!reg_ack && ack_before && reg_req) begin
        error("reg_ack fell while reg_req was high");
      end
      ack_before = reg_ack;

      // memory test
      if (mbist_done && !done_before) begin
        mbist_done_cycle = cycle;
        mbist_in_test    = 1'b0;
        mbist_hold_cycle = -1;
      end
      done_before = mbist_done;

      // read data acceptance
      rready_low     = m_axi_rready ? 0 : rready_low + 1;
      rready_low_max = (rready_low > rready_low_max) ? rready_low : rready_low_max;
      if (rready_low == ((LUMA_LANES == 16) ? RREADY_LOW_16 : RREADY_LOW_8) + 1) begin
        error($sformatf("m_axi_rready low for over %0d cycles at %0d luma lanes: %s", rready_low - 1, LUMA_LANES,
                        state_text()));
      end

      // prediction output
      if (pred_waiting && (!pred_valid || pred_data !== held_data || pred_last !== held_last)) begin
        error("pred_valid fell or pred_data changed before pred_ready");
      end
      if (pred_valid && pred_ready) begin
        take_beat();
      end
      pred_waiting = pred_valid && !pred_ready;
      held_data    = pred_data;
      held_last    = pred_last;
      if (ready_varying && cycle % 256 == 0) begin
        case (random_range(0, 3))
          0: ready_percent = 100;
          1: ready_percent = 70;
          2: ready_percent = 30;
          default: ready_percent = 5;
        endcase
      end
      pred_ready <= random_chance(ready_percent);

      // commands
      if (cmd_valid && cmd_ready) begin
        take_command();
        presenting = 1'b0;
      end
      if (!presenting && !driver_paused && driver_queue.size() > 0 && !random_chance(command_gap_percent)) begin
        presented  = driver_queue.pop_front();
        presenting = 1'b1;
        cmd_data  <= presented.word;
      end
      cmd_valid <= presenting;
    end
  end

  // Every handshake and status output falls with rst_n, even between edges.
  function automatic void check_quiet(input string when);
    if ({cmd_ready, pred_valid, m_axi_arvalid, m_axi_rready, reg_ack, mbist_done, mbist_fail} !== 7'd0) begin
      error($sformatf("%s: cmd_ready %b pred_valid %b m_axi_arvalid %b m_axi_rready %b reg_ack %b mbist_done %b mbist_fail %b",
                      when, cmd_ready, pred_valid, m_axi_arvalid, m_axi_rready, reg_ack, mbist_done, mbist_fail));
    end
  endfunction

  always @(negedge rst_n) begin
    #(0.05);
    if (!rst_n) begin
      check_quiet("50 ps after rst_n fell");
    end
  end

  always @(posedge clk) begin
    if (!rst_n && armed) begin
      check_quiet("at a clock edge in reset");
    end
  end

  // Every output comes from a flop on the rising edge of clk, so it changes
  // only in the time step of that edge, unless rst_n moves. A change after an
  // edge shows at the falling edge, and one after the falling edge as a
  // difference from the falling edge's sample just before the next edge. A
  // reset lasts several cycles, so rst_n that moved shows as a new level.
  localparam int OUTPUT_BITS = 1 + 1 + 192 + 1 + 2 + 32 + 8 + 3 + 2 + 1 + 1 + 1 + 32 + 1 + 1 + 8;

  logic [OUTPUT_BITS-1:0] outputs_now;
  logic [OUTPUT_BITS-1:0] outputs_falling;
  logic                   reset_rising;
  logic                   reset_falling;
  realtime                rise_time   = 0.0;
  realtime                change_time = 0.0;
  bit                     outputs_known = 1'b0;

  assign outputs_now = {cmd_ready, pred_valid, pred_data, pred_last, m_axi_arid, m_axi_araddr, m_axi_arlen,
                        m_axi_arsize, m_axi_arburst, m_axi_arvalid, m_axi_rready, reg_ack, reg_rdata, mbist_done,
                        mbist_fail, scan_out};

  // An explicit wait, since a block sensitive to outputs_now alone would be
  // taken for combinational logic and never see the time.
  always begin
    @(outputs_now);
    change_time = $realtime;
  end

  always @(negedge clk) begin
    if (armed && outputs_known && rst_n === reset_rising && change_time > rise_time) begin
      error($sformatf("outputs changed %0.3f ns after a rising edge of clk", change_time - rise_time));
    end
    outputs_falling = outputs_now;
    reset_falling   = rst_n;
    outputs_known   = 1'b1;
  end

  always @(posedge clk) begin
    if (armed && outputs_known && rst_n === reset_falling && outputs_now !== outputs_falling) begin
      error($sformatf("outputs changed at or after a falling edge of clk, bits %h of {cmd_ready, pred_valid, pred_data, pred_last, m_axi_ar*, m_axi_rready, reg_ack, reg_rdata, mbist_done, mbist_fail, scan_out}",
                      outputs_now ^ outputs_falling));
    end
    rise_time    = $realtime;
    reset_rising = rst_n;
  end

  // ==========================================================================
  // Driver and register helpers
  // ==========================================================================

  task automatic queue_commands(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      entry_t entry;
      entry.index = (first + i) % case_commands;
      entry.word  = command_file[entry.index + 1];
      driver_queue.push_back(entry);
    end
  endtask

  task automatic queue_word(input logic [63:0] word);
    entry_t entry;
    entry.index = -1;
    entry.word  = word;
    driver_queue.push_back(entry);
  endtask

  function automatic string state_text();
    return $sformatf("%0d commands queued, presenting %0d, %0d beats outstanding, cmd_ready %b, pred_valid %b, pred_ready %b, %0d bursts outstanding, arvalid %b, reg_req %b, reg_ack %b, mbist_done %b",
                     driver_queue.size(), presenting, expected.size(), cmd_ready, pred_valid, pred_ready,
                     u_memory.outstanding(), m_axi_arvalid, reg_req, reg_ack, mbist_done);
  endfunction

  // The limit counts cycles in which no command, beat or fill beat moves.
  task automatic wait_drained(input int limit = 20000);
    int waited;
    int moved;
    int previous;
    waited   = 0;
    previous = commands_accepted + beats_received + u_memory.beats_sent;
    while ((!driver_paused && driver_queue.size() > 0) || presenting || expected.size() > 0) begin
      @(posedge clk);
      moved    = commands_accepted + beats_received + u_memory.beats_sent;
      waited   = (moved != previous) ? 0 : waited + 1;
      previous = moved;
      if (waited > limit) begin
        error($sformatf("no progress for %0d cycles: %s", limit, state_text()));
        finish_fail("the unit stopped");
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    bit completed;
    u_register.access(write, address, data, read_data, completed);
    if (u_register.late) begin
      error($sformatf("register %s of 0x%03x: %s took over %0d register clocks; %s", write ? "write" : "read",
                      address, u_register.late_what, u_register.QUICK_LIMIT, state_text()));
      finish_fail("the register port stopped");
    end else if (u_register.timed_out) begin
      error($sformatf("register %s of 0x%03x: no acknowledge for %0d register clocks; %s", write ? "write" : "read",
                      address, u_register.TIMEOUT, state_text()));
      finish_fail("the register port stopped");
    end else if (!completed) begin
      error($sformatf("register %s of 0x%03x abandoned outside a reset", write ? "write" : "read", address));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      error($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, data,
                      value, mask));
    end
  endtask

  task automatic program_scene();
    register_write(PICTURE_SIZE, {3'd0, 13'(scene_height), 3'd0, 13'(scene_width)});
    for (int view = 0; view < 4; view++) begin
      register_write(LUMA_BASE + 12'(16 * view), luma_base[view]);
      register_write(CHROMA_BASE + 12'(16 * view), chroma_base[view]);
      register_write(DEPTH_BASE + 12'(16 * view), depth_base[view]);
    end
    set_planes();
  endtask

  task automatic write_table_entry(input int entry, input logic [63:0] word);
    register_write(TABLE_INDEX, 32'(entry));
    register_write(TABLE_DATA_LOW, word[31:0]);
    register_write(TABLE_DATA_HIGH, word[63:32]);
  endtask

  task automatic load_table();
    register_write(TABLE_INDEX, 32'd0);
    for (int entry = 0; entry < 256; entry++) begin
      register_write(TABLE_DATA_LOW, table_file[entry][31:0]);
      register_write(TABLE_DATA_HIGH, table_file[entry][63:32]);
    end
    table_unloaded = 1'b0;
  endtask

  // ==========================================================================
  // Reset and start-up
  // ==========================================================================

  // The reset has the minimum length: four clk cycles after the register
  // master has abandoned its access and its acknowledge synchronizer is clear.
  task automatic reset_unit();
    @(posedge clk);
    #(period_ns * random_fraction());
    assert_reset();
    release_reset();
  endtask

  task automatic assert_reset();
    rst_n            = 1'b0;
    armed            = 1'b1;
    u_memory.enabled = 1'b1;
    table_unloaded = 1'b1;
    use_alternate  = 1'b0;
    resets++;
  endtask

  // One edge after the release the synchronizer still holds the unit in
  // reset, while test_mode passes the pin straight to the synchronous resets.
  task automatic release_reset();
    while (!u_register.idle() || u_register.busy) begin
      @(posedge reg_clk);
    end
    repeat (4) @(posedge clk);
    #(period_ns * random_fraction());
    rst_n = 1'b1;
    @(posedge clk);
    #(0.1 * period_ns);
    if (!test_mode) begin
      check_quiet("one edge after rst_n rose");
    end else if (cmd_ready !== 1'b1) begin
      error("cmd_ready is low one edge after rst_n rose in scan mode");
    end
  endtask

  task automatic start_unit(input string scene);
    reset_unit();
    load_scene(scene);
    program_scene();
    register_write(CONTROL, CONTROL_INVALIDATE);
    load_table();
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after start-up");
  endtask

  task automatic switch_scene(input string scene);
    load_scene(scene);
    program_scene();
    load_table();
  endtask

  // ==========================================================================
  // Memory test helpers
  // ==========================================================================

  task automatic pulse_mbist_start();
    @(posedge clk);
    mbist_start <= 1'b1;
    @(posedge clk);
    mbist_hold_cycle = cycle;
    mbist_start     <= 1'b0;
    table_unloaded   = 1'b1;
  endtask

  // mbist_done must rise after the start, so it must have fallen at the start.
  task automatic wait_mbist_done(input longint since, input int limit, output int cycles);
    int waited;
    waited = 0;
    while (!(mbist_done && mbist_done_cycle > since)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("mbist_done did not rise within %0d cycles: %s", limit, state_text()));
        finish_fail("the memory test did not finish");
      end
    end
    cycles = int'(mbist_done_cycle - since);
  endtask

  function automatic int macro_index(input string name);
    string kinds [4];
    int    firsts [4];
    kinds  = '{"depth_collar_", "luma_collar_", "chroma_collar_", "table_collar"};
    firsts = '{0, 5, 13, 4};
    for (int kind = 0; kind < 4; kind++) begin
      for (int i = 0; i + kinds[kind].len() <= name.len(); i++) begin
        if (name.substr(i, i + kinds[kind].len() - 1) == kinds[kind]) begin
          if (kind == 3) begin
            return 4;
          end
          if (i + kinds[kind].len() < name.len()) begin
            return firsts[kind] + name.substr(i + kinds[kind].len(), i + kinds[kind].len()).atoi();
          end
        end
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    longint from_cycle;
    longint to_cycle;
    int     pass_beats;
    int     start_beats;
    int     hit_fills;
    int     hit_cycles;
    int     lanes;
    string  source;
    real    rate;

    start_unit("scene_a");
    u_memory.configure(20, 60, 0, 0, 0, 1'b1);
    ready_percent       = 100;
    command_gap_percent = 0;
    load_case("workload");
    pass_beats = 4 * case_regions;

    // warm-up pass
    queue_commands(0, case_commands);
    wait_drained();

    // four passes on hits, timed between the ends of the first and the last
    u_memory.clear_statistics();
    start_beats = beats_received;
    for (int pass = 0; pass < 4; pass++) begin
      queue_commands(0, case_commands);
    end
    while (beats_received < start_beats + pass_beats) begin
      @(posedge clk);
    end
    from_cycle = cycle;
    $display("FIGURE workload_hits_from_ns %0.1f", $realtime);
    wait_drained();
    to_cycle = last_beat_cycle;
    $display("FIGURE workload_hits_to_ns %0.1f", $realtime);
    hit_fills = u_memory.bursts_accepted;
    lanes     = LUMA_LANES;
    source    = "";
    if (lanes == 0) begin
      lanes  = (to_cycle - from_cycle == longint'(3 * case_hit_cycles(8))) ? 8 : 16;
      source = " (no define)";
    end
    hit_cycles = 3 * case_hit_cycles(lanes);
    rate = 3.0 * real'(case_regions) * 1000.0 / real'(to_cycle - from_cycle);
    $display("workload on hits at %0d luma lanes%s: %0d regions in %0d cycles (%0d specified), %0.2f cycles a region, %0d fills",
             lanes, source, 3 * case_regions, to_cycle - from_cycle, hit_cycles,
             real'(to_cycle - from_cycle) / real'(3 * case_regions), hit_fills);
    $display("FIGURE bipred_regions_per_us %0.2f", rate);
    if (hit_fills != 0) begin
      error($sformatf("the passes on hits made %0d fills, although the window stays resident once read", hit_fills));
    end

    // Fewer cycles than specified mean that the unit has more lanes than the
    // bench was built for (BVSP_LUMA_LANES).
    if (to_cycle - from_cycle != longint'(hit_cycles)) begin
      error($sformatf("the passes on hits took %0d cycles, where %0d luma lanes take %0d", to_cycle - from_cycle,
                      lanes, hit_cycles));
    end

    // one pass from an empty cache at fixed memory latencies
    for (int latency = 100; latency <= 200; latency += 100) begin
      register_write(CONTROL, CONTROL_INVALIDATE);
      u_memory.configure(latency, latency, 0, 0, 0, 1'b1);
      u_memory.clear_statistics();
      from_cycle = cycle;
      queue_commands(0, case_commands);
      wait_drained();
      rate = real'(case_regions) * 1000.0 / real'(last_beat_cycle - from_cycle);
      $display("workload with misses at latency %0d: %0d regions in %0d cycles, %0d fills", latency, case_regions,
               last_beat_cycle - from_cycle, u_memory.bursts_accepted);
      $display("FIGURE bipred_regions_per_us_miss%0d %0.2f", latency, rate);
    end
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after the workload");
  endtask

  // ==========================================================================
  // Test: memory test
  // ==========================================================================

  task automatic test_mbist();
    int          cycles;
    int          earlier [logic [31:0]];
    longint      since;
    logic [31:0] data;

    start_unit("scene_a");
    u_memory.configure(5, 40, 20, 20, 0, 1'b1);
    ready_percent = 80;
    load_case("mbist");
    u_memory.clear_statistics();
    queue_commands(0, case_commands);
    wait_drained();
    earlier = u_memory.fetched;

    // started by pin
    wait_cycles(10);
    pulse_mbist_start();
    since = cycle;
    wait_mbist_done(since, 4 * MBIST_LIMIT, cycles);
    $display("memory test started by pin: %0d cycles", cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= MBIST_LIMIT) begin
      error($sformatf("the memory test took %0d cycles", cycles));
    end
    if (mbist_fail !== 1'b0) begin
      error("mbist_fail is set on good macros");
    end
    expect_register(STATUS, STATUS_ALL, STATUS_MBIST_DONE, "status after the memory test");
    expect_register(MBIST_FAIL_MAP, 32'h0001_FFFF, 32'd0, "fail map after a passing test");
    expect_register(MBIST_FIRST_FAIL, 32'h8000_0000, 32'd0, "first fail after a passing test");

    // started by register
    register_write(CONTROL, CONTROL_MBIST_START);
    since = cycle;
    register_read(STATUS, data);
    if ((data & (STATUS_MBIST_RUNNING | STATUS_MBIST_DONE)) != STATUS_MBIST_RUNNING || mbist_done) begin
      error($sformatf("status 0x%08x and mbist_done %b just after a register start", data, mbist_done));
    end
    wait_mbist_done(since, 4 * MBIST_LIMIT, cycles);
    $display("memory test started by register: %0d cycles from the acknowledge", cycles);
    if (cycles >= MBIST_LIMIT || mbist_fail !== 1'b0) begin
      error($sformatf("register-started memory test: %0d cycles, mbist_fail %b", cycles, mbist_fail));
    end
    expect_register(STATUS, STATUS_ALL, STATUS_MBIST_DONE, "status after the second memory test");

    // commands again, from fresh fills
    load_table();
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED | STATUS_MBIST_DONE, "status after the table reload");
    u_memory.clear_statistics();
    queue_commands(0, case_commands);
    wait_drained();
    foreach (earlier[address]) begin
      if (!u_memory.fetched.exists(address)) begin
        error($sformatf("tile 0x%08x was not fetched again after the memory test", address));
      end
    end
  endtask

  task automatic test_mbist_fault();
    string  macro;
    int     address;
    int     stuck_bit;
    int     stuck_value;
    int     index;
    int     cycles;
    longint since;

    if (!$value$plusargs("stuck_macro=%s", macro) || !$value$plusargs("stuck_address=%d", address)
        || !$value$plusargs("stuck_bit=%d", stuck_bit) || !$value$plusargs("stuck_value=%d", stuck_value)) begin
      finish_fail("test=mbist_fault needs +stuck_macro, +stuck_address, +stuck_bit and +stuck_value");
      return;
    end
    index = macro_index(macro);
    if (index < 0 || index > 16 || address < 0 || address > 255) begin
      finish_fail($sformatf("+stuck_macro=%s +stuck_address=%0d names no macro cell", macro, address));
      return;
    end
    $display("expecting macro %0d, address %0d, bit %0d stuck at %0d", index, address, stuck_bit, stuck_value);
    reset_unit();
    expect_register(STATUS, STATUS_ALL, 32'd0, "status after reset");

    for (int start = 0; start < 2; start++) begin
      if (start == 0) begin
        pulse_mbist_start();
      end else begin
        register_write(CONTROL, CONTROL_MBIST_START);
      end
      since = cycle;
      wait_mbist_done(since, 4 * MBIST_LIMIT, cycles);
      $display("memory test with a stuck cell, started by %s: %0d cycles", (start != 0) ? "register" : "pin", cycles);
      if (mbist_fail !== 1'b1) begin
        error("mbist_fail is low with a stuck cell");
      end
      expect_register(STATUS, STATUS_MBIST_DONE | STATUS_MBIST_FAIL | STATUS_MBIST_RUNNING,
                      STATUS_MBIST_DONE | STATUS_MBIST_FAIL, "status with a stuck cell");
      expect_register(MBIST_FAIL_MAP, 32'h0001_FFFF, 32'd1 << index, "fail map with a stuck cell");
      expect_register(MBIST_FIRST_FAIL, 32'h8000_1FFF, {1'b1, 18'd0, 5'(index), 8'(address)},
                      "first fail with a stuck cell");
    end
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic test_random();
    int          variant;
    logic [31:0] data;

    variant = (seed % 2 == 1) ? 1 : 2;
    start_unit("scene_a");
    u_memory.configure(1, 80, 25, 25, 15, 1'b1);
    ready_varying       = 1'b1;
    command_gap_percent = 30;
    u_memory.clear_statistics();
    load_case($sformatf("random%0d_a", variant));
    queue_commands(0, case_commands);
    wait_drained();

    switch_scene("scene_b");
    load_case($sformatf("random%0d_b", variant));
    queue_commands(0, case_commands);
    wait_drained();

    // sticky status
    wait_cycles(20);
    register_read(STATUS, data);
    if (((data & STATUS_AXI_ERROR) != 0) != (u_memory.error_beats > 0)) begin
      error($sformatf("AXI_ERROR reads %0d after %0d error beats", (data & STATUS_AXI_ERROR) != 0, u_memory.error_beats));
    end
    if (((data & STATUS_EMPTY_COMMAND) != 0) != (empty_commands > 0)) begin
      error($sformatf("EMPTY_COMMAND reads %0d after %0d empty commands", (data & STATUS_EMPTY_COMMAND) != 0,
                      empty_commands));
    end
    register_write(STATUS, STATUS_AXI_ERROR | STATUS_EMPTY_COMMAND);
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after clearing the sticky bits");
    $display("random traffic: %0d error beats, %0d empty commands", u_memory.error_beats, empty_commands);
  endtask

  // ==========================================================================
  // Test: picture edges and extreme fields
  // ==========================================================================

  task automatic test_edges();
    start_unit("scene_a");
    u_memory.configure(1, 40, 20, 20, 0, 1'b1);
    ready_varying       = 1'b1;
    command_gap_percent = 20;
    load_case("edges_a");
    require_checked_case();
    queue_commands(0, case_commands);
    wait_drained();
    wait_cycles(10);
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED | STATUS_EMPTY_COMMAND, "status after an empty command");
    register_write(STATUS, STATUS_EMPTY_COMMAND);

    // Regions below the bottom edge give the samples of the last region row,
    // and the memory model rejects any fill of a tile outside the picture.
    load_case("overrun");
    require_checked_case();
    queue_commands(0, case_commands);
    wait_drained();

    switch_scene("scene_b");
    load_case("edges_b");
    require_checked_case();
    queue_commands(0, case_commands);
    wait_drained();
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after the edges of scene b");
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  logic [31:0] parameter_file [6];

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [7];
    int          earlier_count;
    int          after;
    int          fills;
    longint      first_write_cycle;

    reset_unit();

    // values after reset
    expect_register(STATUS, STATUS_ALL, 32'd0, "status after reset");
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'd0, "control reads zero");
    expect_register(MBIST_FAIL_MAP, 32'hFFFF_FFFF, 32'd0, "fail map after reset");
    expect_register(MBIST_FIRST_FAIL, 32'h8000_0000, 32'd0, "first fail after reset");
    unmapped = '{12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'hFFFF_FFFF, 32'd0, "an unmapped address");
    end

    // write and read back
    register_write(PICTURE_SIZE, 32'hFFFF_FFFF);
    expect_register(PICTURE_SIZE, 32'hFFFF_FFFF, 32'h1FFF_1FFF, "picture size");
    register_write(PICTURE_SIZE, 32'h0A5C_1234);
    expect_register(PICTURE_SIZE, 32'hFFFF_FFFF, 32'h0A5C_1234 & 32'h1FFF_1FFF, "picture size");
    for (int view = 0; view < 4; view++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        data = (pattern != 0) ? 32'hFFFF_FFFF : (32'h5A5A_5A5A ^ 32'(view * 32'h0101_0101));
        register_write(LUMA_BASE + 12'(16 * view), data);
        register_write(CHROMA_BASE + 12'(16 * view), ~data);
        register_write(DEPTH_BASE + 12'(16 * view), data ^ 32'h3C3C_3C3C);
        expect_register(LUMA_BASE + 12'(16 * view), 32'hFFFF_FFFF, data & 32'hFFFF_FF80, "luma base");
        expect_register(CHROMA_BASE + 12'(16 * view), 32'hFFFF_FFFF, ~data & 32'hFFFF_FFC0, "chroma base");
        expect_register(DEPTH_BASE + 12'(16 * view), 32'hFFFF_FFFF, (data ^ 32'h3C3C_3C3C) & 32'hFFFF_FF80, "depth base");
      end
    end
    register_write(TABLE_INDEX, 32'h0000_01FF);
    expect_register(TABLE_INDEX, 32'hFFFF_FFFF, 32'h0000_00FF, "table index");
    register_write(MBIST_FAIL_MAP, 32'hFFFF_FFFF);
    register_write(MBIST_FIRST_FAIL, 32'hFFFF_FFFF);
    expect_register(MBIST_FAIL_MAP, 32'hFFFF_FFFF, 32'd0, "fail map is read only");
    expect_register(MBIST_FIRST_FAIL, 32'h8000_0000, 32'd0, "first fail is read only");
    register_write(CONTROL, 32'd0);
    expect_register(STATUS, STATUS_ALL, 32'd0, "status after the register writes");

    // a command before the table is loaded
    load_scene("scene_a");
    program_scene();
    register_write(CONTROL, CONTROL_INVALIDATE);
    u_memory.configure(2, 30, 10, 10, 0, 1'b1);
    ready_percent = 100;
    load_case("registers_unloaded");
    queue_commands(0, 1);
    wait_drained();
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_UNLOADED, "status after a command on an unloaded table");
    register_write(STATUS, 32'd0);
    expect_register(STATUS, STATUS_TABLE_UNLOADED, STATUS_TABLE_UNLOADED, "a write of zero keeps a sticky bit");
    register_write(STATUS, STATUS_TABLE_UNLOADED);
    expect_register(STATUS, STATUS_ALL, 32'd0, "status after clearing TABLE_UNLOADED");
    load_table();
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after loading the table");

    // table index increments and wraps
    write_table_entry(254, table_file[254]);
    expect_register(TABLE_INDEX, 32'hFFFF_FFFF, 32'd255, "table index after a write at 254");
    register_write(TABLE_DATA_LOW, table_file[255][31:0]);
    register_write(TABLE_DATA_HIGH, table_file[255][63:32]);
    expect_register(TABLE_INDEX, 32'hFFFF_FFFF, 32'd0, "table index wraps after 255");

    // empty command
    earlier_count = u_memory.bursts_accepted;
    queue_word(EMPTY_COMMAND);
    wait_drained();
    wait_cycles(20);
    if (u_memory.bursts_accepted != earlier_count) begin
      error("an empty command read memory");
    end
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED | STATUS_EMPTY_COMMAND, "status after an empty command");
    register_write(STATUS, STATUS_EMPTY_COMMAND);

    // error beat, with its data still exact
    load_case("registers_basic");
    u_memory.plant_error(2'd1, 5);
    queue_commands(0, case_commands);
    wait_drained();
    if (!u_memory.target_fired) begin
      error("the planted error beat was never sent");
    end
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED | STATUS_AXI_ERROR, "status after an error beat");
    register_write(STATUS, STATUS_AXI_ERROR);
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after clearing AXI_ERROR");

    // a size write invalidates both caches
    queue_commands(0, case_commands);
    wait_drained();
    register_write(PICTURE_SIZE, {3'd0, 13'(scene_height), 3'd0, 13'(scene_width)});
    u_memory.clear_statistics();
    queue_commands(0, case_commands);
    wait_drained();
    if (u_memory.id_bursts[0] == 0 || u_memory.id_bursts[1] == 0 || u_memory.id_bursts[2] == 0) begin
      error($sformatf("after a picture size write the same commands fetched %0d depth, %0d luma and %0d chroma tiles",
                      u_memory.id_bursts[0], u_memory.id_bursts[1], u_memory.id_bursts[2]));
    end

    // base writes: the same commands read the new pictures, then the old ones again
    $readmemh("tests/cases/registers_params.hex", parameter_file);
    luma_base[0]   = parameter_file[3];
    chroma_base[1] = parameter_file[4];
    depth_base[0]  = parameter_file[5];
    register_write(LUMA_BASE, luma_base[0]);
    register_write(CHROMA_BASE + 12'h010, chroma_base[1]);
    register_write(DEPTH_BASE, depth_base[0]);
    set_planes();
    load_case("registers_swapped");
    queue_commands(0, case_commands);
    wait_drained();
    load_scene("scene_a");
    register_write(LUMA_BASE, luma_base[0]);
    register_write(CHROMA_BASE + 12'h010, chroma_base[1]);
    register_write(DEPTH_BASE, depth_base[0]);
    set_planes();
    load_case("registers_basic");
    queue_commands(0, case_commands);
    wait_drained();

    // writes while commands are in flight take effect between commands
    load_case("registers_flight", "registers_flight_new");
    ready_percent = 25;
    register_write(TABLE_INDEX, parameter_file[0]);
    register_write(TABLE_DATA_LOW, parameter_file[1]);
    earlier_count = commands_accepted;
    queue_commands(0, case_commands);
    while (commands_accepted < earlier_count + 2) begin
      @(posedge clk);
    end
    alternate_address = TABLE_DATA_HIGH;
    alternate_armed   = 1'b1;
    register_write(TABLE_DATA_HIGH, parameter_file[2]);
    wait_drained();
    after = commands_accepted;
    $display("table write in flight: %0d commands before it, %0d after", alternate_commands - earlier_count,
             after - alternate_commands);
    if (alternate_armed || alternate_commands == earlier_count || after == alternate_commands) begin
      error("the table write did not fall between commands");
    end
    use_alternate = 1'b0;
    write_table_entry(int'(parameter_file[0]), table_file[parameter_file[0][7:0]]);
    ready_percent = 100;

    // writes during the memory test wait for its end
    pulse_mbist_start();
    register_read(STATUS, data);
    if ((data & STATUS_MBIST_RUNNING) == 0 || mbist_done) begin
      error($sformatf("status 0x%08x during the memory test", data));
    end
    mbist_in_test = 1'b1;
    register_write(TABLE_INDEX, 32'd0);
    first_write_cycle = write_ack_cycle;
    if (!mbist_done || first_write_cycle < mbist_done_cycle) begin
      error("a register write was acknowledged before the memory test ended");
    end
    for (int entry = 0; entry < 256; entry++) begin
      register_write(TABLE_DATA_LOW, table_file[entry][31:0]);
      register_write(TABLE_DATA_HIGH, table_file[entry][63:32]);
    end
    table_unloaded = 1'b0;
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED | STATUS_MBIST_DONE, "status after writes during the test");
    u_memory.clear_statistics();
    queue_commands(0, case_commands);
    wait_drained();
    fills = u_memory.bursts_accepted;
    if (fills == 0) begin
      error("no fills after the memory test");
    end

    // every register back to its reset value
    register_write(PICTURE_SIZE, 32'h0A5C_1234);
    register_write(TABLE_INDEX, 32'h0000_0077);
    register_write(TABLE_DATA_LOW, 32'hC3A5_5A3C);
    for (int view = 0; view < 4; view++) begin
      data = 32'h9600_0000 + 32'(view * 32'h0111_0000);
      register_write(LUMA_BASE + 12'(16 * view), data | 32'h0000_1080);
      register_write(CHROMA_BASE + 12'(16 * view), data | 32'h0000_2040);
      register_write(DEPTH_BASE + 12'(16 * view), data | 32'h0000_4080);
    end
    expect_register(TABLE_DATA_LOW, 32'hFFFF_FFFF, 32'hC3A5_5A3C, "table data low");
    expect_register(CHROMA_BASE + 12'h030, 32'hFFFF_FFFF, 32'h9933_2040, "chroma base 3");
    reset_unit();
    expect_register(STATUS, STATUS_ALL, 32'd0, "status after the second reset");
    expect_register(PICTURE_SIZE, 32'hFFFF_FFFF, 32'd0, "picture size after reset");
    expect_register(TABLE_INDEX, 32'hFFFF_FFFF, 32'd0, "table index after reset");
    expect_register(TABLE_DATA_LOW, 32'hFFFF_FFFF, 32'd0, "table data low after reset");
    for (int view = 0; view < 4; view++) begin
      expect_register(LUMA_BASE + 12'(16 * view), 32'hFFFF_FFFF, 32'd0, $sformatf("luma base %0d after reset", view));
      expect_register(CHROMA_BASE + 12'(16 * view), 32'hFFFF_FFFF, 32'd0, $sformatf("chroma base %0d after reset", view));
      expect_register(DEPTH_BASE + 12'(16 * view), 32'hFFFF_FFFF, 32'd0, $sformatf("depth base %0d after reset", view));
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  int next_command = 0;

  task automatic run_batch(input int count);
    queue_commands(next_command, count);
    next_command = (next_command + count) % case_commands;
    wait_drained();
  endtask

  // An empty command and a status read wait at the ports as reset ends, so
  // both are taken in the first cycles that the unit can take them. The empty
  // command may set TABLE_UNLOADED, since the table is not loaded after reset.
  task automatic recover(input bit whole_table);
    logic [31:0] data;
    queue_word(EMPTY_COMMAND);
    register_read(STATUS, data);
    if ((data & ~(STATUS_EMPTY_COMMAND | STATUS_TABLE_UNLOADED | STATUS_BUSY) & STATUS_ALL) != 0 || mbist_done
        || mbist_fail) begin
      error($sformatf("status 0x%08x, mbist_done %b, mbist_fail %b right after reset", data, mbist_done, mbist_fail));
    end
    wait_drained(2000);
    program_scene();
    if (whole_table) begin
      load_table();
    end else begin
      write_table_entry(0, table_file[0]);
      table_unloaded = 1'b0;
    end
    register_write(STATUS, STATUS_EMPTY_COMMAND | STATUS_TABLE_UNLOADED);
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after recovery");
    run_batch(3);
  endtask

  // The reset comes at the first beat of a bi-predicted PU of four 8x4
  // regions that hits throughout. Its read slots then still run for three
  // regions or more, so every luma lane is filtering at the first reset edge.
  // The first command after the reset is a PU whose first region is split
  // 4x8, in which lanes 4 to 7 of each row stay idle, and its samples must be
  // exact.
  task automatic reset_in_lanes();
    int saved_ready;
    int target;
    saved_ready   = ready_percent;
    ready_percent = 100;
    load_case("lanes");
    queue_commands(0, 2);
    wait_drained();
    queue_commands(0, 1);
    wait_drained();
    target = beats_received + 1;
    queue_commands(0, 1);
    while (beats_received < target) begin
      @(posedge clk);
    end
    reset_now("in the read slots of 8x4 regions");
    program_scene();
    write_table_entry(0, table_file[0]);
    table_unloaded = 1'b0;
    queue_commands(1, 1);
    wait_drained();
    wait_cycles(10);
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after the first command after a reset");
    ready_percent = saved_ready;
    load_case("reset");
  endtask

  task automatic reset_now(input string when);
    $display("reset %0d at cycle %0d, %s", resets + 1, cycle, when);
    #(period_ns * random_fraction());
    assert_reset();
    release_reset();
  endtask

  task automatic reset_in_handshake(input int phase, input int offset, input bit write);
    logic [31:0] size_word;
    size_word = {3'd0, 13'(scene_height), 3'd0, 13'(scene_width)};
    if (write) begin
      queue_commands(next_command, 4);
      next_command = (next_command + 4) % case_commands;
      while (expected.size() == 0) begin
        @(posedge clk);
      end
    end
    fork
      begin
        logic [31:0] unused;
        bit          completed;
        u_register.access(write, write ? PICTURE_SIZE : STATUS, size_word, unused, completed);
      end
    join_none
    case (phase)
      1: begin
        while (!reg_req) @(posedge clk);
      end
      2: begin
        while (!reg_ack) @(posedge clk);
      end
      3: begin
        while (!reg_ack) @(posedge clk);
        while (reg_req) @(posedge clk);
      end
      default: begin
        while (!reg_ack) @(posedge clk);
        while (reg_ack) @(posedge clk);
      end
    endcase
    repeat (offset) @(posedge clk);
    reset_now($sformatf("register %s, phase %0d, %0d cycles in", write ? "write" : "read", phase, offset));
    recover(1'b0);
  endtask

  // Shift with every clock gate open, one capture cycle, and a reset taken
  // straight from the pin. In shift and capture every flop of a netlist holds
  // chain data, so the functional ports carry no transfers and are not judged
  // until the reset. scan_out is tied low in the RTL and ends a chain in a
  // netlist, so after a flush of constant scan_in longer than every chain it
  // must hold one known value in either view.
  localparam int SCAN_FLUSH  = 4096;  // over twice the longest chain
  localparam int SCAN_STEADY = 64;

  task automatic scan_visit();
    logic [7:0] flushed;
    @(posedge clk);
    ports_judged     = 1'b0;
    u_memory.enabled = 1'b0;
    test_mode   <= 1'b1;
    scan_enable <= 1'b1;
    scan_in     <= 8'(random_next());

    // flush, then a steady scan_out
    repeat (SCAN_FLUSH) @(posedge clk);
    flushed = scan_out;
    repeat (SCAN_STEADY) begin
      @(posedge clk);
      if ($isunknown(scan_out) || scan_out !== flushed) begin
        error($sformatf("scan_out reads %b, then %b, with scan_in held at %b for over %0d shifts", flushed, scan_out,
                        scan_in, SCAN_FLUSH));
        break;
      end
    end

    // random chain contents
    repeat (24) begin
      @(posedge clk);
      scan_in <= 8'(random_next());
    end
    scan_enable <= 1'b0;
    repeat (2) @(posedge clk);
    $display("reset %0d at cycle %0d, in scan mode", resets + 1, cycle);
    #(period_ns * random_fraction());
    ports_judged = 1'b1;
    assert_reset();
    release_reset();
    repeat (2) @(posedge clk);
    test_mode <= 1'b0;
    scan_in   <= 8'd0;
    @(posedge clk);
  endtask

  task automatic test_reset();
    int cycles;
    int target;

    // random start state: the clock runs before any reset, and nothing is judged
    wait_cycles(random_range(2, 20));
    start_unit("scene_a");
    load_case("reset");
    u_memory.configure(2, 50, 20, 20, 0, 1'b1);
    ready_percent       = 60;
    command_gap_percent = 20;

    // in the middle of commands
    for (int round = 0; round < 3; round++) begin
      target = beats_received + random_range(4, 60);
      queue_commands(next_command, 8);
      next_command = (next_command + 8) % case_commands;
      while (beats_received < target && expected.size() + driver_queue.size() > 0) begin
        @(posedge clk);
      end
      reset_now("in the middle of commands");
      recover(1'b0);
    end
    reset_in_lanes();

    // in the middle of an AXI burst
    for (int round = 0; round < 3; round++) begin
      register_write(CONTROL, CONTROL_INVALIDATE);
      queue_commands(next_command, 4);
      next_command = (next_command + 4) % case_commands;
      target = random_range(1, 6);
      while (!u_memory.mid_burst(target) && expected.size() + driver_queue.size() > 0) begin
        @(posedge clk);
      end
      reset_now($sformatf("in an AXI burst after beat %0d", target));
      recover(1'b0);
    end

    // in each phase of a register handshake
    for (int offset = 0; offset < 4; offset++) begin
      reset_in_handshake(1, offset, 1'b1);
    end
    for (int offset = 0; offset < 2; offset++) begin
      reset_in_handshake(1, offset, 1'b0);
      reset_in_handshake(2, offset, 1'b1);
      reset_in_handshake(4, offset, 1'b0);
    end
    for (int offset = 0; offset < 3; offset++) begin
      reset_in_handshake(3, offset, 1'b1);
    end

    // in the middle of the memory test
    pulse_mbist_start();
    wait_cycles(random_range(200, 4000));
    if (mbist_done) begin
      error("the memory test ended before the reset meant to interrupt it");
    end
    reset_now("in the memory test");
    recover(1'b1);
    pulse_mbist_start();
    wait_mbist_done(cycle, 4 * MBIST_LIMIT, cycles);
    if (mbist_fail !== 1'b0) begin
      error("the memory test fails after an interrupted one");
    end
    load_table();
    run_batch(3);

    // with the clock stopped
    queue_commands(next_command, 4);
    next_command = (next_command + 4) % case_commands;
    wait_cycles(random_range(10, 60));
    clock_running = 1'b0;
    #(3.3 * period_ns);
    $display("reset %0d at cycle %0d, with the clock stopped", resets + 1, cycle);
    assert_reset();
    #(2.1 * period_ns);
    check_quiet("clock stopped in reset");
    clock_running = 1'b1;
    release_reset();
    recover(1'b0);

    // in scan mode, then back
    scan_visit();
    reset_now("after scan mode");
    recover(1'b1);

    // twice in a row
    reset_now("twice, first");
    wait_cycles(random_range(1, 3));
    reset_now("twice, second");
    recover(1'b0);
  endtask

  // ==========================================================================
  // Test: review findings
  // ==========================================================================

  task automatic directed_list1_miss();
    int view_l0;
    int view_l1;
    register_write(CONTROL, CONTROL_INVALIDATE);
    load_case("dr2");
    for (int pair = 0; pair < case_commands / 2; pair++) begin
      u_memory.configure(40 + 30 * pair, 60 + 40 * pair, 0, 10, 0, 1'b1);
      queue_commands(2 * pair, 1);
      wait_drained();
      u_memory.clear_statistics();
      queue_commands(2 * pair + 1, 1);
      wait_drained();
      view_l0 = int'(command_file[2 * pair + 2][59:58]);
      view_l1 = int'(command_file[2 * pair + 2][61:60]);
      if (fills_in_plane(1, view_l1) == 0 || fills_in_plane(1, view_l0) != 0) begin
        error($sformatf("list 1 miss: %0d fills of list 0 view %0d and %0d of list 1 view %0d; only list 1 should miss",
                        fills_in_plane(1, view_l0), view_l0, fills_in_plane(1, view_l1), view_l1));
      end
    end
  endtask

  task automatic directed_error_beat();
    logic [31:0] first;
    register_write(CONTROL, CONTROL_INVALIDATE);
    u_memory.configure(50, 50, 0, 0, 0, 1'b1);
    u_memory.plant_error(2'd1, 2);
    u_memory.clear_statistics();
    load_case("dr4");
    queue_commands(0, 1);
    wait_drained();
    first = u_memory.target_address;
    if (!u_memory.target_fired || u_memory.target_followers == 0) begin
      error($sformatf("error beat: fired %0d with %0d later ID 1 bursts outstanding; the case needs at least one",
                      u_memory.target_fired, u_memory.target_followers));
    end
    expect_register(STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, "AXI_ERROR after an error beat");
    register_write(STATUS, STATUS_AXI_ERROR);

    // The failed line may be fetched again inside the first command, once
    // the requests that waited for it have read it, so fetches are counted
    // from the error beat on.
    queue_commands(0, 1);
    wait_drained();
    if (!u_memory.fetched.exists(first) || u_memory.fetched[first] < 2) begin
      error($sformatf("the line of failed fill 0x%08x was not fetched again", first));
    end
  endtask

  // The tile of the other plane in the same texture line
  function automatic logic [31:0] line_partner(input logic [1:0] id, input logic [31:0] address);
    for (int view = 0; view < 4; view++) begin
      if (id == 2'd1 && address >= luma_base[view] && address < luma_base[view] + 32'(u_memory.plane_bytes[1])) begin
        return chroma_base[view] + (address - luma_base[view]) / 2;
      end
      if (id == 2'd2 && address >= chroma_base[view] && address < chroma_base[view] + 32'(u_memory.plane_bytes[2])) begin
        return luma_base[view] + (address - chroma_base[view]) * 2;
      end
    end
    return address;
  endfunction

  // The first command fills lines that the second never names. An error beat
  // on a fill of the second leaves only its own line invalid, so repeating
  // both commands fetches that line alone.
  task automatic directed_error_line(input logic [1:0] id);
    logic [31:0] failed;
    logic [31:0] partner;
    int          refetches;
    register_write(CONTROL, CONTROL_INVALIDATE);
    u_memory.configure(30, 50, 0, 0, 0, 1'b1);
    load_case("error_lines");
    queue_commands(0, 1);
    wait_drained();
    u_memory.plant_error(id, (id == 2'd2) ? 1 : 3);
    u_memory.clear_statistics();
    queue_commands(1, 1);
    wait_drained();
    failed  = u_memory.target_address;
    partner = line_partner(id, failed);
    if (!u_memory.target_fired) begin
      error($sformatf("the error beat planted on ARID %0d was never sent", id));
      return;
    end
    refetches = u_memory.fetched[failed] - 1;
    expect_register(STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, $sformatf("AXI_ERROR after an error beat on ARID %0d", id));
    register_write(STATUS, STATUS_AXI_ERROR);

    u_memory.clear_statistics();
    queue_commands(0, 2);
    wait_drained();
    foreach (u_memory.fetched[address]) begin
      if (address != failed && address != partner) begin
        error($sformatf("tile 0x%08x was fetched again, although only the line of the failed ARID %0d fill 0x%08x was left invalid",
                        address, id, failed));
      end
    end
    if (u_memory.fetched.exists(failed)) begin
      refetches += u_memory.fetched[failed];
    end
    if (refetches == 0) begin
      error($sformatf("the line of the failed ARID %0d fill 0x%08x was not fetched again", id, failed));
    end
  endtask

  task automatic directed_mbist_refill();
    int          earlier [logic [31:0]];
    int          cycles;
    longint      since;
    register_write(CONTROL, CONTROL_INVALIDATE);
    u_memory.configure(3, 40, 20, 20, 0, 1'b1);
    load_case("dr6");
    u_memory.clear_statistics();
    queue_commands(0, case_commands);
    wait_drained();
    earlier = u_memory.fetched;
    register_write(CONTROL, CONTROL_MBIST_START);
    since = cycle;
    table_unloaded = 1'b1;
    wait_mbist_done(since, 4 * MBIST_LIMIT, cycles);
    if (mbist_fail !== 1'b0) begin
      error("memory test fails");
    end
    expect_register(STATUS, STATUS_TABLE_LOADED, 32'd0, "the table is marked unloaded by the memory test");
    load_table();
    u_memory.clear_statistics();
    queue_commands(0, case_commands);
    wait_drained();
    foreach (earlier[address]) begin
      if (!u_memory.fetched.exists(address)) begin
        error($sformatf("tile 0x%08x was not fetched again after the memory test", address));
      end
    end
  endtask

  task automatic directed_start_mid_command(input bit level, input int first);
    longint start_cycle;
    longint drain_cycle;
    int     cycles;
    bit     pending;
    logic [31:0] data;

    queue_commands(first, 12);
    target_wait(commands_accepted + 5);
    wait_cycles(random_range(0, 7));
    @(posedge clk);
    mbist_start <= 1'b1;
    @(posedge clk);
    start_cycle      = cycle;
    mbist_hold_cycle = cycle;
    driver_paused    = 1'b1;
    if (!level) begin
      mbist_start <= 1'b0;
    end
    wait_cycles(3);
    table_unloaded = 1'b1;
    while (expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start_cycle > 200000) begin
        finish_fail("the accepted commands did not drain");
      end
    end
    drain_cycle = cycle;
    pending     = presenting;
    wait_mbist_done(start_cycle, 200000, cycles);
    $display("start as a %s: drain %0d cycles, then the test %0d cycles", level ? "level" : "pulse",
             drain_cycle - start_cycle, mbist_done_cycle - drain_cycle);
    if (mbist_done_cycle - drain_cycle >= MBIST_LIMIT || mbist_fail !== 1'b0) begin
      error($sformatf("memory test after the drain: %0d cycles, mbist_fail %b", mbist_done_cycle - drain_cycle, mbist_fail));
    end
    if (level) begin
      repeat (300) begin
        @(posedge clk);
        if (!mbist_done) begin
          error("a start held high ran a second memory test");
          break;
        end
      end
      register_read(STATUS, data);
      if ((data & (STATUS_MBIST_RUNNING | STATUS_MBIST_DONE)) != STATUS_MBIST_DONE) begin
        error($sformatf("status 0x%08x with the start held high after the test", data));
      end
      mbist_start <= 1'b0;
    end

    // the command held at the port runs on the unloaded table
    while (presenting || expected.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(10);
    expect_register(STATUS, STATUS_TABLE_UNLOADED | STATUS_TABLE_LOADED, pending ? STATUS_TABLE_UNLOADED : 32'd0,
                    "table marks after the memory test");
    register_write(STATUS, STATUS_TABLE_UNLOADED);
    load_table();
    driver_paused = 1'b0;
    wait_drained();
  endtask

  // The last region of the case needs fills, and its fill beats wait behind
  // the read slots of the sub-blocks queued ahead of it (up to 14), which
  // hit. The regions before it are given twice, because at 16 lanes the slots
  // drain one region a command nearly as fast as the intake issues them. The
  // case must hold m_axi_rready low for most of the limit, or it no longer
  // tests the limit.
  task automatic directed_rready_limit();
    int saved;
    int reached;
    int limit;
    register_write(CONTROL, CONTROL_INVALIDATE);
    u_memory.configure(2, 4, 0, 0, 0, 1'b1);
    ready_varying       = 1'b0;
    ready_percent       = 100;
    command_gap_percent = 0;
    load_case("rready");
    queue_commands(0, case_commands - 1);
    wait_drained();
    saved          = rready_low_max;
    rready_low_max = 0;
    queue_commands(0, case_commands - 1);
    queue_commands(0, case_commands);
    wait_drained();
    reached        = rready_low_max;
    rready_low_max = (saved > reached) ? saved : reached;
    limit          = (LUMA_LANES == 8) ? RREADY_LOW_8 : RREADY_LOW_16;
    $display("m_axi_rready low for %0d cycles behind a full request queue, limit %0d", reached, limit);
    if (3 * reached < 2 * limit) begin
      error($sformatf("m_axi_rready was low for only %0d cycles behind a full request queue, under two thirds of %0d",
                      reached, limit));
    end
  endtask

  task automatic target_wait(input int count);
    while (commands_accepted < count) begin
      @(posedge clk);
    end
  endtask

  task automatic test_directed();
    start_unit("scene_a");
    ready_percent = 60;
    directed_list1_miss();
    directed_error_beat();
    for (int id = 0; id < 3; id++) begin
      directed_error_line(2'(id));
    end
    ready_varying = 1'b1;
    directed_mbist_refill();
    u_memory.configure(2, 40, 10, 10, 0, 1'b1);
    load_case("dr7");
    command_gap_percent = 0;
    ready_varying       = 1'b0;
    ready_percent       = 50;
    directed_start_mid_command(1'b0, 0);
    directed_start_mid_command(1'b1, 12);
    directed_rready_limit();
  endtask

  // ==========================================================================
  // Test: every cache line
  // ==========================================================================

  // Texture set of a luma or chroma tile, or -1 for any other address
  function automatic int texture_set(input logic [31:0] address);
    int tiles_per_row;
    int tile;
    tiles_per_row = (scene_width + 15) / 16;
    tile          = -1;
    for (int view = 0; view < 4; view++) begin
      if (address >= luma_base[view] && address < luma_base[view] + 32'(u_memory.plane_bytes[1])) begin
        tile = int'((address - luma_base[view]) / 128);
      end
      if (address >= chroma_base[view] && address < chroma_base[view] + 32'(u_memory.plane_bytes[2])) begin
        tile = int'((address - chroma_base[view]) / 64);
      end
    end
    if (tile < 0) begin
      return -1;
    end
    return 8 * ((tile / tiles_per_row) % 4) + (tile % tiles_per_row) % 8;
  endfunction

  // The luma tile that names a texture line
  function automatic logic [31:0] line_key(input logic [31:0] address);
    for (int view = 0; view < 4; view++) begin
      if (address >= chroma_base[view] && address < chroma_base[view] + 32'(u_memory.plane_bytes[2])) begin
        return line_partner(2'd2, address);
      end
    end
    return address;
  endfunction

  // The sweep names four tiles in every texture set and one in every depth
  // line, under a table of its own, so the first pass fetches each tile once.
  // An error beat on a late fill of each ID leaves its own line invalid, so
  // the second pass fetches those lines again and the third hits throughout.
  // A request that probes a failed tile while its way is still pinned takes
  // another way of the set and replaces a valid line there, which is fetched
  // again in either pass. Whether that happens depends on the order of probes
  // and fills, so each failed texture line allows one such line of its own
  // set, and no more.
  task automatic test_resident();
    logic [31:0] failed  [3];
    logic [31:0] partner [3];
    int          earlier [logic [31:0]];
    int          total   [logic [31:0]];
    int          spare   [32];
    int          replaced [logic [31:0]];
    bit          failed_lines [logic [31:0]];
    logic [31:0] key;
    int          set;
    bit          allowed;

    reset_unit();
    load_scene("scene_a");
    $readmemh("tests/cases/resident_table.hex", table_file);
    program_scene();
    register_write(CONTROL, CONTROL_INVALIDATE);
    load_table();
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after start-up");
    u_memory.configure(5, 60, 10, 10, 0, 1'b1);
    ready_varying       = 1'b1;
    command_gap_percent = 10;
    load_case("resident");

    // cold, with error beats on late fills
    u_memory.clear_statistics();
    u_memory.fail_number = '{60, 100, 127};
    u_memory.fail_beat   = '{5, 3, 2};
    queue_commands(0, case_commands);
    wait_drained();
    $display("first pass: %0d depth, %0d luma and %0d chroma fills", u_memory.id_bursts[0], u_memory.id_bursts[1],
             u_memory.id_bursts[2]);
    for (int id = 0; id < 3; id++) begin
      if (u_memory.fail_number[id] >= 0) begin
        error($sformatf("the error beat planted on ARID %0d was never sent", id));
        return;
      end
    end
    for (int id = 0; id < 3; id++) begin
      failed[id]  = u_memory.failed_address[id];
      partner[id] = line_partner(2'(id), failed[id]);
    end
    earlier = u_memory.fetched;
    if (earlier.size() != 64 + 128 + 128) begin
      error($sformatf("the first pass fetched %0d tiles, not the 64 depth tiles and 128 texture lines", earlier.size()));
    end
    foreach (earlier[address]) begin
      allowed = 1'b0;
      for (int id = 0; id < 3; id++) begin
        allowed |= address == failed[id] || address == partner[id];
      end
      if (allowed && earlier[address] > 2) begin
        error($sformatf("tile 0x%08x of a failed line was fetched %0d times in the first pass", address,
                        earlier[address]));
      end
    end
    expect_register(STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, "AXI_ERROR after the error beats");
    register_write(STATUS, STATUS_AXI_ERROR);

    // the failed lines again
    u_memory.clear_statistics();
    queue_commands(0, case_commands);
    wait_drained();
    for (int id = 0; id < 3; id++) begin
      if (earlier[failed[id]] + (u_memory.fetched.exists(failed[id]) ? u_memory.fetched[failed[id]] : 0) < 2) begin
        error($sformatf("the line of the failed ARID %0d fill 0x%08x was not fetched again", id, failed[id]));
      end
    end

    // at most one replaced line in the set of each failed texture line
    for (int entry = 0; entry < 32; entry++) begin
      spare[entry] = 0;
    end
    for (int id = 1; id < 3; id++) begin
      key = line_key(failed[id]);
      if (!failed_lines.exists(key)) begin
        failed_lines[key] = 1'b1;
        spare[texture_set(key)]++;
      end
    end
    total = earlier;
    foreach (u_memory.fetched[address]) begin
      total[address] = (total.exists(address) ? total[address] : 0) + u_memory.fetched[address];
    end
    foreach (total[address]) begin
      allowed = 1'b0;
      for (int id = 0; id < 3; id++) begin
        allowed |= address == failed[id] || address == partner[id];
      end
      if (allowed || (total[address] == 1 && earlier.exists(address))) begin
        continue;
      end
      key = line_key(address);
      set = texture_set(address);
      if (total[address] == 2 && set >= 0 && !replaced.exists(key) && spare[set] > 0) begin
        replaced[key] = set;
        spare[set]--;
        $display("the line of tile 0x%08x, in set %0d with a failed line, was replaced and fetched again", key, set);
      end
      if (total[address] != 2 || !replaced.exists(key)) begin
        error($sformatf("tile 0x%08x (texture set %0d) was fetched %0d times in the first two passes, although only the lines of fills 0x%08x, 0x%08x and 0x%08x failed, and one more line of the set of each failed texture line may be replaced",
                        address, set, total[address], failed[0], failed[1], failed[2]));
      end
    end

    // all resident again
    u_memory.clear_statistics();
    queue_commands(0, case_commands);
    wait_drained();
    if (u_memory.bursts_accepted != 0) begin
      error($sformatf("the last pass made %0d depth, %0d luma and %0d chroma fills", u_memory.id_bursts[0],
                      u_memory.id_bursts[1], u_memory.id_bursts[2]));
    end
    expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after the sweep");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = clock_running ? ~clk : 1'b0;
    end
  end

  // The register clock has no edge in common with clk. Its period is an odd
  // number of quarter clk periods (9 to 15) and it starts a sixteenth of a
  // period in, so its edges fall only at odd sixteenths of the clk period, at
  // least 62 ps from every clk edge at 1 ns for the whole run. An edge of each
  // clock in one time step would leave the synchronizers' sample to the order
  // of evaluation, which differs between the RTL and a netlist.
  localparam real REGISTER_CLEARANCE_NS = 0.05;

  initial begin
    int run_seed;
    int quarters;
    real clk_period_ns;
    run_seed      = 1;
    clk_period_ns = 1.0;
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    quarters           = 9 + 2 * (run_seed % 4);
    register_period_ns = clk_period_ns * real'(quarters) / 4.0;
    $display("register clock %0.3f ns", register_period_ns);
    #(clk_period_ns / 16.0);
    forever begin
      #(register_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(reg_clk) begin
    real half;
    real phase;
    half  = period_ns / 2.0;
    phase = $realtime - half * $floor($realtime / half);
    if ($realtime > 0.0 && (phase < REGISTER_CLEARANCE_NS || half - phase < REGISTER_CLEARANCE_NS)) begin
      finish_fail($sformatf("a register clock edge at %0.3f ns lies within %0.3f ns of a clk edge", $realtime,
                            REGISTER_CLEARANCE_NS));
    end
  end

  // watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    finish_fail($sformatf("watchdog: %0d us passed; %s", WATCHDOG_US, state_text()));
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    random_state       = 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491;
    u_memory.seed(seed + 1000);
    u_memory.load("tests/cases/memory.hex");
    rst_n = (test_name == "reset") ? 1'b1 : 1'b0;
    $display("test %s, seed %0d, clk %0.3f ns, BVSP_LUMA_LANES %0d (0 when not defined)", test_name, seed, period_ns,
             LUMA_LANES);
    if (LUMA_LANES != 0 && LUMA_LANES != 8 && LUMA_LANES != 16) begin
      finish_fail($sformatf("BVSP_LUMA_LANES is %0d, not 8 or 16", LUMA_LANES));
    end

    case (test_name)
      "workload":    test_workload();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "random":      test_random();
      "edges":       test_edges();
      "registers":   test_registers();
      "reset":       test_reset();
      "directed":    test_directed();
      "resident":    test_resident();
      default:       finish_fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_test();
  end

endmodule
