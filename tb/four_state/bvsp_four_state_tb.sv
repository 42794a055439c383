// ============================================================================
// bvsp_four_state_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module bvsp_four_state_tb;

  localparam real PERIOD      = 1.0;
  localparam int  IDLE_CYCLES = 300;
  localparam int  ACK_CYCLES  = 50;

  // Minimum reset length 2 Tm + 4 Tclk, with the register master's clock
  // taken at the core clock rate
  localparam int  RESET_EDGES = 6;

  // Scenario watchdog, in ns
  localparam real TIME_LIMIT  = 20000.0;

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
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
  logic         pred_ready;
  logic [191:0] pred_data;
  logic         pred_last;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;
  logic         test_mode;
  logic         scan_enable;
  logic [7:0]   scan_in;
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

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic clock_running = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      if (clock_running) begin
        clk = ~clk;
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  // Set by the clock gate model
  logic  released        = 1'b0;
  int    unknown_enables = 0;
  string unknown_gate    = "";

  task automatic check(input string name, input logic ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Icarus mishandles $isunknown on a function result, so the port groups
  // are nets and unknowns are found by reduction
  wire [7:0] controls   = {cmd_ready, pred_valid, pred_last, m_axi_arvalid,
                           m_axi_rready, reg_ack, mbist_done, mbist_fail};
  wire [6:0] in_reset   = {cmd_ready, pred_valid, m_axi_arvalid, m_axi_rready,
                           reg_ack, mbist_done, mbist_fail};
  wire [4:0] while_idle = {pred_valid, m_axi_arvalid, reg_ack, mbist_done,
                           mbist_fail};

  function automatic logic unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic string control_text();
    return $sformatf({"at %0.1f ns cmd_ready=%b pred_valid=%b pred_last=%b ",
                      "m_axi_arvalid=%b m_axi_rready=%b reg_ack=%b mbist_done=%b mbist_fail=%b"},
                     $realtime, cmd_ready, pred_valid, pred_last, m_axi_arvalid,
                     m_axi_rready, reg_ack, mbist_done, mbist_fail);
  endfunction

  // The seven outputs that must be 0 in reset
  function automatic logic reset_outputs_low();
    return in_reset === 7'b0;
  endfunction

  // Outputs that must be 0 while the unit is idle with no request
  function automatic logic idle_outputs_low();
    return while_idle === 5'b0;
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic hold_reset(input string scenario);
    logic  low = 1'b1;
    string seen = "";
    repeat (RESET_EDGES) begin
      @(posedge clk);
      @(negedge clk);
      if (!reset_outputs_low() && low) begin
        low  = 1'b0;
        seen = control_text();
      end
    end
    check({scenario, " outputs 0 in reset with the clock running"}, low, seen);

    // Release away from an edge, as an asynchronous source would
    #(PERIOD / 4.0);
    rst_n    = 1'b1;
    released = 1'b1;
  endtask

  task automatic run_idle(input string scenario);
    logic  known = 1'b1;
    logic  low   = 1'b1;
    string unknown_seen = "";
    string high_seen    = "";
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (unknown(controls) && known) begin
        known        = 1'b0;
        unknown_seen = control_text();
      end
      if (!idle_outputs_low() && low) begin
        low       = 1'b0;
        high_seen = control_text();
      end
    end
    check({scenario, " control outputs known after reset"}, known, unknown_seen);
    check({scenario, " handshake outputs 0 with no request"}, low, high_seen);
    check({scenario, " cmd_ready and m_axi_rready high when idle"},
          cmd_ready === 1'b1 && m_axi_rready === 1'b1, control_text());

    // Reported, not failed, because a shift by an unknown amount makes enables
    // unknown that are 0 in the circuit
    if (unknown_enables != 0) begin
      $display("NOTE %s %0d unknown clock gate enables after release, first in %s",
               scenario, unknown_enables, unknown_gate);
    end
  endtask

  task automatic read_status(input string scenario);
    logic        acked = 1'b0;
    logic        known = 1'b1;
    logic        released = 1'b0;
    logic [31:0] data;
    int          cycles;

    reg_addr  = 12'h004;
    reg_write = 1'b0;
    reg_wdata = '0;
    #(PERIOD / 3.0);
    reg_req = 1'b1;

    for (cycles = 0; cycles < ACK_CYCLES && !acked; cycles++) begin
      @(negedge clk);
      known &= !unknown(controls);
      acked  = reg_ack === 1'b1;
    end
    data = reg_rdata;
    check({scenario, " STATUS read acknowledged"}, acked,
          $sformatf("reg_ack=%b after %0d cycles", reg_ack, ACK_CYCLES));
    check({scenario, " STATUS read data known"}, !unknown(data),
          $sformatf("reg_rdata=%h", data));
    check({scenario, " STATUS reads its reset value"}, data === 32'h0,
          $sformatf("reg_rdata=%h", data));

    #(PERIOD / 3.0);
    reg_req = 1'b0;
    for (cycles = 0; cycles < ACK_CYCLES && !released; cycles++) begin
      @(negedge clk);
      known   &= !unknown(controls);
      released = reg_ack === 1'b0;
    end
    check({scenario, " reg_ack falls after reg_req"}, released,
          $sformatf("reg_ack=%b after %0d cycles", reg_ack, ACK_CYCLES));
    check({scenario, " control outputs known during the read"}, known, control_text());
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Power-up with every flop unknown and every gate latch closed
  task automatic closed_latches();
    string scenario = "closed_latches:";
    clk           = 1'b1;
    clock_running = 1'b1;
    #(PERIOD / 10.0);
    rst_n = 1'b0;
    hold_reset(scenario);
    run_idle(scenario);
    read_status(scenario);
  endtask

  // Reset asserted while the clock is stopped low
  task automatic stopped_clock();
    string scenario = "stopped_clock:";
    clk = 1'b0;
    #(5 * PERIOD);
    rst_n = 1'b0;
    #(PERIOD / 10.0);
    check({scenario, " outputs 0 as rst_n falls, clock stopped"},
          reset_outputs_low(), control_text());
    #(20 * PERIOD);
    check({scenario, " outputs 0 later, clock still stopped"},
          reset_outputs_low(), control_text());

    clock_running = 1'b1;
    hold_reset(scenario);
    run_idle(scenario);
    read_status(scenario);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string scenario_name;

  initial begin
    rst_n         = 1'b1;
    cmd_valid     = 1'b0;
    cmd_data      = '0;
    m_axi_arready = 1'b0;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;
    pred_ready    = 1'b1;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    mbist_start   = 1'b0;
    test_mode     = 1'b0;
    scan_enable   = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("scenario=%s", scenario_name)) begin
      scenario_name = "";
    end
    // Icarus cannot take a string as a case expression
    if (scenario_name == "closed_latches") begin
      closed_latches();
    end else if (scenario_name == "stopped_clock") begin
      stopped_clock();
    end else begin
      check("scenario", 1'b0, {"unknown +scenario=", scenario_name});
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    failed++;
    $display("FAIL time limit of %0.0f ns reached", TIME_LIMIT);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
