// ============================================================================
// bvsp_luma_filter_tb.sv : unit testbench of one luma lane
// ============================================================================

`timescale 1ns / 1ps

module bvsp_luma_filter_tb;

  // Coefficients fL of the luma filter, one row a fraction
  localparam int COEFFICIENT [4][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0},
    '{-1, 4, -10, 58, 17,  -5, 1,  0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{ 0, 1,  -5, 17, 58, -10, 4, -1}
  };

  // ==========================================================================
  // Clock, options and ports
  // ==========================================================================

  // Inputs hold their value for an edge from SETTLE before it until HOLD
  // after it, and carry random values for the rest of the cycle, in place of
  // the unknown values of a settling path.
  localparam realtime HOLD   = 0.05ns;
  localparam realtime SETTLE = 0.30ns;

  logic clk = 1'b0;
  always #0.5ns clk = ~clk;

  int seed       = 1;
  int cycles     = 20000;
  int max_errors = 10;

  logic        reset;
  logic        scan_enable;
  logic        enable;
  logic [1:0]  frac;
  logic [63:0] window;
  logic [15:0] prediction;

  // Run figures
  int results;
  int reset_cycles_enabled;
  int resets_held;
  int resets_in_flight;
  int first_after_reset;
  int lowest;
  int highest;
  int errors;

  bvsp_luma_filter dut (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .enable      (enable),
    .frac        (frac),
    .window      (window),
    .prediction  (prediction)
  );

  // ==========================================================================
  // Inputs for the next edge
  // ==========================================================================

  typedef struct packed {
    logic        reset;
    logic        enable;
    logic [1:0]  frac;
    logic [63:0] window;
  } inputs_t;

  inputs_t next;

  function automatic logic [63:0] random_window();
    logic [63:0] value;
    logic [7:0]  high;
    logic [7:0]  low;
    int          shape;

    value = {$urandom(), $urandom()};
    shape = $urandom() % 8;

    // Extremes: every tap at 0 or 255, split by the sign of its coefficient,
    // which is the same for every fraction
    if (shape < 3) begin
      high = shape == 1 ? 8'd0 : 8'd255;
      low  = shape == 0 ? 8'd0 : 8'd255;
      for (int k = 0; k < 8; k++) begin
        value[8*k +: 8] = COEFFICIENT[2][k] > 0 ? high : low;
      end
    end
    return value;
  endfunction

  task automatic drive_unsettled();
    reset  = 1'($urandom());
    enable = 1'($urandom());
    frac   = 2'($urandom());
    window = {$urandom(), $urandom()};
  endtask

  task automatic drive_settled();
    reset  = next.reset;
    enable = next.enable;
    frac   = next.frac;
    window = next.window;
  endtask

  // ==========================================================================
  // Model
  // ==========================================================================

  function automatic logic [15:0] filter(input logic [63:0] taps, input logic [1:0] fraction);
    int sum;
    sum = 0;
    for (int k = 0; k < 8; k++) begin
      sum += COEFFICIENT[fraction][k] * int'(taps[8*k +: 8]);
    end
    return 16'(sum);
  endfunction

  // A result reaches prediction at the second edge after its enable. An
  // enable taken at an edge in reset is dropped there, and prediction holds
  // its value in every other cycle.
  bit          stage_valid;
  bit          stage_known;
  logic [15:0] stage;
  bit          prediction_known;
  logic [15:0] expected;
  bit          reset_edge;

  task automatic update_model();
    if (stage_valid) begin
      expected         = stage;
      prediction_known = stage_known;
      results++;
    end
    stage_valid = !next.reset && next.enable;
    reset_edge  = next.reset;
    if (next.enable) begin
      stage       = filter(next.window, next.frac);
      stage_known = 1'b1;
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_output(input int cycle);
    string when;
    when = reset_edge ? " after an edge in reset" : "";
    if (prediction_known && prediction !== expected) begin
      errors++;
      if (errors <= max_errors) begin
        $display("ERROR cycle %0d%s: prediction %0d, expected %0d", cycle, when, $signed(prediction), $signed(expected));
      end
    end
    if (prediction_known) begin
      lowest  = $signed(expected) < lowest ? $signed(expected) : lowest;
      highest = $signed(expected) > highest ? $signed(expected) : highest;
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Each step sets the inputs of one edge
  int reset_left;
  bit reset_enabled;
  bit was_reset;

  task automatic choose_inputs();
    next.window = random_window();
    next.frac   = 2'($urandom());
    next.enable = ($urandom() % 100) < 60;
    next.reset  = 1'b0;

    // Reset of 1 to 8 cycles, in three of four with enable high throughout
    if (reset_left == 0 && $urandom() % 40 == 0) begin
      reset_left    = 1 + $urandom() % 8;
      reset_enabled = ($urandom() % 4) != 0;
      resets_held      += int'(prediction_known && !stage_valid);
      resets_in_flight += int'(stage_valid);
    end
    if (reset_left > 0) begin
      reset_left--;
      next.reset  = 1'b1;
      next.enable = reset_enabled || 1'($urandom());
      reset_cycles_enabled += int'(next.enable);
    end else if (was_reset && next.enable) begin
      first_after_reset++;
    end
    was_reset = next.reset;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));

    scan_enable      = 1'b0;
    stage_valid      = 1'b0;
    stage_known      = 1'b0;
    prediction_known = 1'b0;
    lowest           = 0;
    highest          = 0;
    reset_left       = 4;
    reset_enabled    = 1'b1;
    next             = '0;
    next.reset       = 1'b1;
    drive_settled();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #HOLD;
      drive_unsettled();
      #(1.0ns - HOLD - SETTLE);

      check_output(cycle);
      choose_inputs();
      drive_settled();
      update_model();
    end

    $display("seed %0d: %0d cycles, %0d results from %0d to %0d, %0d enabled cycles in reset, %0d resets with a result held, %0d with one in flight, %0d enables in the first cycle after reset",
             seed, cycles, results, lowest, highest, reset_cycles_enabled, resets_held, resets_in_flight,
             first_after_reset);
    if (lowest != -6120 || highest != 22440 || resets_held < 20 || resets_in_flight < 20 || first_after_reset < 20) begin
      $display("ERROR run too short to judge the lane");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS bvsp_luma_filter seed %0d", seed);
    end else begin
      $display("UNIT FAIL bvsp_luma_filter seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
