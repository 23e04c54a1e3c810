// Reserved-opcode counter through a host reset
//
// A self-checking bench of its own, written from the Trieste-MPS interface (Registers,
// Resets at the ports, Host link) and the specification (Requests, Resets, Clocking).
// It reuses the locked bench's package, host and AXI4-Lite drivers, media model and
// div_sync checker unchanged, and reaches nothing inside the block.
//
// Sequence:
//   1. power-up: all three resets asserted, one div_sync pulse under them, resets released,
//      host_cmd_ready high
//   2. OPCODE_ERROR_COUNT reads 0
//   3. RESERVED_COMMANDS commands with a reserved opcode (00 and 11) are accepted;
//      OPCODE_ERROR_COUNT reads their count
//   4. rst_h_n alone is pulsed; once host_cmd_ready is back, OPCODE_ERROR_COUNT reads 0
//      (interface, Resets at the ports: rst_h_n sets the counters to 0)
//   5. one more reserved command; OPCODE_ERROR_COUNT reads 1
// Throughout: no media command, no host_wdata_ready (a reserved command owes no beats) and
// no host_rdata_valid, since a reserved command is discarded.
//
// Ends with "OPCODE RESET TEST PASS", or with "OPCODE RESET TEST FAIL" and a non-zero exit.
// Plusargs: +period_ns=P (default 1.111), +trace.

