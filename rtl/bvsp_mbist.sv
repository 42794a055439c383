// ============================================================================
// bvsp_mbist.sv : March C- controller for every macro
// ============================================================================

module bvsp_mbist #(
  parameter int MACROS = 17
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic              start_pin,
  input  logic              start_register,
  input  logic              unit_idle,
  output logic              busy,
  output logic              invalidate,
  output logic              table_unload,

  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_map,
  output logic              first_fail_valid,
  output logic [4:0]        first_fail_macro,
  output logic [7:0]        first_fail_address,

  output logic              bist_active,
  output logic              bist_clear,
  output logic              bist_ce,
  output logic              bist_write,
  output logic [7:0]        bist_address,
  output logic              bist_value,
  output logic              bist_checker,
  input  logic [MACROS-1:0] collar_fail_flag,
  input  logic [MACROS-1:0] collar_fail_pulse
);

  // ==========================================================================
  // Timing of the sequence
  // ==========================================================================

  // Commands may still be accepted on the first edges after the hold rises,
  // so the idle flag is trusted only after SETTLE_CYCLES.
  localparam int SETTLE_CYCLES = 4;

  // Last operation to fail flag in its collar is three edges, and the first
  // failure capture here two more.
  localparam int DRAIN_CYCLES  = 7;

  // Broadcast address to registered fail pulses
  localparam int FAIL_DELAY    = 4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT_IDLE,
    PREPARE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic        gated_clk;
  logic        start_pin_sample;
  logic        start_pin_last;
  logic        start_event;
  logic        unit_idle_sample;
  logic [2:0]  wait_count;
  logic [7:0]  address_count;
  logic [2:0]  element;
  logic        second;
  logic        background;
  logic        two_operations;
  logic        descending;
  logic        operation_write;
  logic        operation_value;
  logic        last_address;
  logic        last_element;
  logic        last_operation;
  logic [7:0]  address_pipe [FAIL_DELAY];
  logic [MACROS-1:0] fail_pulse_sample;
  logic [4:0]  lowest_failing;

  // ==========================================================================
  // Start
  // ==========================================================================

  // The pin counts on its rising level, so a held level starts one test
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pin_sample <= 1'b0;
      start_pin_last   <= 1'b0;
    end else begin
      start_pin_sample <= start_pin;
      start_pin_last   <= start_pin_sample;
    end
  end

  assign start_event = (start_pin_sample & ~start_pin_last) | start_register;

  bvsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | start_event | reset),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  assign busy = (state != IDLE);

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign two_operations  = (element != 3'd0) && (element != 3'd5);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign operation_write = (element == 3'd0) || second;
  assign operation_value = two_operations & (element[0] ^ ~second);
  assign last_address    = (address_count == 8'hFF);
  assign last_element    = (element == 3'd5);
  assign last_operation  = last_address & last_element & background;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state            <= IDLE;
      unit_idle_sample <= 1'b0;
      wait_count       <= '0;
      address_count    <= '0;
      element          <= '0;
      second           <= 1'b0;
      background       <= 1'b0;
      invalidate       <= 1'b0;
      table_unload     <= 1'b0;
    end else begin
      unit_idle_sample <= unit_idle;
      invalidate       <= 1'b0;
      table_unload     <= 1'b0;
      case (state)
        IDLE: begin
          if (start_event) begin
            state      <= SETTLE;
            wait_count <= '0;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (unit_idle_sample) begin
            state        <= PREPARE;
            invalidate   <= 1'b1;
            table_unload <= 1'b1;
          end
        end

        PREPARE: begin
          state         <= RUN;
          address_count <= '0;
          element       <= '0;
          second        <= 1'b0;
          background    <= 1'b0;
        end

        RUN: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second        <= 1'b0;
            address_count <= address_count + 8'd1;
            if (last_address) begin
              element <= last_element ? 3'd0 : element + 3'd1;
              if (last_element) begin
                background <= ~background;
              end
            end
          end
          if (last_operation && (!two_operations || second)) begin
            state      <= DRAIN;
            wait_count <= '0;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Broadcast, first stage
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bist_active  <= 1'b0;
      bist_clear   <= 1'b0;
      bist_ce      <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= '0;
      bist_value   <= 1'b0;
      bist_checker <= 1'b0;
    end else begin
      bist_active  <= (state == PREPARE) || (state == RUN) || ((state == DRAIN) && (wait_count != 3'(DRAIN_CYCLES - 1)));
      bist_clear   <= (state == PREPARE);
      bist_ce      <= (state == RUN);
      bist_write   <= (state == RUN) && operation_write;
      bist_address <= descending ? ~address_count : address_count;
      bist_value   <= operation_value;
      bist_checker <= background;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < FAIL_DELAY; i++) begin
        address_pipe[i] <= '0;
      end
      fail_pulse_sample <= '0;
    end else begin
      address_pipe[0] <= bist_address;
      for (int i = 1; i < FAIL_DELAY; i++) begin
        address_pipe[i] <= address_pipe[i-1];
      end
      fail_pulse_sample <= collar_fail_pulse;
    end
  end

  // Lowest macro index wins when several fail on one read
  always_comb begin
    lowest_failing = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fail_pulse_sample[m]) begin
        lowest_failing = 5'(m);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      done               <= 1'b0;
      fail               <= 1'b0;
      first_fail_valid   <= 1'b0;
      first_fail_macro   <= '0;
      first_fail_address <= '0;
    end else if (state == IDLE) begin
      if (start_event) begin
        done               <= 1'b0;
        fail               <= 1'b0;
        first_fail_valid   <= 1'b0;
        first_fail_macro   <= '0;
        first_fail_address <= '0;
      end
    end else begin
      if (!first_fail_valid && (fail_pulse_sample != '0)) begin
        first_fail_valid   <= 1'b1;
        first_fail_macro   <= lowest_failing;
        first_fail_address <= address_pipe[FAIL_DELAY-1];
      end
      if ((state == DRAIN) && (wait_count == 3'(DRAIN_CYCLES - 1))) begin
        done <= 1'b1;
        fail <= |collar_fail_flag;
      end
    end
  end

  assign fail_map = collar_fail_flag;

endmodule
