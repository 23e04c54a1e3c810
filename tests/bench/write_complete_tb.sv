// Write completion testbench
//
// A self-checking bench of its own, written from the Trieste-MPS specification (Picking, its
// table of delays, Host link credits) and the Trieste-MPS interface (Host link, Media port). It
// reuses the locked bench's package, host and AXI4-Lite drivers, media model and div_sync checker
// unchanged, and reaches nothing inside the block.
//
// The specification gives the delay from the clk_h edge that takes a write's second beat, while
// no older beat waits to be written, to the first cycle in which the write counts its line as
// complete: exactly 5 core cycles when the edge starts a clk_h phase 1 cycle, exactly 7 when it
// is a clk_dfi edge. A command is picked in the first core cycle in which it is eligible, and its
// slot time is its pick cycle plus five. A write whose line completion is the last of its
// eligibility conditions to be met therefore has its slot time exactly 10 or 12 core cycles after
// the edge that takes its second beat.
//
// Whether an older beat still waits is taken from the ports by the specification's rule that a
// beat is taken into the write buffer at the host-side edge of its half, one beat at a time in
// order: the 5 and 7 of the table place the second half's host-side edges at clk_dfi edges and
// so the first half's at the edges that start clk_h phase 1 cycles. The bench places each beat
// at the first such edge of its half after its transfer and after the beat before it, and checks
// the delay of every write whose first beat is placed no later than the edge that takes its
// second beat.
//
// Each round sends two writes W1 and W2, to different dies and tile pairs, back to back with
// nothing else queued, so that the block owes four beats at once. W1's first beat is offered
// BEAT_DELAY or one more clk_h cycles after its command, long after both commands are in their
// windows, so that it is taken at a clk_dfi edge, and the beats follow at once, or in sweep B
// with one idle clk_h cycle between W1's beats. W1 and, in sweep A, W2 are then oldest among the
// writes left, with their tile pairs idle and recovered, their dies below DIE_WRITE_LIMIT and
// their data cycles free, so each checked write has its slot time exactly 10 (sweep A) or 12
// (sweep B, W1) core cycles after its second beat. Both writes must reach the media, and both
// lines must land on the media with the data of their beats.
//
// Rounds start ROUND_H_CYCLES clk_h cycles apart, an odd number. Sweep A's ROUNDS_A rounds place
// W1's first beat at every clk_dfi edge modulo ROUNDS_A clk_h cycles from the reset, so a fault
// that shows only at some values of a count of clk_h cycles whose period divides ROUNDS_A meets
// each of those values in some round.
//
// Ends with "WRITE COMPLETE TEST PASS", or with "WRITE COMPLETE TEST FAIL" and a non-zero exit.
// An error on a checked delay starts with "write completion:". Plusargs: +period_ns=P (default
// 1.111), +rounds_a=N and +rounds_b=N (defaults ROUNDS_A and ROUNDS_B), +trace.

