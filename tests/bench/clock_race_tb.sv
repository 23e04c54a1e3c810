// Reset sequence of the clock unit netlist with late flop inputs

`timescale 1ns/1ps

module clock_race_tb;
  import late_inputs_pkg::*;

  localparam int DRAIN_CYCLES     = 20;
  localparam int FLUSH_LEAST      = 4;
  localparam int HOLD_CYCLES      = 96;
  localparam int RELEASE_LIMIT    = 10;
  localparam int SEQUENCE_LIMIT   = 400;
  localparam int POWER_UP_CYCLES  = 300;
  localparam real SAMPLE_AHEAD_NS = 0.020;

  // The sequence must come out the same whichever flops see their input late, except that a
  // reset asserted within late_ns of an edge may be seen one edge later as a whole.
  string patterns[$] = '{"", "*", "state", "count", "stop", "flush", "hold", "resetting", "stretch",
                         "seen", "sync", "!state", "!count", "!seen"};
  int    ahead_ps[$] = '{5, 25, 45, 80, 400, 1000};
  string reset_names[3] = '{"rst_core_n", "rst_h_n", "rst_dfi_n"};

  logic       clk_core   = 0;
  logic       div_sync   = 0;
  logic       rst_core_n = 1;
  logic       rst_h_n    = 1;
  logic       rst_dfi_n  = 1;
  wire        clk_h;
  wire        clk_dfi;
  wire  [1:0] phase;
  wire        h_phase0;
  wire        h_reset;
  wire        req_stop;
  wire        req_flush;
  wire        pick_hold;
  wire        resetting;

  mps_clocks dut (
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .rst_core_n (rst_core_n),
    .rst_h_n    (rst_h_n),
    .rst_dfi_n  (rst_dfi_n),
    .clk_h      (clk_h),
    .clk_dfi    (clk_dfi),
    .phase      (phase),
    .h_phase0   (h_phase0),
    .h_reset    (h_reset),
    .req_stop   (req_stop),
    .req_flush  (req_flush),
    .pick_hold  (pick_hold),
    .resetting  (resetting)
  );

  // Core clock
  // cycle counts rising edges, and the cycle that starts at edge n is cycle n. The outputs are
  // sampled SAMPLE_AHEAD_NS before each rising edge, as the unit's readers see them.
  real    period_ns = 1.111;
  longint cycle     = 0;
  longint sync_cycle = -1;
  event   before_edge;

  initial begin
    real    requested;
    longint period_ps;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    period_ps = longint'(period_ns * 1000.0);
    period_ns = period_ps / 1000.0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0 - SAMPLE_AHEAD_NS);
      ->before_edge;
      #(SAMPLE_AHEAD_NS);
      cycle++;
      clk_core = 1;
      #((period_ps / 2) / 1000.0);
      clk_core = 0;
    end
  end

  function automatic int phase_of(longint n);
    return int'((n - sync_cycle) % 4);
  endfunction

  // Record of the outputs
  typedef struct {
    bit pick_hold;
    bit req_stop;
    bit req_flush;
    bit resetting;
  } sample_t;

  sample_t samples [longint];
  int      unknown_samples = 0;
  int      phase_misses    = 0;

  always @(before_edge) begin
    sample_t s;
    if ($isunknown({pick_hold, req_stop, req_flush, resetting}) && sync_cycle >= 0 && cycle > sync_cycle + POWER_UP_CYCLES)
      unknown_samples++;
    s.pick_hold = pick_hold === 1'b1;
    s.req_stop  = req_stop === 1'b1;
    s.req_flush = req_flush === 1'b1;
    s.resetting = resetting === 1'b1;
    samples[cycle] = s;
    if (sync_cycle >= 0 && cycle >= sync_cycle && phase !== 2'(phase_of(cycle)))
      phase_misses++;
  end

  function automatic bit idle(longint n);
    return samples.exists(n) && !samples[n].pick_hold && !samples[n].req_stop && !samples[n].req_flush
           && !samples[n].resetting;
  endfunction

  // Cases and their count
  int cases_passed = 0;
  int cases_failed = 0;
  int late_stops   = 0;
  int printed_by [string];
  int failed_by [string];
  int run_by [string];
  string case_name;
  string case_key;
  bit    case_failed;

  // Print the first miss of a case, for the first few cases of each reset and pattern
  function automatic void miss(string what);
    if (!case_failed) begin
      cases_failed++;
      if (printed_by[case_key] < 3)
        $display("ERROR %0.3f ns cycle %0d: %s: %s", $realtime, cycle, case_name, what);
      printed_by[case_key]++;
    end
    case_failed = 1;
  endfunction

  function automatic string pattern_label(string pattern);
    return (pattern == "") ? "none" : pattern;
  endfunction

  task automatic set_reset(int which, logic value);
    case (which)
      0: rst_core_n = value;
      1: rst_h_n    = value;
      default: rst_dfi_n = value;
    endcase
  endtask

  // Judge one sequence
  // The reset was asserted in cycle asserted, ahead_ns before its end, and released in cycle
  // released. window_ns is how close to an edge a late sampling flop can miss it.
  function automatic void judge(longint asserted, real ahead_ns, real window_ns, longint released);
    longint stop;
    longint flush;
    longint flush_due;
    longint flush_last;
    longint run;

    // Find the stop
    for (longint n = asserted - 2; n <= asserted; n++)
      if (!idle(n))
        miss($sformatf("the unit was not idle in cycle %0d before the assertion", n));
    stop = -1;
    for (longint n = asserted; n < asserted + SEQUENCE_LIMIT && stop < 0; n++)
      if (samples.exists(n) && samples[n].pick_hold)
        stop = n;
    if (stop < 0) begin
      miss("pick_hold never rose");
      return;
    end
    if (stop == asserted + 2 && ahead_ns < window_ns)
      late_stops++;
    else if (stop != asserted + 1)
      miss($sformatf("pick_hold rose %0d cycles after the cycle of the assertion, expected 1", stop - asserted));
    if (!samples[stop].req_stop)
      miss($sformatf("req_stop low in the stop cycle, in which pick_hold rose"));
    if (samples[stop - 1].req_stop)
      miss("req_stop rose before pick_hold");

    // Count the drain
    flush_due = stop + DRAIN_CYCLES;
    while (phase_of(flush_due - 1) % 2 != 0)
      flush_due++;
    flush = -1;
    for (longint n = stop; n < stop + SEQUENCE_LIMIT && flush < 0; n++)
      if (samples.exists(n) && samples[n].req_flush)
        flush = n;
    if (flush < 0) begin
      miss("req_flush never rose");
      return;
    end
    if (flush != flush_due)
      miss($sformatf("req_flush rose %0d cycles after the stop, expected %0d (after the phase %0d cycle)",
                     flush - stop, flush_due - stop, phase_of(flush_due - 1)));
    for (longint n = stop; n < flush; n++) begin
      if (!samples[n].pick_hold || !samples[n].req_stop) begin
        miss($sformatf("pick_hold or req_stop low in drain cycle %0d", n - stop + 1));
        break;
      end
      if (samples[n].resetting) begin
        miss($sformatf("resetting high in drain cycle %0d", n - stop + 1));
        break;
      end
    end

    // Follow the flush
    flush_last = flush;
    while (samples.exists(flush_last + 1) && samples[flush_last + 1].req_flush)
      flush_last++;
    if (flush_last - flush + 1 < FLUSH_LEAST)
      miss($sformatf("the flush lasted %0d cycles, fewer than %0d", flush_last - flush + 1, FLUSH_LEAST));
    if (phase_of(flush_last) % 2 != 0)
      miss($sformatf("the flush ended after a phase %0d cycle", phase_of(flush_last)));
    if (flush_last < released)
      miss($sformatf("the flush ended in cycle %0d, before the release in cycle %0d", flush_last, released));
    if (flush_last + 1 > released + RELEASE_LIMIT && flush_last - flush + 1 > FLUSH_LEAST + 1)
      miss($sformatf("the flush ended %0d cycles after the release", flush_last + 1 - released));
    for (longint n = flush; n <= flush_last; n++)
      if (!samples[n].pick_hold || !samples[n].req_stop || !samples[n].resetting) begin
        miss("pick_hold, req_stop or resetting low in the flush");
        break;
      end

    // Follow the hold
    run = flush_last + 1 + HOLD_CYCLES;
    for (longint n = flush_last + 1; n < run; n++)
      if (!samples.exists(n) || !samples[n].pick_hold || samples[n].req_stop || samples[n].req_flush
          || !samples[n].resetting) begin
        miss($sformatf("hold cycle %0d of %0d is not pick_hold and resetting alone", n - flush_last, HOLD_CYCLES));
        break;
      end
    if (!idle(run))
      miss($sformatf("the unit was not idle %0d cycles after the flush", HOLD_CYCLES));
  endfunction

  // Run one case
  task automatic run_case(int which, int wanted_phase, int ahead, string pattern, int low_cycles);
    longint asserted;
    longint released;
    real    ahead_ns;
    int     waited;

    case_name = $sformatf("%s in phase %0d, %0d ps before the edge, late flops %s", reset_names[which],
                          wanted_phase, ahead, pattern_label(pattern));
    case_key = {reset_names[which], " late flops ", pattern_label(pattern)};
    if (!printed_by.exists(case_key))
      printed_by[case_key] = 0;
    case_failed = 0;
    set_pattern(pattern);
    ahead_ns = ahead / 1000.0;

    // Assert in a cycle of the wanted phase
    repeat (4) @(posedge clk_core);
    do @(posedge clk_core); while (phase_of(cycle) != wanted_phase);
    asserted = cycle;
    #(period_ns - ahead_ns);
    set_reset(which, 1'b0);

    // Release in the middle of a cycle
    repeat (low_cycles) @(posedge clk_core);
    #(period_ns / 2.0);
    released = cycle + 1;
    set_reset(which, 1'b1);

    // Wait for the unit to settle
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(idle(cycle - 1) && idle(cycle - 2) && cycle > released + 4) && waited < SEQUENCE_LIMIT);
    repeat (3) @(posedge clk_core);

    judge(asserted, ahead_ns, (pattern == "") ? 0.0 : late_ns, released);
    if (!case_failed)
      cases_passed++;
    else
      failed_by[case_key]++;
    run_by[case_key]++;
    samples.delete();
  endtask

  initial begin
    int low_cycles;
    $display("clock race test, clk_core period %0.3f ns, late inputs %0.0f ps", period_ns, late_ns * 1000.0);

    // Power up under all resets, with one div_sync pulse
    #0.2;
    rst_core_n = 0;
    rst_h_n    = 0;
    rst_dfi_n  = 0;
    repeat (6) @(posedge clk_core);
    #(period_ns / 8.0);
    div_sync   = 1;
    sync_cycle = cycle + 1;
    @(posedge clk_core);
    #(period_ns / 8.0);
    div_sync = 0;
    repeat (POWER_UP_CYCLES / 2) @(posedge clk_core);
    #(period_ns / 2.0);
    rst_core_n = 1;
    rst_h_n    = 1;
    rst_dfi_n  = 1;
    repeat (POWER_UP_CYCLES) @(posedge clk_core);
    if (!idle(cycle - 1))
      $display("ERROR the unit is not idle %0d cycles after the power-up resets", POWER_UP_CYCLES);
    samples.delete();
    $display("power-up done, divided clocks from cycle %0d", sync_cycle);

    // Sweep each pattern over resets, phases and positions
    low_cycles = 12;
    foreach (patterns[p]) begin
      int failed_before;
      failed_before = cases_failed;
      for (int which = 0; which < 3; which++)
        for (int wanted_phase = 0; wanted_phase < 4; wanted_phase++)
          foreach (ahead_ps[a]) begin
            run_case(which, wanted_phase, ahead_ps[a], patterns[p], low_cycles);
            low_cycles = (low_cycles == 12) ? 40 : 12;
          end
      $display("late flops %s: %0d cases, %0d failed", pattern_label(patterns[p]), 3 * 4 * ahead_ps.size(),
               cases_failed - failed_before);
    end

    // Summarize by reset and pattern
    foreach (patterns[p])
      for (int which = 0; which < 3; which++) begin
        string key;
        key = {reset_names[which], " late flops ", pattern_label(patterns[p])};
        $display("SUMMARY %s: %0d cases, %0d failed", key, run_by.exists(key) ? run_by[key] : 0,
                 failed_by.exists(key) ? failed_by[key] : 0);
      end
    $display("%0d stops came one cycle late, from an assertion within %0.0f ps of an edge", late_stops, late_ns * 1000.0);
    if (unknown_samples > 0) begin
      $display("ERROR %0d samples of the outputs unknown after the power-up", unknown_samples);
      cases_failed++;
    end
    if (phase_misses > 0) begin
      $display("ERROR the phase output missed the counted phase in %0d cycles", phase_misses);
      cases_failed++;
    end
    $display("clock race test: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed == 0) begin
      $display("CLOCK RACE TEST PASS");
      $finish;
    end else begin
      $display("CLOCK RACE TEST FAIL");
      $fatal(1, "clock race test failed");
    end
  end

endmodule
