// Oldest-eligible pick testbench

`timescale 1ns/1ps

module pick_order_tb;
  import mps_tb_pkg::*;

  localparam longint WATCHDOG = 120000;

  // Eligibility of a command in one core cycle, as far as the ports decide it
  localparam int NO    = 0;
  localparam int YES   = 1;
  localparam int MAYBE = 2;

  // Cycles after a pick in which a write of the same line may or may not be ready yet. The
  // readiness bit is registered one cycle ahead, so the bench leaves two cycles open.
  localparam int LINE_MARGIN = 3;
  // Cycles after an accepted write in which the write-first mode may or may not count it. No
  // delay from the accepting edge to the count is specified, so the bench leaves 8 open.
  localparam int MODE_MARGIN = 8;
  // Core cycles that a wait may take before it fails
  localparam int WAIT_LIMIT  = 20000;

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
  // Reference of the queues and the media state

  localparam int WINDOW_DEPTH = 32;

  typedef struct {
    bit        write;
    bit [31:0] address;
    longint    accepted;
    longint    last_beat;
    int        window;      // 0 not judged, 1 inserted behind its command, 2 perhaps held outside
    bit        picked;
    longint    picked_at;
  } command_t;

  command_t commands[$];
  int       read_queued[$];
  int       write_queued[$];
  int       beat_owners[$];
  int       beats_of_owner = 0;
  int       next_to_judge  = 0;

  longint   pair_free_at [32];
  longint   recovered_at [64];
  longint   die_ends [4][$];
  bit       claimed [longint];
  longint   line_picked [bit [31:0]];
  int       line_first [bit [31:0]];
  longint   complete_evidence = -1;
  bit       pair_unknown      = 1;
  bit       recovery_unknown  = 1;
  bit       reference_on      = 0;

  int picks_checked   = 0;
  int picks_unchecked = 0;
  int picks_contested = 0;
  int order_failures  = 0;
  int choice_failures = 0;
  int idle_failures   = 0;
  int picks_seen      = 0;

  // Forget every queued command: a reset flushes them, and the flush closes every pair for
  // 255 cycles and every partition for 510, counted from a flush end that the ports do not show
  function automatic void clear_reference();
    commands.delete();
    read_queued.delete();
    write_queued.delete();
    beat_owners.delete();
    beats_of_owner = 0;
    next_to_judge  = 0;
    foreach (pair_free_at[i]) pair_free_at[i] = 0;
    foreach (recovered_at[i]) recovered_at[i] = 0;
    foreach (die_ends[d]) die_ends[d].delete();
    claimed.delete();
    line_picked.delete();
    complete_evidence = -1;
    pair_unknown      = 1;
    recovery_unknown  = 1;
  endfunction

  function automatic int both(int a, int b);
    if (a == NO || b == NO)
      return NO;
    if (a == MAYBE || b == MAYBE)
      return MAYBE;
    return YES;
  endfunction

  function automatic int either(int a, int b);
    if (a == YES || b == YES)
      return YES;
    if (a == MAYBE || b == MAYBE)
      return MAYBE;
    return NO;
  endfunction

  function automatic string describe(int index);
    command_t c;
    c = commands[index];
    return $sformatf("%s of line %h (partition %0d, die %0d) accepted at edge %0d", kind(c.write), c.address,
                     partition_of(c.address), die_of(c.address), c.accepted);
  endfunction

  function automatic longint busy_time(bit write);
    if (write)
      return (t_write < 2) ? 2 : t_write;
    return (t_read < 1) ? 1 : t_read;
  endfunction

  // A pick in core cycle t reaches its slot at t + 5
  function automatic longint data_cycle(bit write, longint t);
    return dfi_cycle(t + 5) + (write ? 2 : read_latency);
  endfunction

  // Host link monitor
  // A transfer takes place at the clk_h edge after the falling edge that samples it.
  function automatic void take_command(longint at);
    command_t c;
    if (host_cmd[49:48] != OP_READ && host_cmd[49:48] != OP_WRITE)
      return;
    c.write     = host_cmd[49:48] == OP_WRITE;
    c.address   = host_cmd[31:0];
    c.accepted  = at;
    c.last_beat = -1;
    c.window    = 0;
    c.picked    = 0;
    c.picked_at = -1;
    commands.push_back(c);
    if (c.write) begin
      write_queued.push_back(commands.size() - 1);
      beat_owners.push_back(commands.size() - 1);
    end else begin
      read_queued.push_back(commands.size() - 1);
    end
    if (trace)
      note($sformatf("accepted %s", describe(commands.size() - 1)));
  endfunction

  function automatic void take_beat(longint at);
    if (beat_owners.size() == 0) begin
      fail($sformatf("write beat taken at edge %0d with no write owing one", at));
      return;
    end
    beats_of_owner++;
    if (beats_of_owner == 2) begin
      commands[beat_owners[0]].last_beat = at;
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

  // Window entry
  // A command enters its window behind its command when every older command of its queue that
  // may still hold an entry did so too and fewer than WINDOW_DEPTH of them do. Any other command
  // may wait in the arrival list for a time that the ports do not show.
  function automatic void judge_windows(longint t);
    while (next_to_judge < commands.size() && commands[next_to_judge].accepted + 3 <= t) begin
      int       older;
      bit       behind;
      command_t c;
      c      = commands[next_to_judge];
      older  = 0;
      behind = 1;
      for (int i = 0; i < next_to_judge; i++) begin
        if (commands[i].write == c.write && (!commands[i].picked || commands[i].picked_at >= c.accepted + 1)) begin
          older++;
          if (commands[i].window != 1)
            behind = 0;
        end
      end
      commands[next_to_judge].window = (behind && older < WINDOW_DEPTH) ? 1 : 2;
      next_to_judge++;
    end
  endfunction

  // Oldest queued command of each line
  function automatic void find_line_heads();
    line_first.delete();
    foreach (read_queued[i])
      if (!line_first.exists(commands[read_queued[i]].address))
        line_first[commands[read_queued[i]].address] = read_queued[i];
    foreach (write_queued[i])
      if (!line_first.exists(commands[write_queued[i]].address) || line_first[commands[write_queued[i]].address] > write_queued[i])
        line_first[commands[write_queued[i]].address] = write_queued[i];
  endfunction

  // Eligibility of one command in cycle t, without the bus and the mode
  // A write whose second beat came no later than that of a picked write has its line complete,
  // since beats reach the write buffer in command order; evidence is the latest such beat.
  function automatic int eligible(int index, longint t, longint evidence);
    command_t c;
    int       status;
    c = commands[index];
    if (c.accepted + 3 > t)
      return NO;
    status = (c.window == 1) ? YES : MAYBE;
    if (pair_unknown)
      status = both(status, MAYBE);
    else if (t < pair_free_at[pair_of(c.address)])
      return NO;
    if (!c.write) begin
      if (recovery_unknown)
        status = both(status, MAYBE);
      else if (t < recovered_at[partition_of(c.address)])
        return NO;
      return status;
    end
    if (c.last_beat < 0 || c.last_beat >= t)
      return NO;
    if (c.last_beat > evidence)
      status = both(status, MAYBE);
    if (line_first.exists(c.address) && line_first[c.address] < index)
      return NO;
    if (line_picked.exists(c.address) && t - line_picked[c.address] < LINE_MARGIN)
      status = both(status, MAYBE);
    if (die_ends[die_of(c.address)].size() >= die_write_limit)
      return NO;
    return status;
  endfunction

  // Give the rule that makes a command ineligible in cycle t
  function automatic string ineligible_reason(int index, longint t);
    command_t c;
    c = commands[index];
    if (c.accepted + 3 > t)
      return $sformatf("it can be picked from cycle %0d", c.accepted + 3);
    if (!pair_unknown && t < pair_free_at[pair_of(c.address)])
      return $sformatf("tile pair %0d is busy until cycle %0d", pair_of(c.address), pair_free_at[pair_of(c.address)]);
    if (!c.write)
      return $sformatf("partition %0d recovers at cycle %0d", partition_of(c.address), recovered_at[partition_of(c.address)]);
    if (c.last_beat < 0 || c.last_beat >= t)
      return "its second beat has not been taken";
    if (line_first.exists(c.address) && line_first[c.address] < index)
      return $sformatf("an older %s", describe(line_first[c.address]));
    return $sformatf("die %0d has %0d writes in flight", die_of(c.address), die_ends[die_of(c.address)].size());
  endfunction

  // Best eligibility in a queue, its data cycle included; first is the oldest surely eligible
  function automatic int queue_eligible(bit write, longint t, longint evidence, output int first);
    int best;
    int status;
    best  = NO;
    first = -1;
    if (claimed.exists(data_cycle(write, t)))
      return NO;
    if (write) begin
      foreach (write_queued[i]) begin
        status = eligible(write_queued[i], t, evidence);
        if (status == YES && first < 0)
          first = write_queued[i];
        best = either(best, status);
      end
    end else begin
      foreach (read_queued[i]) begin
        status = eligible(read_queued[i], t, evidence);
        if (status == YES && first < 0)
          first = read_queued[i];
        best = either(best, status);
      end
    end
    return best;
  endfunction

  // Write-first mode in cycle t, from the writes queued after the picks before t
  function automatic int write_first(longint t);
    int surely;
    int perhaps;
    surely  = 0;
    perhaps = 0;
    foreach (write_queued[i]) begin
      if (commands[write_queued[i]].accepted <= t)
        perhaps++;
      if (commands[write_queued[i]].accepted + MODE_MARGIN <= t)
        surely++;
    end
    if (surely > write_watermark)
      return YES;
    if (perhaps <= write_watermark)
      return NO;
    return MAYBE;
  endfunction

  // Judge one pick against the oldest eligible command of its queue and the choice of queue
  function automatic void judge_pick(longint t, int index);
    command_t c;
    bit       decided;
    bit       contested;
    int       own;
    int       status;
    int       mode;
    int       other;
    int       first;
    longint   evidence;
    c         = commands[index];
    decided   = 1;
    contested = 0;
    evidence  = complete_evidence;
    if (c.write && c.last_beat > evidence)
      evidence = c.last_beat;

    // Take the pick as proof that the flush's busy and recovery times have run out
    pair_unknown = 0;
    if (!c.write)
      recovery_unknown = 0;

    own = eligible(index, t, evidence);
    if (own == NO)
      fail($sformatf("eligibility: %s picked in cycle %0d, but %s", describe(index), t, ineligible_reason(index, t)));

    // Check that no older command of the queue is eligible
    if (c.write) begin
      foreach (write_queued[i]) begin
        if (write_queued[i] == index)
          continue;
        status = eligible(write_queued[i], t, evidence);
        if (write_queued[i] < index) begin
          if (status == YES && decided) begin
            order_failures++;
            fail($sformatf("pick order: %s picked in cycle %0d while the older %s is eligible", describe(index), t,
                           describe(write_queued[i])));
            break;
          end
          if (status == MAYBE)
            decided = 0;
        end else if (status == YES) begin
          contested = 1;
        end
      end
    end else begin
      foreach (read_queued[i]) begin
        if (read_queued[i] == index)
          continue;
        status = eligible(read_queued[i], t, evidence);
        if (read_queued[i] < index) begin
          if (status == YES && decided) begin
            order_failures++;
            fail($sformatf("pick order: %s picked in cycle %0d while the older %s is eligible", describe(index), t,
                           describe(read_queued[i])));
            break;
          end
          if (status == MAYBE)
            decided = 0;
        end else if (status == YES) begin
          contested = 1;
        end
      end
    end

    // Check the choice between the queues
    mode = write_first(t);
    if (!c.write && mode != NO) begin
      other = queue_eligible(1, t, evidence, first);
      if (other == YES && mode == YES) begin
        choice_failures++;
        fail($sformatf("pick choice: %s picked in cycle %0d in write-first mode while %s is eligible", describe(index), t,
                       describe(first)));
      end else if (other != NO) begin
        decided = 0;
      end
    end
    if (c.write && mode != YES) begin
      other = queue_eligible(0, t, evidence, first);
      if (other == YES && mode == NO) begin
        choice_failures++;
        fail($sformatf("pick choice: %s picked in cycle %0d outside write-first mode while %s is eligible", describe(index),
                       t, describe(first)));
      end else if (other != NO) begin
        decided = 0;
      end
    end

    if (decided)
      picks_checked++;
    else
      picks_unchecked++;
    if (contested)
      picks_contested++;
    if (trace)
      note($sformatf("pick in cycle %0d: %s, %s%s", t, describe(index), decided ? "checked" : "unchecked",
                     contested ? ", a younger one eligible" : ""));
  endfunction

  // Judge a cycle without a pick
  function automatic void judge_idle(longint t);
    int first;
    if (queue_eligible(1, t, complete_evidence, first) == YES) begin
      idle_failures++;
      fail($sformatf("idle: no pick in cycle %0d while %s is eligible", t, describe(first)));
    end else if (write_first(t) == NO && queue_eligible(0, t, complete_evidence, first) == YES) begin
      idle_failures++;
      fail($sformatf("idle: no pick in cycle %0d while %s is eligible", t, describe(first)));
    end
  endfunction

  // Book the pick into the media state
  function automatic void take_pick(longint t, int index);
    command_t c;
    c = commands[index];
    commands[index].picked    = 1;
    commands[index].picked_at = t;
    pair_free_at[pair_of(c.address)] = t + busy_time(c.write);
    claimed[data_cycle(c.write, t)] = 1;
    line_picked[c.address] = t;
    if (c.write) begin
      if (t + t_write + t_wtr > recovered_at[partition_of(c.address)])
        recovered_at[partition_of(c.address)] = t + t_write + t_wtr;
      die_ends[die_of(c.address)].push_back(t + busy_time(1));
      if (c.last_beat > complete_evidence)
        complete_evidence = c.last_beat;
      foreach (write_queued[i])
        if (write_queued[i] == index) begin
          write_queued.delete(i);
          break;
        end
    end else begin
      foreach (read_queued[i])
        if (read_queued[i] == index) begin
          read_queued.delete(i);
          break;
        end
    end
  endfunction

  // Judge core cycle t, picked with the command in its slot, or not
  function automatic void judge_cycle(longint t, bit valid, bit write, bit [31:0] address);
    int index;
    if (!reference_on || reset_busy)
      return;
    judge_windows(t);
    find_line_heads();
    foreach (die_ends[d])
      while (die_ends[d].size() > 0 && die_ends[d][0] <= t)
        void'(die_ends[d].pop_front());
    if (!valid) begin
      judge_idle(t);
      return;
    end
    picks_seen++;
    index = -1;
    if (write) begin
      foreach (write_queued[i])
        if (commands[write_queued[i]].address == address) begin
          index = write_queued[i];
          break;
        end
    end else begin
      foreach (read_queued[i])
        if (commands[read_queued[i]].address == address) begin
          index = read_queued[i];
          break;
        end
    end
    if (index < 0) begin
      fail($sformatf("%s of line %h picked in cycle %0d matches no queued command", kind(write), address, t));
      return;
    end
    judge_pick(t, index);
    take_pick(t, index);
  endfunction

  // Media port monitor
  // Slot k of clk_dfi cycle n was picked in core cycle start(n) + k - 5.
  always @(negedge clk_core) begin
    if (checks_on && is_dfi_edge(edge_count + 1) && edge_count + 1 > sync_edge) begin
      longint cycle;
      cycle = dfi_cycle(edge_count + 1) - 1;
      for (int slot = 0; slot < 4; slot++)
        judge_cycle(dfi_cycle_start(cycle) + slot - 5, media_cmd_valid[slot] === 1'b1, media_cmd_write[slot] === 1'b1,
                    media_cmd_addr[32*slot +: 32]);
    end
  end

  //--------------------------------------------------------------------------------------------
  // Run control

  task automatic finish(bit completed);
    if (!completed)
      fail("the run did not complete");
    $display("pick order test: %0d picks checked, %0d picks unchecked, %0d failures", picks_checked, picks_unchecked,
             errors);
    $display("failures by kind: %0d pick order, %0d pick choice, %0d idle, %0d other", order_failures, choice_failures,
             idle_failures, errors - order_failures - choice_failures - idle_failures);
    if (errors == 0) begin
      $display("PICK ORDER TEST PASS");
      $finish;
    end else begin
      $display("PICK ORDER TEST FAIL");
      $fatal(1, "pick order test failed");
    end
  endtask

  // End a hung run
  initial begin
    forever begin
      @(negedge clk_core);
      if (edge_count > WATCHDOG) begin
        fail($sformatf("watchdog: the run is still going after %0d core cycles", WATCHDOG));
        finish(0);
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait for host_cmd_ready at a clk_h sample, low first when a reset is under way
  task automatic wait_cmd_ready(bit low_first, string what);
    int waited;
    waited = 0;
    if (low_first)
      do begin
        @(negedge clk_core);
        waited++;
      end while (!(is_h_edge(edge_count + 1) && host_cmd_ready === 1'b0) && waited < WAIT_LIMIT);
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(is_h_edge(edge_count + 1) && host_cmd_ready === 1'b1) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT)
      fail($sformatf("host_cmd_ready not high %s after %0d core cycles", what, waited));
    reset_busy = 0;
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    longint   taken;
    u_axil.read(address, 0, 0, data, response, taken);
    if (response !== RESP_OKAY)
      fail($sformatf("read of register %h answered %b, expected OKAY", address, response));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    longint   taken;
    u_axil.write(address, data, 4'hF, 0, 0, 0, response, taken);
    if (response !== RESP_OKAY)
      fail($sformatf("write of %0d to register %h answered %b, expected OKAY", data, address, response));
  endtask

  // Program the timing registers and the media's own times alike, once nothing is queued
  task automatic set_registers(int read_time, int write_time, int recovery, int latency, int die_limit, int watermark);
    bit [31:0] status;
    int        reads;
    reads = 0;
    do begin
      reg_read(REG_QUEUE_STATUS, status);
      reads++;
    end while (status != 0 && reads < 200);
    if (status != 0)
      fail($sformatf("QUEUE_STATUS reads %h before the registers are written, expected 0", status));
    reg_write(REG_T_READ, read_time);
    reg_write(REG_T_WRITE, write_time);
    reg_write(REG_T_WTR, recovery);
    reg_write(REG_READ_LATENCY, latency);
    reg_write(REG_DIE_WRITE_LIMIT, die_limit);
    reg_write(REG_WRITE_WATERMARK, watermark);
    reg_write(REG_AGE_LIMIT, 0);
    t_read          = read_time;
    t_write         = write_time;
    t_wtr           = recovery;
    read_latency    = latency;
    die_write_limit = die_limit;
    write_watermark = watermark;
    age_limit       = 0;
    media_t_read    = read_time;
    media_t_write   = write_time;
    media_t_wtr     = recovery;
    note($sformatf("registers: T_READ %0d, T_WRITE %0d, T_WTR %0d, READ_LATENCY %0d, DIE_WRITE_LIMIT %0d, WRITE_WATERMARK %0d, AGE_LIMIT 0",
                   read_time, write_time, recovery, latency, die_limit, watermark));
    core_cycles(4);
  endtask

  // rst_core_n alone, which keeps the registers and closes every pair and partition after its flush
  task automatic pulse_core_reset();
    @(negedge clk_core);
    reset_assert_edge = edge_count;
    reset_busy        = 1;
    clear_reference();
    rst_core_n        = 0;
    core_cycles(7);
    @(negedge clk_core);
    reset_release_edge = edge_count;
    rst_core_n         = 1;
    wait_cmd_ready(1, "after rst_core_n");
    note("rst_core_n sequence over");
  endtask

  // Wait until the host has sent everything and the media has taken every command
  task automatic wait_drained(string what);
    int waited;
    waited = 0;
    while ((host_queue.size() > 0 || host_busy || read_queued.size() > 0 || write_queued.size() > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("%s: %0d reads and %0d writes still queued after %0d core cycles", what, read_queued.size(),
                     write_queued.size(), waited));
    // Let the last reads return
    core_cycles(160);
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
    wait_cmd_ready(0, "after the power-up reset");
    reference_on = 1;
    note("power-up resets released");
  endtask

  //--------------------------------------------------------------------------------------------
  // Cases

  int     read_row  = 1;
  int     write_row = 1;
  string  case_name;
  int     case_checked;
  int     case_unchecked;
  int     case_contested;
  int     case_errors;
  int     case_picks;

  // Reads and writes never share a line, so no read is forwarded
  function automatic bit [31:0] read_line(int die, int partition);
    read_row++;
    return line_address(die, partition, read_row);
  endfunction

  function automatic bit [31:0] write_line(int die, int partition, int row);
    return line_address(die, partition, 32'h200_0000 | row);
  endfunction

  task automatic begin_case(string name);
    case_name      = name;
    case_checked   = picks_checked;
    case_unchecked = picks_unchecked;
    case_contested = picks_contested;
    case_errors    = errors;
    case_picks     = picks_seen;
    note($sformatf("case %s", name));
  endtask

  // Report the case; a directed read case that never had a younger eligible read proves nothing
  task automatic end_case(int expected_picks, bit contested);
    int picks;
    picks = picks_seen - case_picks;
    if (expected_picks > 0 && picks != expected_picks)
      fail($sformatf("case %s: %0d picks seen, expected %0d", case_name, picks, expected_picks));
    if (contested && picks_contested == case_contested)
      fail($sformatf("case %s: no pick had a younger eligible command beside it", case_name));
    $display("case %s: %0d picks checked, %0d picks unchecked, %0d with a younger eligible, %0d failures", case_name,
             picks_checked - case_checked, picks_unchecked - case_unchecked, picks_contested - case_contested,
             errors - case_errors);
  endtask

  // Read A to die 3, then read B to die 0, both held by the flush's recovery and so eligible
  // in the same cycle: A must go first
  task automatic case_two_reads();
    begin_case("two_reads");
    pulse_core_reset();
    host_queue.push_back(make_cmd(OP_READ, read_line(3, 9)));
    host_queue.push_back(make_cmd(OP_READ, read_line(0, 2)));
    wait_drained(case_name);
    end_case(2, 1);
  endtask

  // Fill the read window with one read per tile pair, die 3's last, then queue eight younger
  // reads to die 0 behind them. All wait for the flush's recovery. Each younger read takes the
  // entry of an early pick, so it sits in the window beside older reads of later entries.
  task automatic case_read_fill();
    begin_case("read_fill");
    pulse_core_reset();
    for (int pair = 0; pair < 32; pair++)
      host_queue.push_back(make_cmd(OP_READ, read_line(pair / 8, 2 * (pair % 8))));
    for (int pair = 0; pair < 8; pair++)
      host_queue.push_back(make_cmd(OP_READ, read_line(0, 2 * pair + 1)));
    wait_drained(case_name);
    end_case(40, 1);
  endtask

  // A younger write counts as complete only once a write with a later beat is picked, so the
  // write case shows its contest by every line's beats being in before the first pick
  task automatic check_beats_first();
    longint last_beat;
    longint first_pick;
    last_beat  = -1;
    first_pick = -1;
    foreach (commands[i]) begin
      if (commands[i].last_beat > last_beat)
        last_beat = commands[i].last_beat;
      if (commands[i].picked && (first_pick < 0 || commands[i].picked_at < first_pick))
        first_pick = commands[i].picked_at;
    end
    if (last_beat < 0 || first_pick < 0 || last_beat >= first_pick)
      fail($sformatf("case %s: the last second beat at edge %0d is not before the first pick in cycle %0d", case_name,
                     last_beat, first_pick));
    else
      note($sformatf("every line complete at edge %0d, first pick in cycle %0d", last_beat, first_pick));
  endtask

  // The same with writes, whose lines are complete before the flush's busy time runs out.
  // T_WRITE of 2 keeps every die below its limit and every pair idle by the next pick group.
  task automatic case_write_fill();
    begin_case("write_fill");
    set_registers(24, 2, 32, 8, 4, 40);
    pulse_core_reset();
    for (int pair = 0; pair < 32; pair++)
      host_queue.push_back(make_cmd(OP_WRITE, write_line(pair / 8, 2 * (pair % 8), write_row++)));
    for (int pair = 0; pair < 8; pair++)
      host_queue.push_back(make_cmd(OP_WRITE, write_line(0, 2 * pair + 1, write_row++)));
    wait_drained(case_name);
    check_beats_first();
    end_case(40, 0);
  endtask

  // Random reads and writes over all partitions, half of them to a few busy ones, with writes
  // to four lines a partition so that writes of one line wait for each other
  task automatic case_random(int round, int count);
    int hot [6];
    begin_case($sformatf("random_%0d", round));
    if (round == 0)
      set_registers(24, 96, 32, 8, 4, 40);
    else
      set_registers($urandom_range(32, 6), $urandom_range(100, 12), $urandom_range(40, 0), $urandom_range(12, 3),
              $urandom_range(4, 1), $urandom_range(24, 2));
    foreach (hot[i])
      hot[i] = $urandom_range(63);
    for (int n = 0; n < count; n++) begin
      host_cmd_t cmd;
      int        partition;
      partition = ($urandom_range(1) == 0) ? hot[$urandom_range(5)] : $urandom_range(63);
      if ($urandom_range(99) < 40) begin
        cmd = make_cmd(OP_WRITE, write_line(partition / 16, partition % 16, $urandom_range(3)));
        cmd.beat_delay = ($urandom_range(1) == 0) ? -1 : $urandom_range(12);
        cmd.beat_gap   = $urandom_range(3);
      end else begin
        cmd = make_cmd(OP_READ, read_line(partition / 16, partition % 16));
      end
      cmd.gap_before = ($urandom_range(9) < 6) ? 0 : $urandom_range(8);
      host_queue.push_back(cmd);
    end
    wait_drained(case_name);
    end_case(0, 0);
  endtask

  initial begin
    int seed;
    int rounds;
    int count;
    trace = $test$plusargs("trace");
    seed   = 1;
    rounds = 3;
    count  = 300;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("count=%d", count));
    void'($urandom(seed));
    $display("pick order test, clk_core period %0.3f ns, seed %0d", period_ns, seed);

    start_up();
    set_registers(24, 96, 32, 8, 4, 40);
    case_two_reads();
    case_read_fill();
    case_write_fill();
    for (int round = 0; round < rounds; round++)
      case_random(round, count);

    finish(1);
  end

endmodule
