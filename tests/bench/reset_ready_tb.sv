// Port readies under the host reset

`timescale 1ns/1ps

module reset_ready_tb;
  import mps_tb_pkg::*;

  localparam int LOW_CYCLES       = 8;
  localparam int RESPONSE_LIMIT   = 400;
  localparam int WAIT_LIMIT       = 3000;
  localparam real SAMPLE_AHEAD_NS = 0.020;
  localparam real OFFER_NS        = 0.050;

  real offsets[4]  = '{0.30, 0.80, 1.30, 1.90};   // ns from the offer to the assertion
  real in_cycle[3] = '{0.20, 0.60, 0.90};         // share of the core cycle at which rst_h_n falls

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

  // Host and AXI4-Lite masters
  // bready and rready stay high. A valid falls at the falling core edge after its handshake.
  logic         cmd_valid   = 0;
  logic [63:0]  cmd         = '0;
  logic         wdata_valid = 0;
  logic [255:0] wdata       = '0;
  logic         wdata_last  = 0;
  logic         awvalid     = 0;
  logic [11:0]  awaddr      = '0;
  logic         wvalid      = 0;
  logic [31:0]  axil_data   = '0;
  logic         arvalid     = 0;
  logic [11:0]  araddr      = '0;

  assign host_cmd_valid   = cmd_valid;
  assign host_cmd         = cmd;
  assign host_wdata_valid = wdata_valid;
  assign host_wdata       = wdata;
  assign host_wdata_last  = wdata_last;
  assign host_rdata_ready = 1'b1;
  assign axil_awvalid     = awvalid;
  assign axil_awaddr      = awaddr;
  assign axil_wvalid      = wvalid;
  assign axil_wdata       = axil_data;
  assign axil_wstrb       = wvalid ? 4'hF : 4'h0;
  assign axil_bready      = 1'b1;
  assign axil_arvalid     = arvalid;
  assign axil_araddr      = araddr;
  assign axil_rready      = 1'b1;

  // Port monitor
  // The readies must be low at every clk_h edge while rst_h_n is low and up to the second clk_h
  // edge after its release, which the two-flop synchronizer needs to let go.
  longint window_end  = -1;
  longint cmd_edge    = -1;
  longint beat_edge   = -1;
  longint aw_edge     = -1;
  longint w_edge      = -1;
  longint ar_edge     = -1;
  longint b_edge      = -1;
  longint r_edge      = -1;
  bit [1:0]  b_resp   = 0;
  bit [31:0] r_data   = 0;
  bit [1:0]  r_resp   = 0;
  int        commands_taken = 0;
  int        beats_taken    = 0;
  bit [4:0]  readies_seen   = 0;
  bit        wdata_ready_seen = 0;

  string case_name;
  bit    case_failed;
  int    case_misses;
  int    cases_passed = 0;
  int    cases_failed = 0;
  int    readies_high_before = 0;

  function automatic void miss(string what);
    if (!case_failed)
      cases_failed++;
    case_failed = 1;
    if (case_misses < 4)
      fail($sformatf("%s: %s", case_name, what));
    case_misses++;
  endfunction

  function automatic string ready_names(bit [4:0] readies);
    string names;
    string all_names[5] = '{"axil_arready", "axil_wready", "axil_awready", "host_wdata_ready", "host_cmd_ready"};
    names = "";
    for (int i = 4; i >= 0; i--)
      if (readies[i])
        names = (names == "") ? all_names[i] : {names, ", ", all_names[i]};
    return names;
  endfunction

  always @(before_edge) begin
    longint coming;
    bit     in_reset;
    bit [4:0] readies;
    bit [4:0] taken;
    coming = edge_count + 1;
    if (is_h_edge(coming) && checks_on) begin
      in_reset = rst_h_n !== 1'b1 || coming <= window_end;
      readies  = {host_cmd_ready === 1'b1, host_wdata_ready === 1'b1, axil_awready === 1'b1, axil_wready === 1'b1,
                  axil_arready === 1'b1};
      taken    = readies & {cmd_valid, wdata_valid, awvalid, wvalid, arvalid};
      readies_seen = readies;
      if (in_reset && readies != 0)
        miss($sformatf("%s high at the clk_h edge %0d, %s", ready_names(readies), coming,
                       (rst_h_n !== 1'b1) ? "while rst_h_n is low" : "before the synchronized reset ended"));
      if (in_reset && taken != 0)
        miss($sformatf("handshake of %s at the clk_h edge %0d, %s", ready_names(taken), coming,
                       (rst_h_n !== 1'b1) ? "while rst_h_n is low" : "before the synchronized reset ended"));
      if (taken[4]) begin
        cmd_edge = coming;
        commands_taken++;
      end
      if (taken[3]) begin
        beat_edge = coming;
        beats_taken++;
      end
      if (taken[2])
        aw_edge = coming;
      if (taken[1])
        w_edge = coming;
      if (taken[0])
        ar_edge = coming;
      if (axil_bvalid === 1'b1) begin
        b_edge = coming;
        b_resp = axil_bresp;
      end
      if (axil_rvalid === 1'b1) begin
        r_edge = coming;
        r_data = axil_rdata;
        r_resp = axil_rresp;
      end
      wdata_ready_seen = host_wdata_ready === 1'b1;
    end
  end

  // Drop each valid after its handshake
  always @(negedge clk_core)
    if (is_h_edge(edge_count)) begin
      if (cmd_edge == edge_count) begin
        cmd_valid = 0;
        cmd       = '0;
      end
      if (beat_edge == edge_count) begin
        wdata_valid = 0;
        wdata       = '0;
        wdata_last  = 0;
      end
      if (aw_edge == edge_count) begin
        awvalid = 0;
        awaddr  = '0;
      end
      if (w_edge == edge_count) begin
        wvalid    = 0;
        axil_data = '0;
      end
      if (ar_edge == edge_count) begin
        arvalid = 0;
        araddr  = '0;
      end
    end

  task automatic next_h_edge();
    do @(posedge clk_core); while (!is_h_edge(edge_count));
  endtask

  task automatic drive_point();
    do @(negedge clk_core); while (!is_h_edge(edge_count));
  endtask

  // Wait for a write response or read data after edge from
  task automatic wait_response(bit write, longint from, string what, output bit [1:0] response, output bit [31:0] data);
    int waited;
    waited = 0;
    while ((write ? b_edge : r_edge) <= from && waited < RESPONSE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    response = write ? b_resp : r_resp;
    data     = r_data;
    if (waited >= RESPONSE_LIMIT)
      miss($sformatf("no %s %s in %0d core cycles", write ? "write response" : "read data", what, RESPONSE_LIMIT));
  endtask

  function automatic void offer_write(bit [11:0] address, bit [31:0] data);
    awvalid   = 1;
    awaddr    = address;
    wvalid    = 1;
    axil_data = data;
  endfunction

  function automatic void offer_read(bit [11:0] address);
    arvalid = 1;
    araddr  = address;
  endfunction

  // Write and read one register from a drive point, each checked
  task automatic register_write(bit [11:0] address, bit [31:0] data, string what);
    bit [1:0]  response;
    bit [31:0] ignored;
    longint    from;
    drive_point();
    from = edge_count;
    offer_write(address, data);
    wait_response(1, from, what, response, ignored);
    if (response !== RESP_OKAY)
      miss($sformatf("write %s answered %b", what, response));
  endtask

  task automatic register_read(bit [11:0] address, bit [31:0] expected, string what);
    bit [1:0]  response;
    bit [31:0] data;
    longint    from;
    drive_point();
    from = edge_count;
    offer_read(address);
    wait_response(0, from, what, response, data);
    if (response !== RESP_OKAY || data !== expected)
      miss($sformatf("read %s answered %b with %0d, expected OKAY with %0d", what, response, data, expected));
  endtask

  // Assert rst_h_n now and release it LOW_CYCLES core cycles later in the middle of a cycle
  task automatic pulse_host_reset();
    longint first_after;
    rst_h_n = 0;
    h_reset_pulses++;
    take_register_defaults();
    repeat (LOW_CYCLES) @(posedge clk_core);
    #(period_ns / 2.0);
    rst_h_n = 1;
    first_after = edge_count + 1;
    while (!is_h_edge(first_after))
      first_after++;
    window_end = first_after + 2;
  endtask

  task automatic wait_cmd_ready(string what);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(readies_seen[4] && edge_count > window_end) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT)
      miss($sformatf("host_cmd_ready never rose %s", what));
  endtask

  function automatic void begin_case(string name);
    case_name   = name;
    case_failed = 0;
    case_misses = 0;
  endfunction

  function automatic void end_case();
    note($sformatf("%s: %s", case_name, case_failed ? "FAILED" : "passed"));
    if (!case_failed)
      cases_passed++;
  endfunction

  // An AXI4-Lite access offered just after a clk_h edge, with rst_h_n falling offset_ns later
  // The master holds the access through the reset. It must be taken after the reset and be
  // answered, and a write taken then must stick.
  task automatic case_access_through_reset(bit write, int h_phase_wanted, real offset_ns);
    bit [1:0]  response;
    bit [31:0] data;
    bit [31:0] value;
    longint    offered;

    begin_case($sformatf("AXI4-Lite %s offered in clk_h phase %0d, rst_h_n %0.2f ns later", write ? "write" : "read",
                         h_phase_wanted, offset_ns));
    value = 32'($urandom_range(63));
    if (value == 40)
      value = 41;

    do next_h_edge(); while (h_phase(edge_count) != h_phase_wanted);
    offered = edge_count;
    #(OFFER_NS);
    if (write)
      offer_write(REG_WRITE_WATERMARK, value);
    else
      offer_read(REG_WRITE_WATERMARK);
    #(offset_ns);
    if (write ? !(readies_seen[2] && readies_seen[1]) : !readies_seen[0])
      miss("the slave was not ready at the edge of the offer");
    pulse_host_reset();

    wait_response(write, offered, "after the release", response, data);
    if (response !== RESP_OKAY || (!write && data !== 32'd40))
      miss($sformatf("%s answered %b with %0d, expected OKAY%s", write ? "write" : "read", response, data,
                     write ? "" : " with the default 40"));
    if (write)
      register_read(REG_WRITE_WATERMARK, value, "of WRITE_WATERMARK after the write");
    wait_cmd_ready("after the reset");
    end_case();
  endtask

  // An AXI4-Lite access offered in the first clk_h cycle after the release
  task automatic case_access_after_release(bit write);
    bit [1:0]  response;
    bit [31:0] data;
    bit [31:0] value;
    longint    offered;

    begin_case($sformatf("AXI4-Lite %s offered in the first clk_h cycle after the release", write ? "write" : "read"));
    value = 32'($urandom_range(39));
    drive_point();
    #(0.1);
    pulse_host_reset();
    drive_point();
    offered = edge_count;
    if (write)
      offer_write(REG_WRITE_WATERMARK, value);
    else
      offer_read(REG_WRITE_WATERMARK);
    wait_response(write, offered, "offered in the first clk_h cycle after the release", response, data);
    if (response !== RESP_OKAY || (!write && data !== 32'd40))
      miss($sformatf("%s answered %b with %0d", write ? "write" : "read", response, data));
    if (write)
      register_read(REG_WRITE_WATERMARK, value, "of WRITE_WATERMARK after the write");
    wait_cmd_ready("after the reset");
    end_case();
  endtask

  // rst_h_n falling in a core cycle of a clk_h cycle, with write beats owed and every master
  // offering: all five readies must be low at the next clk_h edge
  task automatic case_readies(int h_phase_wanted, int core_cycle, real share);
    host_cmd_t write_cmd;
    int        waited;
    int        taken_before;

    begin_case($sformatf("rst_h_n in core cycle %0d of a clk_h phase %0d cycle at %0.0f%%, beats owed", core_cycle,
                         h_phase_wanted, share * 100.0));

    // Owe the beats of two writes
    for (int i = 0; i < 2; i++) begin
      drive_point();
      write_cmd = make_cmd(OP_WRITE, line_address($urandom_range(3), $urandom_range(15), $urandom_range(1 << 20)));
      taken_before = commands_taken;
      cmd_valid = 1;
      cmd       = {write_cmd.junk, write_cmd.opcode, write_cmd.tag, write_cmd.address};
      waited = 0;
      while (commands_taken == taken_before && waited < WAIT_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
    end
    waited = 0;
    while (!wdata_ready_seen && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end

    // Offer on every channel and assert
    do next_h_edge(); while (h_phase(edge_count) != h_phase_wanted);
    #(OFFER_NS);
    write_cmd   = make_cmd(OP_READ, line_address($urandom_range(3), $urandom_range(15), $urandom_range(1 << 20)));
    cmd_valid   = 1;
    cmd         = {write_cmd.junk, write_cmd.opcode, write_cmd.tag, write_cmd.address};
    wdata_valid = 1;
    wdata       = {8{32'hA5C3_0F96}};
    wdata_last  = 0;
    offer_write(REG_WRITE_WATERMARK, 32'd17);
    if (readies_seen == 5'b11111)
      readies_high_before++;
    else
      miss($sformatf("only %s high at the edge before the assertion", ready_names(readies_seen)));
    repeat (core_cycle) @(posedge clk_core);
    #(period_ns * share - (core_cycle == 0 ? OFFER_NS : 0.0));
    pulse_host_reset();

    // The host side shares rst_h_n, so its offers end with the reset; the AXI4-Lite write is held
    cmd_valid   = 0;
    cmd         = '0;
    wdata_valid = 0;
    wdata       = '0;
    wait_cmd_ready("after the reset");
    if (wdata_ready_seen)
      miss("host_wdata_ready high after rst_h_n, which clears the owed beats");
    if (awvalid || wvalid)
      miss("the held AXI4-Lite write was not taken after the reset");
    register_read(REG_WRITE_WATERMARK, 17, "of WRITE_WATERMARK after the held write");
    register_write(REG_WRITE_WATERMARK, 40, "of WRITE_WATERMARK back to 40");
    end_case();
  endtask

  initial begin
    int total;
    trace = $test$plusargs("trace");
    void'($urandom(29));
    $display("reset ready test, clk_core period %0.3f ns", period_ns);

    // Power up under all resets, with one div_sync pulse
    #(0.2);
    rst_core_n = 0;
    rst_h_n    = 0;
    rst_dfi_n  = 0;
    repeat (6) @(posedge clk_core);
    #(period_ns / 8.0);
    div_sync  = 1;
    sync_edge = edge_count + 1;
    synced    = 1;
    @(posedge clk_core);
    #(period_ns / 8.0);
    div_sync = 0;
    repeat (40) @(negedge clk_core);
    checks_on  = 1;
    rst_core_n = 1;
    rst_dfi_n  = 1;
    rst_h_n    = 1;
    window_end = edge_count + 4;
    reset_busy = 0;
    begin_case("power-up");
    wait_cmd_ready("after the power-up reset");
    end_case();

    total = 1;
    for (int write = 1; write >= 0; write--)
      for (int h_phase_wanted = 0; h_phase_wanted < 2; h_phase_wanted++)
        foreach (offsets[i]) begin
          case_access_through_reset(write, h_phase_wanted, offsets[i]);
          total++;
        end
    for (int write = 1; write >= 0; write--) begin
      case_access_after_release(write);
      total++;
    end
    for (int h_phase_wanted = 0; h_phase_wanted < 2; h_phase_wanted++)
      for (int core_cycle = 0; core_cycle < 2; core_cycle++)
        foreach (in_cycle[i]) begin
          case_readies(h_phase_wanted, core_cycle, in_cycle[i]);
          total++;
        end

    note($sformatf("all five readies high at the edge before the assertion in %0d cases", readies_high_before));
    $display("SUMMARY readies: %0d cases, %0d failed", total, total - cases_passed);
    $display("reset ready test: %0d passed, %0d failed", cases_passed, total - cases_passed);
    if (errors == 0 && cases_passed == total) begin
      $display("RESET READY TEST PASS");
      $finish;
    end else begin
      $display("RESET READY TEST FAIL");
      $fatal(1, "reset ready test failed");
    end
  end

endmodule