`timescale 1ns/1ps

module opcode_reset_tb;
  import mps_tb_pkg::*;

  localparam int RESERVED_COMMANDS = 5;
  // clk_h cycles between the last accepted command and the counter read. The interface gives
  // no latency for the counter; this margin is the bench's own.
  localparam int SETTLE_H_CYCLES   = 8;
  // rst_h_n low time in core cycles
  localparam int H_RESET_CYCLES    = 8;
  // Core cycles that a wait may take before it fails
  localparam int WAIT_LIMIT        = 3000;
  localparam longint WATCHDOG      = 20000;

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

  //--------------------------------------------------------------------------------------------
  // Core clock, in whole picoseconds; edge_count is raised just before each rising edge, as
  // the package's timebase requires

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
  // Checks and their count

  int checks_passed     = 0;
  int reserved_accepted = 0;    // commands with a reserved opcode that the block took
  int other_accepted    = 0;    // reads and writes that it took, which the bench never sends

  function automatic void check(bit ok, string what);
    if (ok) begin
      checks_passed++;
      note($sformatf("ok: %s", what));
    end else begin
      fail(what);
    end
  endfunction

  // Every failed check goes through the package's fail(), as do the errors that the reused
  // drivers, media model and div_sync checker find, so the package's error count is the
  // count of failures
  task automatic finish(bit completed);
    if (!completed)
      fail("the run did not complete");
    note($sformatf("%0d reserved commands accepted, %0d other commands accepted", reserved_accepted, other_accepted));
    $display("opcode reset test: %0d passed, %0d failed", checks_passed, errors);
    if (errors == 0) begin
      $display("OPCODE RESET TEST PASS");
      $finish;
    end else begin
      $display("OPCODE RESET TEST FAIL");
      $fatal(1, "opcode reset test failed");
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

  //--------------------------------------------------------------------------------------------
  // Host link monitor
  // Ports on clk_h are sampled at the falling core edge before a clk_h rising edge; a transfer
  // takes place at that edge when valid and ready are both high.

  bit  h_reset_sampled     = 0;    // rst_h_n low at the last clk_h sample
  bit  seen_media_cmd      = 0;
  bit  seen_wdata_ready    = 0;
  bit  seen_rdata_valid    = 0;
  bit  seen_ready_in_reset = 0;

  always @(negedge clk_core) begin
    if (is_h_edge(edge_count + 1)) begin
      bit h_reset;
      h_reset = rst_h_n !== 1'b1;
      if (!h_reset && host_cmd_valid === 1'b1 && host_cmd_ready === 1'b1) begin
        if (host_cmd[49:48] == 2'b00 || host_cmd[49:48] == 2'b11) begin
          reserved_accepted++;
          if (trace)
            note($sformatf("reserved command %h accepted at edge %0d", host_cmd, edge_count + 1));
        end else begin
          other_accepted++;
        end
      end
      if (checks_on) begin
        if (host_wdata_ready === 1'b1 && !seen_wdata_ready) begin
          seen_wdata_ready = 1;
          check(0, "host_wdata_ready high, with no write beat owed");
        end
        if (host_rdata_valid === 1'b1 && !seen_rdata_valid) begin
          seen_rdata_valid = 1;
          check(0, "host_rdata_valid high, with no read accepted");
        end
        // All host link outputs low while rst_h_n is asserted, from the first clk_h edge under it
        if (h_reset && h_reset_sampled && host_cmd_ready !== 1'b0 && !seen_ready_in_reset) begin
          seen_ready_in_reset = 1;
          check(0, "host_cmd_ready not low while rst_h_n is asserted");
        end
      end
      h_reset_sampled = h_reset;
    end
    // A reserved command is discarded, so the media sees no command at all
    if (checks_on && media_cmd_valid !== 4'b0000 && !seen_media_cmd) begin
      seen_media_cmd = 1;
      check(0, $sformatf("media command (media_cmd_valid %b) after reserved commands only", media_cmd_valid));
    end
  end

  //--------------------------------------------------------------------------------------------
  // Steps

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic h_cycles(int count);
    repeat (count) u_axil.next_drive_point();
  endtask

  // Wait until host_cmd_ready is seen high at a clk_h sample
  task automatic wait_cmd_ready(string what);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(is_h_edge(edge_count + 1) && host_cmd_ready === 1'b1 && rst_h_n === 1'b1) && waited < WAIT_LIMIT);
    check(waited < WAIT_LIMIT, $sformatf("host_cmd_ready high %s (after %0d core cycles)", what, waited));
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

  task automatic read_opcode_error_count(int expected, string when);
    bit [31:0] value;
    reg_read(REG_OPCODE_ERROR_COUNT, value);
    check(value === expected, $sformatf("OPCODE_ERROR_COUNT %s reads %0d, expected %0d", when, value, expected));
  endtask

  // Offer reserved commands, alternating the two reserved opcodes, with junk in bits 63:50,
  // and wait until the block has taken all of them
  task automatic send_reserved(int count);
    int count_at_start;
    int waited;
    count_at_start = reserved_accepted;
    for (int i = 0; i < count; i++) begin
      host_cmd_t cmd;
      cmd = make_cmd((i % 2 == 0) ? 2'b11 : 2'b00, line_address(i % 4, (3 * i) % 16, 40 + i));
      cmd.junk = $urandom();
      host_queue.push_back(cmd);
    end
    waited = 0;
    while ((reserved_accepted - count_at_start < count || host_busy) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    check(reserved_accepted - count_at_start == count,
          $sformatf("%0d reserved commands accepted of %0d offered (%0d core cycles)", reserved_accepted - count_at_start,
                    count, waited));
    h_cycles(SETTLE_H_CYCLES);
  endtask

  // Power-up: one div_sync pulse while all three resets are asserted (specification, Clocking)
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
    // Judge outputs once the reset has cleared them
    core_cycles(40);
    checks_on = 1;
    @(negedge clk_core);
    reset_release_edge = edge_count;
    rst_core_n = 1;
    rst_h_n    = 1;
    rst_dfi_n  = 1;
    note("power-up resets released");
    wait_cmd_ready("after the power-up reset");
  endtask

  // rst_h_n alone, asynchronous and active low; the other domains stay out of reset and
  // div_sync is not pulsed again (the divider counter is never reset)
  task automatic pulse_host_reset();
    @(negedge clk_core);
    reset_assert_edge = edge_count;
    reset_busy        = 1;
    rst_h_n           = 0;
    h_reset_pulses++;
    take_register_defaults();
    u_axil.abandon();
    note($sformatf("rst_h_n asserted for %0d core cycles", H_RESET_CYCLES));
    core_cycles(H_RESET_CYCLES - 1);
    @(negedge clk_core);
    reset_release_edge = edge_count;
    rst_h_n = 1;
    note("rst_h_n released");
  endtask

  // After rst_h_n the registers hold their defaults while the media keeps its times: wait for
  // QUEUE_STATUS bit 24 low and write T_READ, T_WRITE and T_WTR again before the next command
  // (interface, Registers)
  task automatic restore_times();
    bit [31:0] status;
    int        reads;
    reads = 0;
    do begin
      reg_read(REG_QUEUE_STATUS, status);
      reads++;
    end while (status[24] && reads < 100);
    check(status === 32'h0, $sformatf("QUEUE_STATUS reads %h after the host reset, expected 0 (%0d reads)", status, reads));
    reg_write(REG_T_READ, media_t_read);
    reg_write(REG_T_WRITE, media_t_write);
    reg_write(REG_T_WTR, media_t_wtr);
  endtask

  initial begin
    bit [31:0] value;
    trace = $test$plusargs("trace");
    void'($urandom(14));
    $display("opcode reset test, clk_core period %0.3f ns", period_ns);

    start_up();
    reg_read(REG_ID, value);
    check(value === ID_VALUE, $sformatf("ID reads %h, expected %h", value, ID_VALUE));
    read_opcode_error_count(0, "after power-up");

    note($sformatf("sending %0d commands with a reserved opcode", RESERVED_COMMANDS));
    send_reserved(RESERVED_COMMANDS);
    read_opcode_error_count(RESERVED_COMMANDS, "after the reserved commands");
    // Bit 24 may still be high for the hold after the power-up reset; the counts must be 0
    reg_read(REG_QUEUE_STATUS, value);
    check((value & ~32'h0100_0000) === 32'h0,
          $sformatf("QUEUE_STATUS reads %h with only reserved commands sent: no command queued", value));

    pulse_host_reset();
    wait_cmd_ready("after rst_h_n");
    read_opcode_error_count(0, "after rst_h_n");
    restore_times();

    note("sending one more command with a reserved opcode");
    send_reserved(1);
    read_opcode_error_count(1, "after rst_h_n and one more reserved command");

    core_cycles(16);
    finish(1);
  end

endmodule
