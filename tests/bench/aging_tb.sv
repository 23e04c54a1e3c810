// Aged read and write wait testbench

`timescale 1ns/1ps

module aging_tb #(
  parameter int WINDOW_DEPTH = 32
);
  import mps_tb_pkg::*;

  localparam longint WATCHDOG   = 200000;
  localparam int     WAIT_LIMIT = 20000;

  // Cycles from the accepting edge to the first cycle in which a read of an empty read queue is
  // in its window. The interface's idle read latency of 8 core cycles to the slot time, less the
  // specification's 5 from pick to slot, leaves 3.
  localparam int ENTRY_DELAY = 3;
  localparam int SLOT_DELAY  = 5;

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
  // Commands seen at the ports

  typedef struct {
    bit        write;
    bit [31:0] address;
    longint    accepted;
    longint    last_beat;
    longint    slot_time;
  } command_t;

  command_t commands[$];
  int       line_index [bit [31:0]];
  int       beat_owners[$];
  int       beats_of_owner = 0;

  // Commands handed to the host driver and seen on the media, by kind (index 1 for writes)
  int sent_count [2];
  int issued_count [2];

  int waits_checked       = 0;
  int read_bound_failures  = 0;
  int write_bound_failures = 0;
  int fresh_read_failures  = 0;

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
    if (host_cmd[49:48] != OP_READ && host_cmd[49:48] != OP_WRITE) begin
      fail($sformatf("command with opcode %b accepted at edge %0d, which the bench never sends", host_cmd[49:48], at));
      return;
    end
    c.write     = host_cmd[49:48] == OP_WRITE;
    c.address   = host_cmd[31:0];
    c.accepted  = at;
    c.last_beat = -1;
    c.slot_time = -1;
    if (line_index.exists(c.address))
      fail($sformatf("line %h accepted twice, while the bench sends each line once", c.address));
    commands.push_back(c);
    line_index[c.address] = commands.size() - 1;
    if (c.write)
      beat_owners.push_back(commands.size() - 1);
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

  // Media port monitor
  // Slot k of clk_dfi cycle n has slot time start(n) + k, five cycles after its pick.
  function automatic void take_media(longint slot_time, bit write, bit [31:0] address);
    int index;
    if (!line_index.exists(address)) begin
      fail($sformatf("%s of line %h at slot time %0d matches no accepted command", kind(write), address, slot_time));
      return;
    end
    index = line_index[address];
    if (commands[index].write != write || commands[index].slot_time >= 0) begin
      fail($sformatf("%s of line %h at slot time %0d matches no queued command", kind(write), address, slot_time));
      return;
    end
    commands[index].slot_time = slot_time;
    issued_count[write]++;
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
  // Traffic

  int next_row = 1;

  function automatic bit [31:0] new_line(int die, int partition);
    next_row++;
    return line_address(die, partition, next_row);
  endfunction

  // Both beats of a write are offered with its command
  function automatic void send(bit [1:0] opcode, bit [31:0] address);
    host_queue.push_back(make_cmd(opcode, address));
    sent_count[opcode == OP_WRITE]++;
  endfunction

  // Keep write_target writes to one partition, and read_target reads alternating between the
  // two partitions of one tile pair, sent and not yet on the media. With read_spread above 0,
  // each read of the pair is followed by read_spread reads to the other pairs in turn.
  int write_target    = 0;
  int write_die       = 0;
  int write_partition = 0;
  int read_target     = 0;
  int read_die        = 0;
  int read_pair       = 0;
  int read_spread     = 0;
  bit pair_reads      = 1;
  int read_turn       = 0;
  int spread_left     = 0;
  int other_partition = 0;

  function automatic void send_next_read();
    if (spread_left > 0 || !pair_reads) begin
      other_partition = (other_partition + 7) % 64;
      if (other_partition / 2 == 8 * read_die + read_pair)
        other_partition = (other_partition + 7) % 64;
      send(OP_READ, new_line(other_partition / 16, other_partition % 16));
      if (spread_left > 0)
        spread_left--;
      return;
    end
    send(OP_READ, new_line(read_die, 2 * read_pair + read_turn));
    read_turn   = 1 - read_turn;
    spread_left = read_spread;
  endfunction

  always @(negedge clk_core) begin
    while (write_target > 0 && sent_count[1] - issued_count[1] < write_target)
      send(OP_WRITE, new_line(write_die, write_partition));
    while (read_target > 0 && sent_count[0] - issued_count[0] < read_target)
      send_next_read();
  end

  //--------------------------------------------------------------------------------------------
  // Bounds

  function automatic longint largest(longint a, longint b, longint c);
    longint m;
    m = (a > b) ? a : b;
    return (m > c) ? m : c;
  endfunction

  // Wait of a read from the cycle in which it is in its window to its pick, with no older read in
  // the read window and no write to another tile pair ahead of the writes to its own
  function automatic longint read_bound();
    return (age_limit + 1) * 16 + 2 * (t_write + t_wtr + t_read + 16)
           + largest(t_read, t_write, 4 * read_latency) + t_write + 16 + 8 * (WINDOW_DEPTH - 1);
  endfunction

  // Wait of a ready write from the cycle in which it is ready and in its window to its pick, with
  // no older write in the write window
  function automatic longint write_bound();
    return (age_limit + 1) * 16 + (t_write + t_wtr) + 2 * (t_read + 16)
           + largest(t_read, t_write, 4 * read_latency) + t_write + 16 + 8 * (WINDOW_DEPTH - 1);
  endfunction

  //--------------------------------------------------------------------------------------------
  // Run control

  task automatic finish(bit completed);
    if (!completed)
      fail("the run did not complete");
    $display("aging test: %0d waits checked, %0d failures", waits_checked, errors);
    $display("failures by kind: %0d read bound, %0d write bound, %0d fresh read, %0d other", read_bound_failures,
             write_bound_failures, fresh_read_failures,
             errors - read_bound_failures - write_bound_failures - fresh_read_failures);
    if (errors == 0) begin
      $display("AGING TEST PASS");
      $finish;
    end else begin
      $display("AGING TEST FAIL");
      $fatal(1, "aging test failed");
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

  // Program the registers, once nothing is queued. DIE_WRITE_LIMIT and WRITE_WATERMARK stay at
  // their defaults.
  task automatic set_registers(int limit, int read_time = 24, int write_time = 96, int recovery = 32, int latency = 8);
    bit [31:0] status;
    int        reads;
    reads = 0;
    do begin
      reg_read(REG_QUEUE_STATUS, status);
      reads++;
    end while (status != 0 && reads < 200);
    if (status != 0)
      fail($sformatf("QUEUE_STATUS reads %h before the registers are written, expected 0", status));
    take_register_defaults();
    age_limit    = limit;
    t_read       = read_time;
    t_write      = write_time;
    t_wtr        = recovery;
    read_latency = latency;
    reg_write(REG_T_READ, t_read);
    reg_write(REG_T_WRITE, t_write);
    reg_write(REG_T_WTR, t_wtr);
    reg_write(REG_READ_LATENCY, read_latency);
    reg_write(REG_DIE_WRITE_LIMIT, die_write_limit);
    reg_write(REG_WRITE_WATERMARK, write_watermark);
    reg_write(REG_AGE_LIMIT, age_limit);
    media_t_read  = t_read;
    media_t_write = t_write;
    media_t_wtr   = t_wtr;
    note($sformatf("registers: T_READ %0d, T_WRITE %0d, T_WTR %0d, READ_LATENCY %0d, DIE_WRITE_LIMIT %0d, WRITE_WATERMARK %0d, AGE_LIMIT %0d",
                   t_read, t_write, t_wtr, read_latency, die_write_limit, write_watermark, age_limit));
    core_cycles(4);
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

  // Wait deadline the host has sent everything and the media has taken every command
  task automatic wait_drained(string what);
    int waited;
    waited = 0;
    while ((host_queue.size() > 0 || host_busy || sent_count[0] != issued_count[0] || sent_count[1] != issued_count[1])
           && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= WAIT_LIMIT)
      fail($sformatf("%s: %0d reads and %0d writes not on the media after %0d core cycles", what,
                     sent_count[0] - issued_count[0], sent_count[1] - issued_count[1], waited));
    // Let the last reads return
    core_cycles(160);
  endtask

  // Wait for the command of a line to be accepted, and for a write's second beat
  task automatic wait_accepted(bit [31:0] address, output int index);
    int waited;
    waited = 0;
    while (!(line_index.exists(address) && (!commands[line_index[address]].write || commands[line_index[address]].last_beat >= 0))
           && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    index = -1;
    if (line_index.exists(address))
      index = line_index[address];
    if (waited >= WAIT_LIMIT || index < 0)
      fail($sformatf("line %h not accepted with its beats within %0d core cycles", address, WAIT_LIMIT));
  endtask

  // Wait deadline the command is on the media or the edge given has passed
  task automatic wait_issued(int index, longint deadline);
    while (commands[index].slot_time < 0 && edge_count < deadline)
      @(negedge clk_core);
  endtask

  // Count the commands issued in a span of slot times, and the largest gap between writes to one partition
  function automatic int issued_between(bit write, int pair, longint from, longint to);
    int count;
    count = 0;
    foreach (commands[i])
      if (commands[i].write == write && pair_of(commands[i].address) == pair && commands[i].slot_time >= from
          && commands[i].slot_time <= to)
        count++;
    return count;
  endfunction

  function automatic string write_spacing(int partition, longint from, longint to);
    longint times[$];
    longint shortest;
    longint longest;
    foreach (commands[i])
      if (commands[i].write && partition_of(commands[i].address) == partition && commands[i].slot_time >= from
          && commands[i].slot_time <= to)
        times.push_back(commands[i].slot_time);
    times.sort();
    if (times.size() < 2)
      return "fewer than two writes";
    shortest = times[1] - times[0];
    longest  = shortest;
    for (int i = 2; i < times.size(); i++) begin
      if (times[i] - times[i-1] < shortest)
        shortest = times[i] - times[i-1];
      if (times[i] - times[i-1] > longest)
        longest = times[i] - times[i-1];
    end
    return $sformatf("%0d writes, %0d to %0d core cycles apart", times.size(), shortest, longest);
  endfunction

  //--------------------------------------------------------------------------------------------
  // Cases

  localparam int READ_AFTER = 3000;

  // A read of partition P behind writes to P that the host keeps queued. Each write restarts P's
  // recovery, so only the turn of P's aged read lets it through.
  task automatic read_behind_writes(int limit, int writes);
    string     name;
    bit [31:0] address;
    int        index;
    int        partition;
    longint    start;
    longint    accepted;
    longint    allowed;
    longint    deadline;
    longint    waited;
    string     verdict;
    name = $sformatf("read_behind_%0d_writes_age_%0d", writes, limit);
    note($sformatf("case %s", name));
    set_registers(limit);
    write_die       = 2;
    write_partition = 9;
    partition       = 16 * write_die + write_partition;
    start           = edge_count;
    write_target    = writes;
    core_cycles(READ_AFTER);

    // Check that the writes keep coming
    if (issued_between(1, partition / 2, start + READ_AFTER - 1000, edge_count) < 1000 / (t_write + 8))
      fail($sformatf("bench fault: %s: only %0d writes to partition %0d issued in the 1,000 core cycles before the read",
                     name, issued_between(1, partition / 2, start + READ_AFTER - 1000, edge_count), partition));

    // Send the read and wait for it up to twice its bound
    address = new_line(write_die, write_partition);
    send(OP_READ, address);
    wait_accepted(address, index);
    if (index < 0) begin
      write_target = 0;
      wait_drained(name);
      return;
    end
    accepted = commands[index].accepted;
    allowed  = ENTRY_DELAY + read_bound() + SLOT_DELAY;
    deadline = accepted + 2 * allowed;
    note($sformatf("read accepted with %0d writes queued, bound %0d core cycles to its slot time",
                   sent_count[1] - issued_count[1], allowed));
    wait_issued(index, deadline);
    write_target = 0;
    waited = commands[index].slot_time - accepted;
    $display("case %s: writes to partition %0d while the read waited: %s", name, partition,
             write_spacing(partition, accepted, (commands[index].slot_time >= 0) ? commands[index].slot_time : deadline));

    // Check the wait against the bound
    waits_checked++;
    if (commands[index].slot_time < 0) begin
      read_bound_failures++;
      fail($sformatf("read bound: %s not on the media %0d core cycles after its acceptance, bound %0d", describe(index),
                     deadline - accepted, allowed));
    end else if (waited > allowed) begin
      read_bound_failures++;
      fail($sformatf("read bound: %s waited %0d core cycles to its slot time, bound %0d", describe(index), waited,
                     allowed));
    end
    if (commands[index].slot_time >= 0 && issued_between(1, partition / 2, accepted, commands[index].slot_time) < 1)
      fail($sformatf("bench fault: %s: no write to partition %0d issued while the read waited", name, partition));

    verdict = (commands[index].slot_time >= 0 && waited <= allowed) ? "met" : "MISSED";
    wait_drained(name);
    $display("case %s: read waited %0d core cycles from acceptance to slot time, bound %0d (%s)", name,
             commands[index].slot_time - accepted, allowed, verdict);
  endtask

  // Check the wait of a ready write sent to a tile pair, with reads of the pair competing or not
  task automatic check_write(string name, bit [31:0] address, int pair, bit contested);
    int     index;
    longint ready;
    longint allowed;
    longint waited;
    string  verdict;
    wait_accepted(address, index);
    if (index < 0)
      return;
    ready   = commands[index].last_beat;
    allowed = write_bound() + SLOT_DELAY;
    wait_issued(index, ready + 2 * allowed);
    waited = commands[index].slot_time - ready;
    waits_checked++;
    if (commands[index].slot_time < 0) begin
      write_bound_failures++;
      fail($sformatf("write bound: %s not on the media %0d core cycles after its second beat, bound %0d",
                     describe(index), 2 * allowed, allowed));
    end else if (waited > allowed) begin
      write_bound_failures++;
      fail($sformatf("write bound: %s waited %0d core cycles from its second beat to its slot time, bound %0d",
                     describe(index), waited, allowed));
    end
    if (contested && commands[index].slot_time >= 0 && issued_between(0, pair, ready, commands[index].slot_time) < 1)
      fail($sformatf("bench fault: %s: no read of tile pair %0d issued while the write waited", name, pair));
    verdict = (commands[index].slot_time >= 0 && waited <= allowed) ? "met" : "MISSED";
    $display("case %s: write to partition %0d waited %0d core cycles from its second beat to slot time, bound %0d (%s), %0d reads of its pair meanwhile",
             name, partition_of(address), waited, allowed, verdict,
             issued_between(0, pair, ready, (commands[index].slot_time >= 0) ? commands[index].slot_time : ready + 2 * allowed));
  endtask

  task automatic wait_write(string name, bit [31:0] address, int pair);
    send(OP_WRITE, address);
    check_write(name, address, pair, 1);
  endtask

  // Two writes to one tile pair, the second sent once the first is on the media, behind a stream of
  // reads to both partitions of the pair that keeps the read window full
  task automatic writes_behind_reads(int limit, int spread);
    string     name;
    bit [31:0] status;
    int        pair;
    name = $sformatf("writes_behind_reads_age_%0d%s", limit, (spread > 0) ? $sformatf("_spread_%0d", spread) : "");
    note($sformatf("case %s", name));
    set_registers(limit);
    read_die    = 1;
    read_pair   = 3;
    pair        = 8 * read_die + read_pair;
    read_spread = spread;
    spread_left = 0;
    pair_reads  = 1;
    read_target = 40;
    core_cycles(1000);

    // Check that the reads fill the read window
    reg_read(REG_QUEUE_STATUS, status);
    if (status[6:0] < WINDOW_DEPTH)
      fail($sformatf("bench fault: %s: only %0d reads queued, fewer than the read window holds", name, status[6:0]));

    wait_write(name, new_line(read_die, 2 * read_pair), pair);
    wait_write(name, new_line(read_die, 2 * read_pair + 1), pair);
    read_target = 0;
    wait_drained(name);
  endtask

  // Reads of both partitions of pair Q join a stream of reads to other pairs, with backlog reads
  // waiting beyond the read window, and a write W0 to Q follows them. W0 ages first and gives both
  // partitions the turn. A write W to Q, sent once W0 is on the media, ages while the reads of Q,
  // aged with the turn, still wait behind older reads, and write-first mode leaves the reads only
  // even data cycles, which the last term of the bound counts.
  task automatic write_behind_turn(int limit, int read_time, int write_time, int recovery, int latency);
    string     name;
    bit [31:0] status;
    bit [31:0] address;
    int        pair;
    int        backlog;
    name = $sformatf("write_behind_turn_age_%0d_times_%0d_%0d_%0d_%0d", limit, read_time, write_time, recovery, latency);
    note($sformatf("case %s", name));
    set_registers(limit, read_time, write_time, recovery, latency);
    backlog = 18;
    void'($value$plusargs("backlog=%d", backlog));
    read_die    = 1;
    read_pair   = 3;
    pair        = 8 * read_die + read_pair;
    pair_reads  = 0;
    read_spread = 0;
    spread_left = 0;
    read_target = WINDOW_DEPTH + backlog;
    core_cycles(500);

    // Check that the reads fill the read window
    reg_read(REG_QUEUE_STATUS, status);
    if (status[6:0] < WINDOW_DEPTH)
      fail($sformatf("bench fault: %s: only %0d reads queued, fewer than the read window holds", name, status[6:0]));

    send(OP_READ, new_line(read_die, 2 * read_pair));
    send(OP_READ, new_line(read_die, 2 * read_pair + 1));
    address = new_line(read_die, 2 * read_pair);
    send(OP_WRITE, address);
    check_write(name, address, pair, 0);
    address = new_line(read_die, 2 * read_pair + 1);
    send(OP_WRITE, address);
    check_write(name, address, pair, 1);
    read_target = 0;
    pair_reads  = 1;
    wait_drained(name);
  endtask

  // Fresh reads beside aged reads of one partition
  // T_READ is longer than a sweep of fresh reads, so the aged reads leave one per T_READ once
  // their partition has recovered and never share a pick group with a fresh read.
  localparam int IDLE_LATENCY = 8;
  localparam int FRESH_LIMIT  = 1;
  localparam int FRESH_READ   = 192;
  localparam int FRESH_WRITE  = 255;
  localparam int FRESH_WTR    = 255;
  localparam int FRESH_WAIT   = 4000;

  // Send a read to every tile pair but busy_pair, one idle clk_h cycle apart, and check that each
  // is on the media at the idle read latency. Each enters a free window entry as the only eligible
  // read, and the previous one was picked a pick group earlier, so the pipeline's 8 cycles hold
  // exactly, as with empty queues.
  task automatic sweep_fresh_reads(string name, string phase, int busy_pair, output longint first_accepted,
                                   output longint last_slot);
    bit [31:0] addresses[$];
    int        index;
    int        prompt;
    longint    waited;
    longint    longest;

    // Queue the reads
    for (int pair = 0; pair < 32; pair++) begin
      if (pair == busy_pair)
        continue;
      addresses.push_back(new_line(pair / 8, 2 * (pair % 8) + pair % 2));
      send(OP_READ, addresses[$]);
      host_queue[$].gap_before = 1;
    end

    // Check each wait
    first_accepted = -1;
    last_slot      = -1;
    prompt         = 0;
    longest        = 0;
    foreach (addresses[i]) begin
      wait_accepted(addresses[i], index);
      if (index < 0)
        continue;
      if (first_accepted < 0)
        first_accepted = commands[index].accepted;
      wait_issued(index, commands[index].accepted + FRESH_WAIT);
      waits_checked++;
      waited = commands[index].slot_time - commands[index].accepted;
      if (commands[index].slot_time < 0) begin
        fresh_read_failures++;
        fail($sformatf("fresh read: %s: %s of tile pair %0d not on the media %0d core cycles after its acceptance, idle latency %0d",
                       name, describe(index), pair_of(addresses[i]), FRESH_WAIT, IDLE_LATENCY));
        continue;
      end
      if (waited != IDLE_LATENCY) begin
        fresh_read_failures++;
        fail($sformatf("fresh read: %s: %s of tile pair %0d waited %0d core cycles to its slot time, idle latency %0d",
                       name, describe(index), pair_of(addresses[i]), waited, IDLE_LATENCY));
      end else begin
        prompt++;
      end
      if (waited > longest)
        longest = waited;
      if (commands[index].slot_time > last_slot)
        last_slot = commands[index].slot_time;
    end
    $display("case %s: %s: %0d of %0d fresh reads waited the idle latency of %0d core cycles, longest wait %0d",
             name, phase, prompt, addresses.size(), IDLE_LATENCY, longest);
  endtask

  // A write to partition P and then reads of P that fill the read window but one entry wait for P's
  // recovery and age. Fresh reads to every other tile pair take the free entry one at a time and
  // must each be picked at once. A last read of P then takes that entry, and once P has recovered
  // and its oldest read is on the media, fresh reads take the entry that read left while the last
  // read waits aged. Every entry has held an aged read of P during a sweep.
  task automatic fresh_reads_beside_aged(int die, int partition);
    string     name;
    bit [31:0] address;
    bit [31:0] addresses[$];
    bit [31:0] status;
    int        pair;
    int        write_index;
    int        first_index;
    int        last_index;
    longint    recovered;
    longint    sweep_start;
    longint    first_accepted;
    longint    last_slot;
    name = $sformatf("fresh_reads_beside_aged_partition_%0d", 16 * die + partition);
    note($sformatf("case %s", name));
    set_registers(FRESH_LIMIT, FRESH_READ, FRESH_WRITE, FRESH_WTR, 8);
    pair = 8 * die + partition / 2;

    // Start P's recovery
    address = new_line(die, partition);
    send(OP_WRITE, address);
    wait_accepted(address, write_index);
    if (write_index < 0)
      return;
    wait_issued(write_index, commands[write_index].accepted + 100);
    if (commands[write_index].slot_time < 0) begin
      fail($sformatf("bench fault: %s: %s not on the media", name, describe(write_index)));
      wait_drained(name);
      return;
    end
    recovered = commands[write_index].slot_time + t_write + t_wtr;

    // Fill the read window but one entry
    for (int i = 0; i < WINDOW_DEPTH - 1; i++) begin
      addresses.push_back(new_line(die, partition));
      send(OP_READ, addresses[$]);
    end
    wait_accepted(addresses[0], first_index);
    wait_accepted(addresses[$], last_index);
    if (first_index < 0 || last_index < 0) begin
      wait_drained(name);
      return;
    end

    // Let the last read age
    core_cycles(ENTRY_DELAY + (FRESH_LIMIT + 1) * 16 + 2);
    reg_read(REG_QUEUE_STATUS, status);
    if (status[6:0] != WINDOW_DEPTH - 1)
      fail($sformatf("bench fault: %s: %0d reads queued, expected %0d", name, status[6:0], WINDOW_DEPTH - 1));

    // Sweep while every read of P waits
    sweep_fresh_reads(name, "recovery", pair, first_accepted, last_slot);
    if (issued_between(0, pair, commands[write_index].slot_time, edge_count) != 0 || last_slot >= recovered)
      fail($sformatf("bench fault: %s: partition %0d recovered before the first sweep ended", name, 16 * die + partition));

    // Fill the last entry and wait for P's oldest read
    address = new_line(die, partition);
    send(OP_READ, address);
    wait_accepted(address, last_index);
    if (last_index < 0) begin
      wait_drained(name);
      return;
    end
    wait_issued(first_index, recovered + 100);
    if (commands[first_index].slot_time < 0) begin
      fail($sformatf("bench fault: %s: %s not on the media after the recovery", name, describe(first_index)));
      wait_drained(name);
      return;
    end

    // Sweep while the last read of P waits aged
    sweep_start = last_slot;
    sweep_fresh_reads(name, "drain", pair, first_accepted, last_slot);
    if (first_accepted + IDLE_LATENCY < sweep_start + t_read)
      fail($sformatf("bench fault: %s: the second sweep began within T_READ of the first", name));
    if (commands[last_index].accepted + ENTRY_DELAY + (FRESH_LIMIT + 1) * 16 + 2 > first_accepted)
      fail($sformatf("bench fault: %s: the last read of partition %0d was not aged when the second sweep began",
                     name, 16 * die + partition));
    if (issued_between(0, pair, commands[first_index].slot_time, last_slot) != 1)
      fail($sformatf("bench fault: %s: %0d reads of partition %0d on the media during the second sweep, expected 1",
                     name, issued_between(0, pair, commands[first_index].slot_time, last_slot), 16 * die + partition));
    wait_drained(name);
  endtask

  initial begin
    trace = $test$plusargs("trace");
    $display("aging test, WINDOW_DEPTH %0d, clk_core period %0.3f ns", WINDOW_DEPTH, period_ns);
    start_up();
    read_behind_writes(8, 50);
    read_behind_writes(64, 16);
    writes_behind_reads(8, 0);
    writes_behind_reads(2, 0);
    writes_behind_reads(8, 3);
    writes_behind_reads(2, 3);
    write_behind_turn(2, 3, 3, 0, 3);
    write_behind_turn(8, 24, 96, 32, 8);
    fresh_reads_beside_aged(0, 8);
    fresh_reads_beside_aged(0, 9);
    fresh_reads_beside_aged(2, 10);
    fresh_reads_beside_aged(2, 11);
    finish(1);
  end

endmodule
