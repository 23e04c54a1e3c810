// Stop of the reset sequence at the ports

`timescale 1ns/1ps

module reset_stop_tb;
  import mps_tb_pkg::*;

  localparam int DRAIN_CYCLES    = 20;
  localparam int FLUSH_LEAST     = 4;
  localparam int LOW_CYCLES      = 8;
  localparam int PICKS_BEFORE    = 16;
  localparam int WAIT_LIMIT      = 3000;
  localparam real SAMPLE_AHEAD_NS = 0.020;

  string reset_names[3] = '{"rst_core_n", "rst_h_n", "rst_dfi_n"};
  real   positions[3]   = '{0.10, 0.50, 0.90};    // share of the core cycle at which the reset falls

  // Ports of the block
  logic         clk_core   = 0;
  logic         rst_core_n = 1;
  logic         rst_h_n    = 1;
  logic         rst_dfi_n  = 1;
  logic         div_sync   = 0;
  logic         scan_mode  = 0;
  logic         scan_en    = 0;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

  wire          host_cmd_valid;
  wire  [63:0]  host_cmd;
  wire          host_cmd_ready;
  wire          host_wdata_valid;
  wire  [255:0] host_wdata;
  wire          host_wdata_last;
  wire          host_wdata_ready;
  wire          host_rdata_valid;
  wire  [255:0] host_rdata;
  wire  [15:0]  host_rdata_tag;
  wire          host_rdata_last;
  wire          host_rdata_ready;

  wire          axil_awvalid;
  wire  [11:0]  axil_awaddr;
  wire          axil_awready;
  wire          axil_wvalid;
  wire  [31:0]  axil_wdata;
  wire  [3:0]   axil_wstrb;
  wire          axil_wready;
  wire          axil_bvalid;
  wire  [1:0]   axil_bresp;
  wire          axil_bready;
  wire          axil_arvalid;
  wire  [11:0]  axil_araddr;
  wire          axil_arready;
  wire          axil_rvalid;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rready;

  wire  [3:0]   media_cmd_valid;
  wire  [3:0]   media_cmd_write;
  wire  [127:0] media_cmd_addr;
  wire  [23:0]  media_cmd_tag;
  wire          media_wrdata_valid;
  wire  [511:0] media_wrdata;
  wire          media_rddata_valid;
  wire  [511:0] media_rddata;
  wire  [5:0]   media_rddata_tag;

  trieste_mps dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .rst_h_n            (rst_h_n),
    .rst_dfi_n          (rst_dfi_n),
    .div_sync           (div_sync),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .host_cmd_valid     (host_cmd_valid),
    .host_cmd           (host_cmd),
    .host_cmd_ready     (host_cmd_ready),
    .host_wdata_valid   (host_wdata_valid),
    .host_wdata         (host_wdata),
    .host_wdata_last    (host_wdata_last),
    .host_wdata_ready   (host_wdata_ready),
    .host_rdata_valid   (host_rdata_valid),
    .host_rdata         (host_rdata),
    .host_rdata_tag     (host_rdata_tag),
    .host_rdata_last    (host_rdata_last),
    .host_rdata_ready   (host_rdata_ready),
    .axil_awvalid       (axil_awvalid),
    .axil_awaddr        (axil_awaddr),
    .axil_awready       (axil_awready),
    .axil_wvalid        (axil_wvalid),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_wready        (axil_wready),
    .axil_bvalid        (axil_bvalid),
    .axil_bresp         (axil_bresp),
    .axil_bready        (axil_bready),
    .axil_arvalid       (axil_arvalid),
    .axil_araddr        (axil_araddr),
    .axil_arready       (axil_arready),
    .axil_rvalid        (axil_rvalid),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .axil_rready        (axil_rready),
    .media_cmd_valid    (media_cmd_valid),
    .media_cmd_write    (media_cmd_write),
    .media_cmd_addr     (media_cmd_addr),
    .media_cmd_tag      (media_cmd_tag),
    .media_wrdata_valid (media_wrdata_valid),
    .media_wrdata       (media_wrdata),
    .media_rddata_valid (media_rddata_valid),
    .media_rddata       (media_rddata),
    .media_rddata_tag   (media_rddata_tag)
  );

  mps_host_driver u_host (
    .clk_core         (clk_core),
    .rst_h_n          (rst_h_n),
    .host_cmd_valid   (host_cmd_valid),
    .host_cmd         (host_cmd),
    .host_cmd_ready   (host_cmd_ready),
    .host_wdata_valid (host_wdata_valid),
    .host_wdata       (host_wdata),
    .host_wdata_last  (host_wdata_last),
    .host_wdata_ready (host_wdata_ready),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata_last  (host_rdata_last),
    .host_rdata_ready (host_rdata_ready)
  );

  mps_media_model u_media (
    .clk_core           (clk_core),
    .media_cmd_valid    (media_cmd_valid),
    .media_cmd_write    (media_cmd_write),
    .media_cmd_addr     (media_cmd_addr),
    .media_cmd_tag      (media_cmd_tag),
    .media_wrdata_valid (media_wrdata_valid),
    .media_wrdata       (media_wrdata),
    .media_rddata_valid (media_rddata_valid),
    .media_rddata       (media_rddata),
    .media_rddata_tag   (media_rddata_tag)
  );

  mps_div_sync_check u_div_sync_check (
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .rst_core_n (rst_core_n),
    .rst_h_n    (rst_h_n),
    .rst_dfi_n  (rst_dfi_n)
  );

  mps_axil_driver u_axil (
    .clk_core     (clk_core),
    .rst_h_n      (rst_h_n),
    .axil_awvalid (axil_awvalid),
    .axil_awaddr  (axil_awaddr),
    .axil_awready (axil_awready),
    .axil_wvalid  (axil_wvalid),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wready  (axil_wready),
    .axil_bvalid  (axil_bvalid),
    .axil_bresp   (axil_bresp),
    .axil_bready  (axil_bready),
    .axil_arvalid (axil_arvalid),
    .axil_araddr  (axil_araddr),
    .axil_arready (axil_arready),
    .axil_rvalid  (axil_rvalid),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rready  (axil_rready)
  );


  // Core clock
  // Ports are sampled SAMPLE_AHEAD_NS before each rising edge, as the block's registers see
  // them; edge_count is raised just before the edge, as the package's timebase requires.
  event before_edge;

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
      edge_count = edge_count + 1;
      clk_core   = 1;
      #((period_ps / 2) / 1000.0);
      clk_core   = 0;
    end
  end

  function automatic int phase_of(longint e);
    return int'((e - sync_edge) % 4);
  endfunction

  // Port record
  // Each record is kept by the edge whose sample it is. A pick is known by its slot: a command in
  // slot k of the clk_dfi cycle that starts at edge D was picked in core cycle D - 5 + k.
  bit     ready_at [longint];
  bit     new_line_at [longint];
  longint picks[$];
  bit     first_beat_waiting = 0;

  always @(before_edge) begin
    longint coming;
    coming = edge_count + 1;
    if (is_h_edge(coming)) begin
      ready_at[coming] = host_cmd_ready === 1'b1;
      if (host_rdata_valid === 1'b1 && host_rdata_last !== 1'b1 && !first_beat_waiting)
        new_line_at[coming] = 1;
      first_beat_waiting = host_rdata_valid === 1'b1 && host_rdata_last !== 1'b1 && host_rdata_ready !== 1'b1;
    end
    if (is_dfi_edge(coming) && coming - 4 > sync_edge)
      for (int slot = 0; slot < 4; slot++)
        if (media_cmd_valid[slot] === 1'b1)
          picks.push_back(coming - 4 - 5 + slot);
  end

  function automatic int picks_between(longint first, longint last);
    int count;
    count = 0;
    foreach (picks[i])
      if (picks[i] >= first && picks[i] <= last)
        count++;
    return count;
  endfunction

  // Read traffic
  // Reads to drawn partitions, one every second clk_h cycle, about what the media bus carries,
  // keep the read queue filled so that the picker picks in every pick group.
  bit traffic_on = 0;

  always @(negedge clk_core)
    if (traffic_on && host_queue.size() < 2) begin
      host_cmd_t cmd;
      cmd = make_cmd(OP_READ, line_address($urandom_range(3), $urandom_range(15), $urandom_range(1 << 20)));
      cmd.gap_before = 1;
      host_queue.push_back(cmd);
    end

  // Cases and their count
  int    cases_passed = 0;
  int    cases_failed = 0;
  int    failed_by [string];
  int    picks_seen   = 0;
  int    lines_seen   = 0;
  string case_name;
  bit    case_failed;

  function automatic void miss(string what);
    if (!case_failed)
      cases_failed++;
    case_failed = 1;
    fail($sformatf("%s: %s", case_name, what));
  endfunction

  task automatic set_reset(int which, logic value);
    case (which)
      0: rst_core_n = value;
      1: rst_h_n    = value;
      default: rst_dfi_n = value;
    endcase
  endtask

  // Wait until the picker has picked PICKS_BEFORE reads since edge from
  task automatic wait_traffic(longint from, string what);
    int waited;
    waited = 0;
    while (picks_between(from, edge_count) < PICKS_BEFORE && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("no read traffic %s: %0d picks in %0d core cycles", what, picks_between(from, edge_count), waited));
  endtask

  // Judge one reset asserted in core cycle asserted
  // The stop is the next cycle. host_cmd_ready and the line register follow it at the next clk_h
  // edge, seen at the sample two edges later. The drain and the shortest flush keep them there
  // up to edge stop + DRAIN_CYCLES + FLUSH_LEAST.
  function automatic void judge(longint asserted, longint ready_back);
    longint stop;
    longint h_edge;
    longint held_until;
    int     late_picks;

    stop = asserted + 1;
    h_edge = stop + 1;
    while (!is_h_edge(h_edge))
      h_edge++;
    held_until = stop + DRAIN_CYCLES + FLUSH_LEAST;

    if (picks_between(asserted - 7, asserted) == 0)
      miss("no pick in the 8 core cycles up to the assertion, so the case shows nothing");
    picks_seen += picks_between(asserted - 7, asserted);
    for (longint e = asserted - 7; e <= asserted; e++)
      lines_seen += new_line_at.exists(e);

    late_picks = 0;
    foreach (picks[i])
      if (picks[i] >= stop && picks[i] < ready_back) begin
        if (late_picks == 0)
          miss($sformatf("read picked in core cycle c+%0d (phase %0d), after the stop in c+1", picks[i] - asserted,
                         phase_of(picks[i])));
        late_picks++;
      end

    for (longint e = h_edge + 2; e <= held_until; e += 2)
      if (ready_at.exists(e) && ready_at[e]) begin
        miss($sformatf("host_cmd_ready high at the clk_h edge c+%0d, set at c+%0d after the stop in c+1", e - asserted,
                       e - 2 - asserted));
        break;
      end

    for (longint e = h_edge + 2; e <= ready_back; e += 2)
      if (new_line_at.exists(e)) begin
        miss($sformatf("new line offered on host_rdata at the clk_h edge c+%0d, after the stop in c+1", e - 2 - asserted));
        break;
      end
  endfunction

  task automatic run_case(int which, int wanted_phase, real position);
    longint asserted;
    longint ready_back;
    int     waited;

    case_name = $sformatf("%s asserted in core cycle c of phase %0d at %0.0f%% of the cycle", reset_names[which],
                          wanted_phase, position * 100.0);
    case_failed = 0;

    // Assert in a cycle of the wanted phase
    do @(posedge clk_core); while (phase_of(edge_count) != wanted_phase);
    asserted = edge_count;
    #(period_ns * position);
    set_reset(which, 1'b0);
    reset_assert_edge = asserted;
    reset_busy        = 1;
    if (which == 1) begin
      h_reset_pulses++;
      take_register_defaults();
    end

    // Release in the middle of a cycle
    repeat (LOW_CYCLES) @(posedge clk_core);
    #(period_ns / 2.0);
    set_reset(which, 1'b1);
    reset_release_edge = edge_count;

    // Wait for host_cmd_ready
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(is_h_edge(edge_count) && ready_at.exists(edge_count) && ready_at[edge_count]
                 && edge_count > reset_release_edge) && waited < WAIT_LIMIT);
    ready_back = edge_count;
    reset_busy = 0;
    if (waited >= WAIT_LIMIT)
      miss("host_cmd_ready never returned");

    judge(asserted, ready_back);
    note($sformatf("%s: %s, %0d picks in c-7 to c", case_name, case_failed ? "FAILED" : "passed",
                   picks_between(asserted - 7, asserted)));
    if (case_failed)
      failed_by[reset_names[which]]++;
    else
      cases_passed++;

    wait_traffic(ready_back, $sformatf("after %s", case_name));
  endtask

  // Power-up: one div_sync pulse while all three resets are asserted
  task automatic start_up();
    int waited;
    #(0.2);
    rst_core_n = 0;
    rst_h_n    = 0;
    rst_dfi_n  = 0;
    repeat (6) @(posedge clk_core);
    #(period_ns / 8.0);
    div_sync  = 1;
    sync_edge = edge_count + 1;
    synced    = 1;
    reset_assert_edge = sync_edge;
    @(posedge clk_core);
    #(period_ns / 8.0);
    div_sync = 0;
    repeat (40) @(negedge clk_core);
    checks_on = 1;
    reset_release_edge = edge_count;
    rst_core_n = 1;
    rst_h_n    = 1;
    rst_dfi_n  = 1;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(is_h_edge(edge_count) && ready_at.exists(edge_count) && ready_at[edge_count]) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT)
      fail("host_cmd_ready never rose after the power-up reset");
    reset_busy = 0;
    note("power-up resets released");
  endtask

  initial begin
    trace = $test$plusargs("trace");
    void'($urandom(23));
    $display("reset stop test, clk_core period %0.3f ns", period_ns);

    start_up();
    traffic_on = 1;
    wait_traffic(edge_count, "after the power-up reset");

    for (int which = 0; which < 3; which++)
      for (int wanted_phase = 0; wanted_phase < 4; wanted_phase++)
        foreach (positions[p])
          run_case(which, wanted_phase, positions[p]);

    traffic_on = 0;
    for (int which = 0; which < 3; which++)
      $display("SUMMARY %s: %0d cases, %0d failed", reset_names[which], 4 * $size(positions),
               failed_by.exists(reset_names[which]) ? failed_by[reset_names[which]] : 0);
    note($sformatf("%0d picks and %0d new lines in the 8 core cycles up to the assertions", picks_seen, lines_seen));
    $display("reset stop test: %0d passed, %0d failed", cases_passed, 3 * 4 * $size(positions) - cases_passed);
    if (errors == 0 && cases_failed == 0) begin
      $display("RESET STOP TEST PASS");
      $finish;
    end else begin
      $display("RESET STOP TEST FAIL");
      $fatal(1, "reset stop test failed");
    end
  end

endmodule
