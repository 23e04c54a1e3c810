// Clocks and reset sequence

module mps_clocks (
  input  logic       clk_core,
  input  logic       div_sync,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic       rst_h_n,
  input  logic       rst_dfi_n,
  output logic       clk_h,
  output logic       clk_dfi,
  output logic [1:0] phase,
  output logic       h_phase0,
  output logic       h_reset,
  output logic       req_stop,
  output logic       req_flush,
  output logic       pick_hold,
  output logic       resetting
);

  localparam logic [6:0] DRAIN_CYCLES = 7'd20;
  localparam logic [6:0] FLUSH_CYCLES = 7'd4;
  localparam logic [6:0] HOLD_CYCLES = 7'd96;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    FLUSH,
    HOLD
  } sequence_state_t;

  logic [1:0] phase_q;
  logic       enable_h;
  logic       enable_dfi;

  // Phase counter
  // No reset reaches the counter, so a reset of one domain never shifts the divided clocks.
  always_ff @(posedge clk_core) begin
    if (div_sync) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign phase = phase_q;

  // Divider gates
  // The pulse opens both gates straight from the port, so all three clocks rise on the next core edge.
  assign enable_h = phase_q[0] | div_sync;
  assign enable_dfi = (phase_q == 2'd3) | div_sync;

  mps_clock_gate u_gate_h (
    .clk         (clk_core),
    .enable      (enable_h),
    .test_enable (scan_mode),
    .gated_clk   (clk_h)
  );

  mps_clock_gate u_gate_dfi (
    .clk         (clk_core),
    .enable      (enable_dfi),
    .test_enable (scan_mode),
    .gated_clk   (clk_dfi)
  );

  // clk_h phase
  always_ff @(posedge clk_h) begin
    h_phase0 <= (phase_q == 2'd3);
  end

  // Reset synchronizers
  logic core_reset;
  logic dfi_reset;

  mps_reset_sync u_sync_core (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  mps_reset_sync u_sync_h (
    .clk     (clk_h),
    .reset_n (rst_h_n),
    .reset   (h_reset)
  );

  mps_reset_sync u_sync_dfi (
    .clk     (clk_dfi),
    .reset_n (rst_dfi_n),
    .reset   (dfi_reset)
  );

  // Sample every synchronized reset
  // The synchronizers assert at any time, so each one enters the sequence through a single flop, and
  // every register below sees an assertion at the same core edge.
  logic core_reset_seen_q;
  logic h_reset_seen_q;
  logic dfi_reset_seen_q;

  always_ff @(posedge clk_core) begin
    core_reset_seen_q <= core_reset;
    h_reset_seen_q <= h_reset;
    dfi_reset_seen_q <= dfi_reset;
  end

  // Stretch the core reset
  logic [1:0] stretch_q;
  logic       core_reset_long;

  always_ff @(posedge clk_core) begin
    if (core_reset_seen_q) begin
      stretch_q <= 2'd3;
    end else if (stretch_q != 2'd0) begin
      stretch_q <= stretch_q - 2'd1;
    end
  end

  assign core_reset_long = core_reset_seen_q | (stretch_q != 2'd0);

  // Reset sequence
  logic            any_reset;
  sequence_state_t state_q;
  sequence_state_t state_next;
  logic [6:0]      count_q;
  logic [6:0]      count_next;

  assign any_reset = core_reset_long | h_reset_seen_q | dfi_reset_seen_q;

  // The flush starts and ends only after a phase 0 or phase 2 cycle, so every clk_h register sees each change once.
  // Every state names its next state, and an unknown state at power-up falls into the drain.
  // The drain counts the stop cycle, in which the sampled reset already holds the picks, as its first.
  always_comb begin
    state_next = DRAIN;
    count_next = DRAIN_CYCLES - 7'd2;
    case (state_q)
      RUN: begin
        if (!any_reset) begin
          state_next = RUN;
          count_next = count_q;
        end
      end
      DRAIN: begin
        if (count_q == 7'd0 && !phase_q[0]) begin
          state_next = FLUSH;
          count_next = FLUSH_CYCLES - 7'd1;
        end else begin
          count_next = count_q - {6'd0, count_q != 7'd0};
        end
      end
      FLUSH: begin
        if (count_q == 7'd0 && !phase_q[0] && !any_reset) begin
          state_next = HOLD;
          count_next = HOLD_CYCLES;
        end else begin
          state_next = FLUSH;
          count_next = count_q - {6'd0, count_q != 7'd0};
        end
      end
      HOLD: begin
        if (!any_reset && count_q > 7'd1) begin
          state_next = HOLD;
          count_next = count_q - 7'd1;
        end else if (!any_reset) begin
          state_next = RUN;
          count_next = count_q;
        end
      end
    endcase
  end

  // Sequence registers
  logic stop_q;
  logic hold_q;

  always_ff @(posedge clk_core) begin
    state_q <= state_next;
    count_q <= count_next;
    stop_q <= (state_next == DRAIN) || (state_next == FLUSH);
    req_flush <= (state_next == FLUSH);
    hold_q <= (state_next != RUN);
    resetting <= (state_next == FLUSH) || (state_next == HOLD);
  end

  // Stop from the sampled resets
  // They act in the cycle after the assertion, one cycle before the sequence's own registers follow.
  assign req_stop = stop_q | any_reset;
  assign pick_hold = hold_q | any_reset;

endmodule