`timescale 1ns/1ps

module write_complete_tb;
  import mps_tb_pkg::*;

  localparam int WINDOW_DEPTH   = 32;
  localparam int ROUNDS_A       = 256;
  localparam int ROUNDS_B       = 64;
  localparam int ROUND_H_CYCLES = 101;
  localparam int BEAT_DELAY     = 8;
  // Core cycles from the line's completion to the slot time, and from the second beat's edge to
  // the completion, by the kind of that edge
  localparam int SLOT_DELAY        = 5;
  localparam int COMPLETE_PHASE_1  = 5;
  localparam int COMPLETE_DFI_EDGE = 7;
  localparam int WAIT_LIMIT        = 3000;
  // Core cycles from host_cmd_ready's rise after the power-up reset to the first round. The flush
  // that the reset loads keeps every tile pair busy for 255 core cycles.
  localparam int POWER_UP_BUSY     = 300;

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

  trieste_mps #(.WINDOW_DEPTH(WINDOW_DEPTH)) dut (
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
  // Half periods are whole picoseconds, and edge_count is raised just before each rising edge,
  // as the package's timebase requires.
  real drive_ns;

  initial begin
    real    requested;
    longint period_ps;
    real    high_ns;
    real    low_ns;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    period_ps = longint'(period_ns * 1000.0);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    drive_ns  = period_ns / 8.0;
    forever begin
      #(low_ns);
      edge_count = edge_count + 1;
      clk_core   = 1;
      #(high_ns);
      clk_core   = 0;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Commands and beats seen at the ports

  typedef struct {
    bit         write;
    bit [31:0]  address;
    bit [511:0] data;
    longint     accepted;
    longint     first_beat;
    longint     last_beat;
    longint     first_placed;   // edge at which the first beat goes into the write buffer
    bit         applies;        // no older beat waits at the edge that takes the second beat
    longint     slot_time;
  } command_t;

  command_t   commands[$];
  int         line_index [bit [31:0]];
  bit [511:0] sent_data [bit [31:0]];
  int         beat_owners[$];
  int         beats_of_owner = 0;
  longint     last_placed    = 0;

  int rounds_run        = 0;
  int delays_checked    = 0;
  int completion_misses = 0;
  int delay_count [2][longint];   // checked delays, by kind of edge (0 clk_dfi edge, 1 phase 1 start)

  function automatic string edge_name(int edge_kind);
    return edge_kind ? "clk_h phase 1 edge" : "clk_dfi edge";
  endfunction

  function automatic string describe(int index);
    command_t c;
    c = commands[index];
    return $sformatf("%s of line %h (partition %0d, die %0d) accepted at edge %0d", kind(c.write), c.address,
                     partition_of(c.address), die_of(c.address), c.accepted);
  endfunction

  // Host link monitor
  // A transfer takes place at the clk_h edge after the falling edge that samples it.
  function automatic void take_command(longint at);
    command_t c;
    if (host_cmd[49:48] != OP_WRITE) begin
      fail($sformatf("command with opcode %b accepted at edge %0d, which the bench never sends", host_cmd[49:48], at));
      return;
    end
    c.write        = 1;
    c.address      = host_cmd[31:0];
    c.data         = sent_data.exists(c.address) ? sent_data[c.address] : '0;
    c.accepted     = at;
    c.first_beat   = -1;
    c.last_beat    = -1;
    c.first_placed = -1;
    c.applies      = 0;
    c.slot_time    = -1;
    if (line_index.exists(c.address) || !sent_data.exists(c.address))
      fail($sformatf("line %h accepted twice or never sent, while the bench sends each line once", c.address));
    commands.push_back(c);
    line_index[c.address] = commands.size() - 1;
    beat_owners.push_back(commands.size() - 1);
    if (trace)
      note($sformatf("accepted %s", describe(commands.size() - 1)));
  endfunction

  // Place a beat of half h taken at edge at: the first host-side edge of its half after the
  // transfer and after the beat before it
  function automatic longint place_beat(int half, longint at);
    longint placed;
    placed = at + 2;
    while (placed < last_placed + 2 || h_phase(placed) != (half == 0 ? 1 : 0))
      placed += 2;
    last_placed = placed;
    return placed;
  endfunction

  function automatic void take_beat(longint at);
    int owner;
    if (beat_owners.size() == 0) begin
      fail($sformatf("write beat taken at edge %0d with no write owing one", at));
      return;
    end
    owner = beat_owners[0];
    beats_of_owner++;
    if (beats_of_owner == 1) begin
      commands[owner].first_beat   = at;
      commands[owner].first_placed = place_beat(0, at);
    end else begin
      commands[owner].last_beat = at;
      commands[owner].applies   = commands[owner].first_placed <= at;
      void'(place_beat(1, at));
      void'(beat_owners.pop_front());
      beats_of_owner = 0;
    end
  endfunction

  always @(negedge clk_core) begin
    if (is_h_edge(edge_count + 1) && rst_h_n === 1'b1) begin
      if (host_wdata_valid === 1'b1 && host_wdata_ready === 1'b1)
        take_beat(edge_count + 1);
      if (host_cmd_valid === 1'b1 && host_cmd_ready === 1'b1)
        take_command(edge_count + 1);
    end
  end

  // Media port monitor
  // Slot k of clk_dfi cycle n has slot time start(n) + k.
  function automatic void take_media(longint slot_time, bit write, bit [31:0] address);
    int index;
    if (!write || !line_index.exists(address)) begin
      fail($sformatf("%s of line %h at slot time %0d matches no accepted write", kind(write), address, slot_time));
      return;
    end
    index = line_index[address];
    if (commands[index].slot_time >= 0) begin
      fail($sformatf("write of line %h at slot time %0d, already on the media", address, slot_time));
      return;
    end
    commands[index].slot_time = slot_time;
    if (trace)
      note($sformatf("media %s at slot time %0d", describe(index), slot_time));
  endfunction

  always @(negedge clk_core) begin
    if (checks_on && is_dfi_edge(edge_count + 1) && edge_count + 1 > sync_edge) begin
      longint cycle;
      cycle = dfi_cycle(edge_count + 1) - 1;
      for (int slot = 0; slot < 4; slot++)
        if (media_cmd_valid[slot] === 1'b1)
          take_media(dfi_cycle_start(cycle) + slot, media_cmd_write[slot] === 1'b1, media_cmd_addr[32*slot +: 32]);
    end
  end

  //--------------------------------------------------------------------------------------------
  // Run control

  int     rounds_a = ROUNDS_A;
  int     rounds_b = ROUNDS_B;
  longint watchdog = 0;

  task automatic finish(bit completed);
    if (!completed)
      fail("the run did not complete");
    $display("write complete test: %0d rounds, %0d delays checked, %0d failures", rounds_run, delays_checked, errors);
    $display("failures by kind: %0d write completion, %0d other", completion_misses, errors - completion_misses);
    for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
      longint delay;
      if (delay_count[edge_kind].first(delay))
        do
          $display("delays after a %s: %0d core cycles, %0d writes", edge_name(edge_kind), delay,
                   delay_count[edge_kind][delay]);
        while (delay_count[edge_kind].next(delay));
    end
    if (errors == 0) begin
      $display("WRITE COMPLETE TEST PASS");
      $finish;
    end else begin
      $display("WRITE COMPLETE TEST FAIL");
      $fatal(1, "write complete test failed");
    end
  endtask

  // End a hung run
  initial begin
    forever begin
      @(negedge clk_core);
      if (watchdog > 0 && edge_count > watchdog) begin
        fail($sformatf("watchdog: the run is still going after %0d core cycles", watchdog));
        finish(0);
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_cmd_ready(string what);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(is_h_edge(edge_count + 1) && host_cmd_ready === 1'b1) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT)
      fail($sformatf("host_cmd_ready not high %s after %0d core cycles", what, waited));
    reset_busy = 0;
  endtask

  // Power-up: one div_sync pulse while all three resets are asserted
  task automatic start_up();
    #(0.2);
    rst_core_n = 0;
    rst_h_n    = 0;
    rst_dfi_n  = 0;
    repeat (6) @(posedge clk_core);
    #(drive_ns);
    div_sync  = 1;
    sync_edge = edge_count + 1;
    synced    = 1;
    reset_assert_edge = sync_edge;
    @(posedge clk_core);
    #(drive_ns);
    div_sync = 0;
    core_cycles(40);
    checks_on = 1;
    @(negedge clk_core);
    reset_release_edge = edge_count;
    rst_core_n = 1;
    rst_h_n    = 1;
    rst_dfi_n  = 1;
    wait_cmd_ready("after the power-up reset");
    note("power-up resets released");
  endtask

  //--------------------------------------------------------------------------------------------
  // Rounds

  int next_row = 1;

  function automatic bit [31:0] new_line(int die, int partition);
    next_row++;
    return line_address(die, partition, next_row);
  endfunction

  function automatic void send_write(bit [31:0] address, int beat_delay, int beat_gap);
    host_cmd_t cmd;
    cmd = make_cmd(OP_WRITE, address);
    cmd.beat_delay = beat_delay;
    cmd.beat_gap   = beat_gap;
    sent_data[address] = cmd.data;
    host_queue.push_back(cmd);
  endfunction

  // Wait for a write's slot time, up to the edge given
  task automatic wait_issued(bit [31:0] address, longint deadline);
    while (!(line_index.exists(address) && commands[line_index[address]].slot_time >= 0) && edge_count < deadline)
      @(negedge clk_core);
  endtask

  // Check that a write reached the media and that its line landed with the data of its beats
  function automatic bit check_landed(string name, bit [31:0] address);
    int index;
    if (!line_index.exists(address)) begin
      fail($sformatf("%s: write of line %h not accepted", name, address));
      return 0;
    end
    index = line_index[address];
    if (commands[index].slot_time < 0) begin
      fail($sformatf("%s: %s not on the media", name, describe(index)));
      return 0;
    end
    if (!u_media.memory.exists(address) || u_media.memory[address] !== commands[index].data) begin
      fail($sformatf("%s: %s landed on the media with other data than its beats", name, describe(index)));
      return 0;
    end
    return 1;
  endfunction

  // Check a write's delay from its second beat to its slot time
  function automatic void check_delay(string name, bit [31:0] address);
    int     index;
    int     edge_kind;
    longint expected;
    longint measured;
    index     = line_index[address];
    edge_kind = h_phase(commands[index].last_beat);
    expected  = (edge_kind ? COMPLETE_PHASE_1 : COMPLETE_DFI_EDGE) + SLOT_DELAY;
    measured  = commands[index].slot_time - commands[index].last_beat;
    delays_checked++;
    delay_count[edge_kind][measured]++;
    if (measured != expected) begin
      completion_misses++;
      fail($sformatf("write completion: %s: %s: beats taken at edges %0d and %0d, slot time %0d, %0d core cycles after the second beat's %s, expected %0d",
                     name, describe(index), commands[index].first_beat, commands[index].last_beat,
                     commands[index].slot_time, measured, edge_name(edge_kind), expected));
    end
    if (trace)
      note($sformatf("%s: %0d core cycles after a %s", name, measured, edge_name(edge_kind)));
  endfunction

  // Round k of a sweep starts at clk_h edge start: W1 and W2 are offered at once and accepted at
  // the next clk_h edges while the block owes no beat and holds no command. W1's first beat is
  // offered so that it is taken at a clk_dfi edge, and W1's beats are gap clk_h cycles apart
  // beyond the first.
  task automatic round(string sweep, int k, longint start, int gap, bit check_second);
    string     name;
    bit [31:0] first;
    bit [31:0] second;
    int        delay;
    int        index;
    name   = $sformatf("sweep %s round %0d", sweep, k);
    // W1 on die k mod 4, W2 on the die two above, each round on other partitions
    first  = new_line(k % 4, (5 * k) % 16);
    second = new_line((k + 2) % 4, (5 * k + 3) % 16);
    while (edge_count + 1 < start)
      @(negedge clk_core);
    if (edge_count + 1 != start || !is_h_edge(start))
      fail($sformatf("bench fault: %s starts at edge %0d, planned for clk_h edge %0d", name, edge_count + 1, start));
    delay = BEAT_DELAY + 1 - h_phase(start + 2);
    send_write(first, delay, gap);
    send_write(second, delay, 0);
    wait_issued(first, start + 2 * ROUND_H_CYCLES - 40);
    wait_issued(second, start + 2 * ROUND_H_CYCLES - 40);
    core_cycles(24);
    rounds_run++;

    // The round's schedule
    if (!line_index.exists(first) || commands[line_index[first]].accepted != start + 2)
      fail($sformatf("bench fault: %s: W1 not accepted at edge %0d", name, start + 2));
    if (!check_landed({name, ", W1"}, first) || !check_landed({name, ", W2"}, second))
      return;
    index = line_index[first];
    if (h_phase(commands[index].first_beat) != 0 || !commands[index].applies)
      fail($sformatf("bench fault: %s: W1's beats taken at edges %0d and %0d, the first not at a clk_dfi edge or not placed by the second",
                     name, commands[index].first_beat, commands[index].last_beat));
    if (check_second && !commands[line_index[second]].applies)
      fail($sformatf("bench fault: %s: W2's beats taken at edges %0d and %0d, its first not placed by its second", name,
                     commands[line_index[second]].first_beat, commands[line_index[second]].last_beat));

    // The delays from the second beats to the slot times
    check_delay({name, ", W1"}, first);
    if (check_second)
      check_delay({name, ", W2"}, second);
  endtask

  initial begin
    longint base;
    trace = $test$plusargs("trace");
    void'($value$plusargs("rounds_a=%d", rounds_a));
    void'($value$plusargs("rounds_b=%d", rounds_b));
    $display("write complete test, %0d and %0d rounds %0d clk_h cycles apart, clk_core period %0.3f ns", rounds_a,
             rounds_b, ROUND_H_CYCLES, period_ns);
    start_up();
    watchdog = edge_count + POWER_UP_BUSY + 2 * longint'(ROUND_H_CYCLES) * (rounds_a + rounds_b + 2) + 1000;
    base     = edge_count + 1 + POWER_UP_BUSY;
    if (!is_h_edge(base))
      base++;

    // Sweep A: the beats back to back, W1's second beat at a clk_h phase 1 edge; both writes checked
    for (int k = 0; k < rounds_a; k++)
      round("A", k, base + 2 * longint'(ROUND_H_CYCLES) * k, 0, 1);
    base += 2 * longint'(ROUND_H_CYCLES) * rounds_a;

    // Sweep B: one idle clk_h cycle between W1's beats, its second beat at a clk_dfi edge; W2's
    // first beat then still waits when its second is taken, so only W1 is checked
    for (int k = 0; k < rounds_b; k++)
      round("B", k, base + 2 * longint'(ROUND_H_CYCLES) * k, 1, 0);

    if (delays_checked != 2 * rounds_a + rounds_b)
      fail($sformatf("%0d delays checked, expected %0d", delays_checked, 2 * rounds_a + rounds_b));
    finish(1);
  end

endmodule
