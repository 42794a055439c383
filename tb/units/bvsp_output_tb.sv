// ============================================================================
// bvsp_output_tb.sv : unit testbench of the output buffer
// ============================================================================

`timescale 1ns / 1ps

module bvsp_output_tb #(
  parameter int LUMA_LANES = 8
);

  localparam int REGIONS = 4;
  localparam int ENTRIES = 4 * REGIONS;

  // Luma columns 0 to 3 of both rows and chroma columns 0 and 1 of both planes
  localparam logic [191:0] LEFT_HALF = {16'h0000, 16'hffff, 16'h0000, 16'hffff,
                                        32'h0000_0000, 32'hffff_ffff, 32'h0000_0000, 32'hffff_ffff};

  // Luma row 2k and Cb, taken from the row 2k beat at 8 lanes
  localparam logic [191:0] FIRST_ROW = {32'h0000_0000, 32'hffff_ffff,
                                        64'h0000_0000_0000_0000, 64'hffff_ffff_ffff_ffff};

  // ==========================================================================
  // Clock, options and ports
  // ==========================================================================

  // Inputs hold their value for an edge from SETTLE before it until HOLD
  // after it, and carry random values for the rest of the cycle, in place of
  // the unknown values of a settling path. A register that samples at any
  // other time than the rising edge then takes a random value.
  localparam realtime HOLD   = 0.05ns;
  localparam realtime SETTLE = 0.30ns;

  logic clk = 1'b0;
  always #0.5ns clk = ~clk;

  int seed       = 1;
  int cycles     = 20000;
  int max_errors = 10;

  logic         reset;
  logic         scan_enable;
  logic         beat_valid;
  logic [191:0] beat_data;
  logic [1:0]   beat_row_pair;
  logic         beat_row;
  logic         beat_split;
  logic         beat_half;
  logic         beat_last;
  logic         beat_command_last;
  logic         pred_valid;
  logic         pred_ready;
  logic [191:0] pred_data;
  logic         pred_last;
  logic         out_credit;
  logic         idle;

  // Run figures
  int transfers;
  int regions_out;
  int credit_pulses;
  int resets;
  int full_cycles;
  int split_beats;
  int entry_reads [ENTRIES];
  int errors;

  bvsp_output #(
    .LUMA_LANES (LUMA_LANES)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_row_pair     (beat_row_pair),
    .beat_row          (beat_row),
    .beat_split        (beat_split),
    .beat_half         (beat_half),
    .beat_last         (beat_last),
    .beat_command_last (beat_command_last),
    .pred_valid        (pred_valid),
    .pred_ready        (pred_ready),
    .pred_data         (pred_data),
    .pred_last         (pred_last),
    .out_credit        (out_credit),
    .idle              (idle)
  );

  // ==========================================================================
  // Inputs for the next edge
  // ==========================================================================

  typedef struct packed {
    logic         reset;
    logic         valid;
    logic [191:0] data;
    logic [1:0]   row_pair;
    logic         row;
    logic         split;
    logic         half;
    logic         last;
    logic         command_last;
    logic         ready;
  } inputs_t;

  inputs_t next;

  function automatic logic [191:0] random_beat();
    logic [191:0] value;
    for (int word = 0; word < 6; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic drive_unsettled();
    reset             = 1'($urandom());
    beat_valid        = 1'($urandom());
    beat_data         = random_beat();
    beat_row_pair     = 2'($urandom());
    beat_row          = 1'($urandom());
    beat_split        = 1'($urandom());
    beat_half         = 1'($urandom());
    beat_last         = 1'($urandom());
    beat_command_last = 1'($urandom());
    pred_ready        = 1'($urandom());
  endtask

  task automatic drive_settled();
    reset             = next.reset;
    beat_valid        = next.valid;
    beat_data         = next.data;
    beat_row_pair     = next.row_pair;
    beat_row          = next.row;
    beat_split        = next.split;
    beat_half         = next.half;
    beat_last         = next.last;
    beat_command_last = next.command_last;
    pred_ready        = next.ready;
  endtask

  // ==========================================================================
  // Beat source
  // ==========================================================================

  // The source sends the row groups of one region at a time in slot order
  // and starts a region only with a region credit, as the texture cache does.
  int credits;
  int slot;
  int slots;
  bit region_split;
  bit region_command_last;
  int reset_left;

  localparam int ISSUE_PERCENT [4] = '{100, 100, 60, 30};
  localparam int READY_PERCENT [4] = '{100, 50, 10, 0};

  int issue_percent;
  int ready_percent;

  task automatic start_region();
    region_split        = 1'($urandom());
    region_command_last = ($urandom() % 3) == 0;
    slots               = (region_split ? 8 : 4) * (LUMA_LANES == 8 ? 2 : 1);
    slot                = 0;
  endtask

  task automatic choose_inputs();
    int group;

    next       = '0;
    next.data  = random_beat();
    next.ready = ($urandom() % 100) < ready_percent;

    // Reset of 4 to 8 cycles, with random beats that must never come out
    if (reset_left == 0 && $urandom() % 1500 == 0) begin
      reset_left = 4 + $urandom() % 5;
      resets++;
    end
    if (reset_left > 0) begin
      reset_left--;
      next.reset    = 1'b1;
      next.valid    = 1'($urandom());
      next.row_pair = 2'($urandom());
      next.row      = LUMA_LANES == 8 ? 1'($urandom()) : 1'b0;
      next.split    = 1'($urandom());
      next.half     = 1'($urandom());
      next.last     = 1'($urandom());
      credits = REGIONS;
      start_region();
      return;
    end

    if (slot == 0 && credits == 0) begin
      return;
    end
    if (($urandom() % 100) >= issue_percent) begin
      return;
    end
    if (slot == 0) begin
      credits--;
    end

    // Row groups: half, then k, then row at 8 lanes
    group = LUMA_LANES == 8 ? slot / 2 : slot;
    next.valid        = 1'b1;
    next.row          = LUMA_LANES == 8 ? 1'(slot % 2) : 1'b0;
    next.row_pair     = 2'(group % 4);
    next.half         = region_split && group >= 4;
    next.split        = region_split;
    next.last         = slot == slots - 1;
    next.command_last = region_command_last;

    slot++;
    if (slot == slots) begin
      start_region();
    end
  endtask

  // ==========================================================================
  // Model
  // ==========================================================================

  // State after the last edge, from the rules of the output buffer
  bit                       known;
  logic [ENTRIES-1:0]       present_left;
  logic [ENTRIES-1:0]       present_right;
  logic [191:0]             entry [ENTRIES];
  logic [191:0]             assembly;
  logic [REGIONS-1:0]       command_last_of;
  int                       write_region;
  int                       head;
  bit                       model_valid;
  logic [191:0]             model_data;
  bit                       model_last;
  bit                       model_region_end;
  bit                       model_credit;

  task automatic update_model();
    bit           transfer;
    bit           load;
    bit           write;
    int           target;
    logic [191:0] data;

    if (next.reset) begin
      known            = 1'b1;
      present_left     = '0;
      present_right    = '0;
      write_region     = 0;
      head             = 0;
      model_valid      = 1'b0;
      model_last       = 1'b0;
      model_region_end = 1'b0;
      model_credit     = 1'b0;
      return;
    end
    if (!known) begin
      return;
    end

    // Read side
    transfer     = model_valid && next.ready;
    model_credit = transfer && model_region_end;
    load         = present_left[head] && present_right[head] && (!model_valid || next.ready);
    if (transfer) begin
      transfers++;
      regions_out += int'(model_region_end);
    end
    if (load) begin
      model_valid      = 1'b1;
      model_data       = entry[head];
      model_region_end = head % 4 == 3;
      model_last       = head % 4 == 3 && command_last_of[head / 4];
      present_left[head]  = 1'b0;
      present_right[head] = 1'b0;
      entry_reads[head]++;
      head = (head + 1) % ENTRIES;
    end else if (next.ready) begin
      model_valid = 1'b0;
    end

    // Write side
    write  = next.valid && (LUMA_LANES == 16 || next.row);
    target = 4 * write_region + int'(next.row_pair);
    data   = next.data;
    if (LUMA_LANES == 8) begin
      data = (assembly & FIRST_ROW) | (next.data & ~FIRST_ROW);
      if (next.valid && !next.row) begin
        assembly = next.data;
      end
    end
    if (write) begin
      if (!next.split || !next.half) begin
        if (present_left[target]) begin
          $display("ERROR source overran entry %0d (left half)", target);
          errors++;
        end
        entry[target]        = (entry[target] & ~LEFT_HALF) | (data & LEFT_HALF);
        present_left[target] = 1'b1;
      end
      if (!next.split || next.half) begin
        if (present_right[target]) begin
          $display("ERROR source overran entry %0d (right half)", target);
          errors++;
        end
        entry[target]         = (entry[target] & LEFT_HALF) | (data & ~LEFT_HALF);
        present_right[target] = 1'b1;
      end
      split_beats += int'(next.split);
    end
    if (next.valid) begin
      command_last_of[write_region] = next.command_last;
      if (next.last) begin
        write_region = (write_region + 1) % REGIONS;
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void mismatch(input int cycle, input string what);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  task automatic check_outputs(input int cycle);
    if (!known) begin
      return;
    end
    if (pred_valid !== model_valid) begin
      mismatch(cycle, $sformatf("pred_valid %b, expected %b", pred_valid, model_valid));
    end
    if (model_valid && pred_data !== model_data) begin
      mismatch(cycle, $sformatf("entry %0d: pred_data %h, expected %h", (head + ENTRIES - 1) % ENTRIES,
                                pred_data, model_data));
    end
    if (model_valid && pred_last !== model_last) begin
      mismatch(cycle, $sformatf("pred_last %b, expected %b", pred_last, model_last));
    end
    if (out_credit !== model_credit) begin
      mismatch(cycle, $sformatf("out_credit %b, expected %b", out_credit, model_credit));
    end

    // Idle is not judged in the cycle of a credit with the buffer empty
    if ((present_left != '0 || present_right != '0 || model_valid) && idle !== 1'b0) begin
      mismatch(cycle, "idle with the buffer holding a beat");
    end
    if (present_left == '0 && present_right == '0 && !model_valid && !model_credit && idle !== 1'b1) begin
      mismatch(cycle, "not idle with the buffer empty");
    end

    credit_pulses += int'(out_credit === 1'b1);
    if (out_credit === 1'b1) begin
      credits++;
    end
    // The head beat waits in the pred_data register, so 15 entries is full
    if ($countones(present_left & present_right) == ENTRIES - 1) begin
      full_cycles++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int reads_least;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));

    scan_enable   = 1'b0;
    known         = 1'b0;
    reset_left    = 6;
    credits       = REGIONS;
    issue_percent = 100;
    ready_percent = 100;
    start_region();
    next       = '0;
    next.reset = 1'b1;
    drive_settled();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #HOLD;
      drive_unsettled();
      #(1.0ns - HOLD - SETTLE);

      check_outputs(cycle);

      // Rates change every 250 cycles, from full rate to long stalls
      if (cycle % 250 == 0) begin
        issue_percent = ISSUE_PERCENT[$urandom() % 4];
        ready_percent = READY_PERCENT[$urandom() % 4];
      end
      choose_inputs();
      drive_settled();
      update_model();
    end

    // Coverage of the run
    reads_least = entry_reads[0];
    for (int index = 1; index < ENTRIES; index++) begin
      reads_least = entry_reads[index] < reads_least ? entry_reads[index] : reads_least;
    end
    $display("lanes %0d, seed %0d: %0d cycles, %0d beats, %0d regions, %0d credits, %0d split beats written, %0d resets, %0d cycles full, each entry read at least %0d times",
             LUMA_LANES, seed, cycles, transfers, regions_out, credit_pulses, split_beats, resets, full_cycles, reads_least);
    if (reads_least < 20 || full_cycles == 0 || resets < 2 || split_beats == 0) begin
      $display("ERROR run too short to judge the buffer");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS bvsp_output lanes %0d seed %0d", LUMA_LANES, seed);
    end else begin
      $display("UNIT FAIL bvsp_output lanes %0d seed %0d: %0d errors", LUMA_LANES, seed, errors);
    end
    $finish;
  end

endmodule
