// Trieste-MPS top

module trieste_mps #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_h_n,
  input  logic         rst_dfi_n,
  input  logic         div_sync,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [63:0]  host_cmd,
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata,
  input  logic         host_wdata_last,
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata,
  output logic [15:0]  host_rdata_tag,
  output logic         host_rdata_last,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic [3:0]   media_cmd_valid,
  output logic [3:0]   media_cmd_write,
  output logic [127:0] media_cmd_addr,
  output logic [23:0]  media_cmd_tag,
  output logic         media_wrdata_valid,
  output logic [511:0] media_wrdata,
  input  logic         media_rddata_valid,
  input  logic [511:0] media_rddata,
  input  logic [5:0]   media_rddata_tag
);

  // Clocks and resets
  logic       clk_h;
  logic       clk_dfi;
  logic [1:0] phase;
  logic       h_phase0;
  logic       h_reset;
  logic       req_stop;
  logic       req_flush;
  logic       pick_hold;
  logic       resetting;

  // Registers
  logic [7:0] t_read;
  logic [7:0] t_write;
  logic [7:0] t_wtr;
  logic [4:0] read_latency;
  logic [2:0] die_write_limit;
  logic [5:0] write_watermark;
  logic [7:0] age_limit;

  // Host link and core
  logic        hl_cmd_valid;
  logic        hl_cmd_write;
  logic [15:0] hl_cmd_tag;
  logic [31:0] hl_cmd_addr;
  logic        core_accept_ok;
  logic        wslot_alloc_valid;
  logic [5:0]  wslot_alloc;
  logic        fwd_push_valid;
  logic [15:0] fwd_push_tag;
  logic [5:0]  fwd_push_slot;
  logic [3:0]  fwd_free;
  logic        fwd_done_valid;
  logic [5:0]  fwd_done_slot;
  logic        ret_push_valid;
  logic [5:0]  ret_push_slot;
  logic [15:0] ret_push_tag;
  logic        ret_done_valid;
  logic [5:0]  ret_done_slot;

  // Host side of the line buffers
  logic         wb_host_enable;
  logic         wb_host_write;
  logic [5:0]   wb_host_slot;
  logic [255:0] wb_host_write_data;
  logic [511:0] wb_host_read_data;
  logic         rb_host_enable;
  logic [5:0]   rb_host_slot;
  logic [511:0] rb_host_read_data;

  // Line buffers, media port and core
  logic         wb_complete_valid;
  logic [5:0]   wb_complete_slot;
  logic         wb_sent_valid;
  logic [5:0]   wb_sent_slot;
  logic         rb_arrived_valid;
  logic [5:0]   rb_arrived_slot;
  logic [3:0]   slot_valid;
  logic [3:0]   slot_write;
  logic [127:0] slot_addr;
  logic [23:0]  slot_tag;
  logic [63:0]  read_issued;
  logic         mp_wfetch_valid;
  logic [5:0]   mp_wfetch_slot;
  logic [511:0] wb_media_data;
  logic         mp_rd_valid;
  logic [5:0]   mp_rd_slot;
  logic [511:0] mp_rd_data;

  // Counters and status
  logic [31:0] read_count;
  logic [31:0] write_count;
  logic [31:0] forward_count;
  logic [31:0] drop_count;
  logic [31:0] opcode_error_count;
  logic [6:0]  queued_reads;
  logic [6:0]  queued_writes;
  logic [3:0]  fwd_entries;

  // Command path
  logic        alloc_valid;
  logic        alloc_write;
  logic [5:0]  alloc_slot;
  logic        insert_valid;
  logic        insert_write;
  logic [5:0]  insert_slot;
  logic [15:0] insert_tag;
  logic [31:0] insert_addr;
  logic        release_valid;
  logic [5:0]  release_slot;
  logic [63:0] write_ready;
  logic [63:0] forward_idle;
  logic [63:0] read_free;
  logic [63:0] write_free;
  logic        read_room;
  logic        write_room;
  logic [6:0]  write_queued_next;

  // Window insertion
  logic        read_insert_valid;
  logic [5:0]  read_insert_slot;
  logic [31:0] read_insert_addr;
  logic        write_insert_valid;
  logic [5:0]  write_insert_slot;
  logic [31:0] write_insert_addr;

  // Windows and picker
  logic [WINDOW_DEPTH-1:0]                   read_valid;
  logic [WINDOW_DEPTH-1:0]                   read_ok;
  logic [WINDOW_DEPTH-1:0][31:0]             read_pair;
  logic [WINDOW_DEPTH-1:0][5:0]              read_slot;
  logic [WINDOW_DEPTH-1:0][31:0]             read_addr;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] read_older;
  logic [31:0]                               read_busy;
  logic [WINDOW_DEPTH-1:0]                   write_valid;
  logic [WINDOW_DEPTH-1:0]                   write_ok;
  logic [WINDOW_DEPTH-1:0][31:0]             write_pair;
  logic [WINDOW_DEPTH-1:0][3:0]              write_die;
  logic [WINDOW_DEPTH-1:0][5:0]              write_slot;
  logic [WINDOW_DEPTH-1:0][31:0]             write_addr;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] write_older;
  logic [31:0]                               write_busy;
  logic [31:0]                               read_aged_pairs;
  logic [31:0]                               write_aged_pairs;
  logic                                      age_step;
  logic [WINDOW_DEPTH-1:0]                   read_grant_entry;
  logic [WINDOW_DEPTH-1:0]                   write_grant_entry;
  logic [31:0]                               grant_pair;
  logic [63:0]                               read_turn;
  logic [63:0]                               read_aged_partitions;
  logic [31:0]                               write_turn_closed;
  logic [3:0]                                grant_write_die;
  logic                                      pick_valid;
  logic                                      pick_write;
  logic [5:0]                                pick_slot;
  logic [5:0]                                pick_partition;

  // Partition state
  logic        read_sets_busy;
  logic [31:0] busy_next;
  logic [63:0] recovered_next;
  logic [3:0]  die_full_next;
  logic [3:0]  die_edge_next;

  mps_clocks u_clocks (
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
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

  mps_host_link u_host_link (
    .clk_h              (clk_h),
    .h_reset            (h_reset),
    .scan_en            (scan_en),
    .h_phase0           (h_phase0),
    .req_stop           (req_stop),
    .req_flush          (req_flush),
    .host_cmd_valid     (host_cmd_valid),
    .host_cmd_ready     (host_cmd_ready),
    .host_cmd           (host_cmd),
    .host_wdata_valid   (host_wdata_valid),
    .host_wdata_ready   (host_wdata_ready),
    .host_wdata         (host_wdata),
    .host_rdata_valid   (host_rdata_valid),
    .host_rdata_ready   (host_rdata_ready),
    .host_rdata         (host_rdata),
    .host_rdata_tag     (host_rdata_tag),
    .host_rdata_last    (host_rdata_last),
    .hl_cmd_valid       (hl_cmd_valid),
    .hl_cmd_write       (hl_cmd_write),
    .hl_cmd_tag         (hl_cmd_tag),
    .hl_cmd_addr        (hl_cmd_addr),
    .core_accept_ok     (core_accept_ok),
    .wslot_alloc_valid  (wslot_alloc_valid),
    .wslot_alloc        (wslot_alloc),
    .fwd_push_valid     (fwd_push_valid),
    .fwd_push_tag       (fwd_push_tag),
    .fwd_push_slot      (fwd_push_slot),
    .fwd_free           (fwd_free),
    .fwd_done_valid     (fwd_done_valid),
    .fwd_done_slot      (fwd_done_slot),
    .ret_push_valid     (ret_push_valid),
    .ret_push_slot      (ret_push_slot),
    .ret_push_tag       (ret_push_tag),
    .ret_done_valid     (ret_done_valid),
    .ret_done_slot      (ret_done_slot),
    .wb_host_enable     (wb_host_enable),
    .wb_host_write      (wb_host_write),
    .wb_host_slot       (wb_host_slot),
    .wb_host_write_data (wb_host_write_data),
    .wb_host_read_data  (wb_host_read_data),
    .rb_host_enable     (rb_host_enable),
    .rb_host_slot       (rb_host_slot),
    .rb_host_read_data  (rb_host_read_data),
    .fwd_entries        (fwd_entries),
    .opcode_error_count (opcode_error_count)
  );

  mps_line_match u_line_match (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .phase             (phase),
    .req_stop          (req_stop),
    .req_flush         (req_flush),
    .h_reset           (h_reset),
    .hl_cmd_valid      (hl_cmd_valid),
    .hl_cmd_write      (hl_cmd_write),
    .hl_cmd_tag        (hl_cmd_tag),
    .hl_cmd_addr       (hl_cmd_addr),
    .fwd_free          (fwd_free),
    .fwd_done_valid    (fwd_done_valid),
    .fwd_done_slot     (fwd_done_slot),
    .wb_complete_valid (wb_complete_valid),
    .wb_complete_slot  (wb_complete_slot),
    .read_free         (read_free),
    .write_free        (write_free),
    .read_room         (read_room),
    .write_room        (write_room),
    .pick_valid        (pick_valid),
    .pick_write        (pick_write),
    .pick_slot         (pick_slot),
    .alloc_valid       (alloc_valid),
    .alloc_write       (alloc_write),
    .alloc_slot        (alloc_slot),
    .insert_valid      (insert_valid),
    .insert_write      (insert_write),
    .insert_slot       (insert_slot),
    .insert_tag        (insert_tag),
    .insert_addr       (insert_addr),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .write_ready       (write_ready),
    .forward_idle      (forward_idle),
    .core_accept_ok    (core_accept_ok),
    .wslot_alloc_valid (wslot_alloc_valid),
    .wslot_alloc       (wslot_alloc),
    .fwd_push_valid    (fwd_push_valid),
    .fwd_push_tag      (fwd_push_tag),
    .fwd_push_slot     (fwd_push_slot),
    .forward_count     (forward_count)
  );

  mps_cmd_queue #(
    .WRITE_QUEUE  (1'b0),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_read_queue (
    .clk                 (clk_core),
    .scan_en             (scan_en),
    .phase               (phase),
    .flush               (req_flush),
    .alloc_valid         (alloc_valid),
    .alloc_write         (alloc_write),
    .alloc_slot          (alloc_slot),
    .insert_valid        (insert_valid),
    .insert_write        (insert_write),
    .insert_slot         (insert_slot),
    .insert_tag          (insert_tag),
    .insert_addr         (insert_addr),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .pick_valid          (pick_valid),
    .pick_write          (pick_write),
    .ret_done_valid      (ret_done_valid),
    .ret_done_slot       (ret_done_slot),
    .rb_arrived_valid    (rb_arrived_valid),
    .rb_arrived_slot     (rb_arrived_slot),
    .wb_sent_valid       (wb_sent_valid),
    .wb_sent_slot        (wb_sent_slot),
    .fwd_done_valid      (fwd_done_valid),
    .fwd_done_slot       (fwd_done_slot),
    .forward_idle        (forward_idle),
    .free_slots          (read_free),
    .room                (read_room),
    .queued_next         (),
    .queued_status       (queued_reads),
    .window_insert_valid (read_insert_valid),
    .window_insert_slot  (read_insert_slot),
    .window_insert_addr  (read_insert_addr),
    .ret_push_valid      (ret_push_valid),
    .ret_push_slot       (ret_push_slot),
    .ret_push_tag        (ret_push_tag)
  );

  mps_cmd_queue #(
    .WRITE_QUEUE  (1'b1),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_write_queue (
    .clk                 (clk_core),
    .scan_en             (scan_en),
    .phase               (phase),
    .flush               (req_flush),
    .alloc_valid         (alloc_valid),
    .alloc_write         (alloc_write),
    .alloc_slot          (alloc_slot),
    .insert_valid        (insert_valid),
    .insert_write        (insert_write),
    .insert_slot         (insert_slot),
    .insert_tag          (insert_tag),
    .insert_addr         (insert_addr),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .pick_valid          (pick_valid),
    .pick_write          (pick_write),
    .ret_done_valid      (ret_done_valid),
    .ret_done_slot       (ret_done_slot),
    .rb_arrived_valid    (rb_arrived_valid),
    .rb_arrived_slot     (rb_arrived_slot),
    .wb_sent_valid       (wb_sent_valid),
    .wb_sent_slot        (wb_sent_slot),
    .fwd_done_valid      (fwd_done_valid),
    .fwd_done_slot       (fwd_done_slot),
    .forward_idle        (forward_idle),
    .free_slots          (write_free),
    .room                (write_room),
    .queued_next         (write_queued_next),
    .queued_status       (queued_writes),
    .window_insert_valid (write_insert_valid),
    .window_insert_slot  (write_insert_slot),
    .window_insert_addr  (write_insert_addr),
    .ret_push_valid      (),
    .ret_push_slot       (),
    .ret_push_tag        ()
  );

  mps_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .READ_WINDOW  (1'b1)
  ) u_read_window (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .flush            (req_flush),
    .insert_valid     (read_insert_valid),
    .insert_slot      (read_insert_slot),
    .insert_addr      (read_insert_addr),
    .grant_entry      (read_grant_entry),
    .busy_next        (busy_next),
    .grant_pair       (grant_pair),
    .die_full_next    (die_full_next),
    .die_edge_next    (die_edge_next),
    .grant_write_die  (grant_write_die),
    .condition_next   (recovered_next),
    .age_limit        (age_limit),
    .age_step         (age_step),
    .other_aged_pairs (write_aged_pairs),
    .other_aged_partitions ('0),
    .read_turn        (read_turn),
    .entry_valid      (read_valid),
    .entry_ok         (read_ok),
    .entry_pair       (read_pair),
    .entry_die        (),
    .entry_slot       (read_slot),
    .entry_addr       (read_addr),
    .entry_older      (read_older),
    .busy             (read_busy),
    .aged_pairs       (read_aged_pairs),
    .aged_partitions  (read_aged_partitions),
    .turn_closed      ()
  );

  mps_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .READ_WINDOW  (1'b0)
  ) u_write_window (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .flush            (req_flush),
    .insert_valid     (write_insert_valid),
    .insert_slot      (write_insert_slot),
    .insert_addr      (write_insert_addr),
    .grant_entry      (write_grant_entry),
    .busy_next        (busy_next),
    .grant_pair       (grant_pair),
    .die_full_next    (die_full_next),
    .die_edge_next    (die_edge_next),
    .grant_write_die  (grant_write_die),
    .condition_next   (write_ready),
    .age_limit        (age_limit),
    .age_step         (age_step),
    .other_aged_pairs (read_aged_pairs),
    .other_aged_partitions (read_aged_partitions),
    .read_turn        (read_turn),
    .entry_valid      (write_valid),
    .entry_ok         (write_ok),
    .entry_pair       (write_pair),
    .entry_die        (write_die),
    .entry_slot       (write_slot),
    .entry_addr       (write_addr),
    .entry_older      (write_older),
    .busy             (write_busy),
    .aged_pairs       (write_aged_pairs),
    .aged_partitions  (),
    .turn_closed      (write_turn_closed)
  );

  mps_partition_state u_partition_state (
    .clk             (clk_core),
    .phase           (phase),
    .flush           (req_flush),
    .t_read          (t_read),
    .t_write         (t_write),
    .t_wtr           (t_wtr),
    .die_write_limit (die_write_limit),
    .pick_valid      (pick_valid),
    .pick_write      (pick_write),
    .pick_partition  (pick_partition),
    .read_sets_busy  (read_sets_busy),
    .busy_next       (busy_next),
    .recovered_next  (recovered_next),
    .die_full_next   (die_full_next),
    .die_edge_next   (die_edge_next)
  );

  mps_picker #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_picker (
    .clk               (clk_core),
    .phase             (phase),
    .flush             (req_flush),
    .pick_hold         (pick_hold),
    .h_reset           (h_reset),
    .read_latency      (read_latency),
    .write_watermark   (write_watermark),
    .write_queued_next (write_queued_next),
    .read_valid        (read_valid),
    .read_ok           (read_ok),
    .read_pair         (read_pair),
    .read_slot         (read_slot),
    .read_addr         (read_addr),
    .read_older        (read_older),
    .read_busy         (read_busy),
    .write_valid       (write_valid),
    .write_ok          (write_ok),
    .write_pair        (write_pair),
    .write_die         (write_die),
    .write_slot        (write_slot),
    .write_addr        (write_addr),
    .write_older       (write_older),
    .write_busy        (write_busy),
    .write_aged_pairs  (write_aged_pairs),
    .write_turn_closed (write_turn_closed),
    .read_sets_busy    (read_sets_busy),
    .rb_arrived_valid  (rb_arrived_valid),
    .rb_arrived_slot   (rb_arrived_slot),
    .read_grant_entry  (read_grant_entry),
    .write_grant_entry (write_grant_entry),
    .grant_pair        (grant_pair),
    .grant_write_die   (grant_write_die),
    .read_turn         (read_turn),
    .pick_valid        (pick_valid),
    .pick_write        (pick_write),
    .pick_slot         (pick_slot),
    .pick_partition    (pick_partition),
    .age_step          (age_step),
    .slot_valid        (slot_valid),
    .slot_write        (slot_write),
    .slot_addr         (slot_addr),
    .slot_tag          (slot_tag),
    .read_issued       (read_issued),
    .read_count        (read_count),
    .write_count       (write_count)
  );

  mps_media_port u_media_port (
    .clk_dfi            (clk_dfi),
    .h_reset            (h_reset),
    .scan_en            (scan_en),
    .req_flush          (req_flush),
    .slot_valid         (slot_valid),
    .slot_write         (slot_write),
    .slot_addr          (slot_addr),
    .slot_tag           (slot_tag),
    .read_issued        (read_issued),
    .media_cmd_valid    (media_cmd_valid),
    .media_cmd_write    (media_cmd_write),
    .media_cmd_addr     (media_cmd_addr),
    .media_cmd_tag      (media_cmd_tag),
    .media_wrdata_valid (media_wrdata_valid),
    .media_wrdata       (media_wrdata),
    .media_rddata_valid (media_rddata_valid),
    .media_rddata       (media_rddata),
    .media_rddata_tag   (media_rddata_tag),
    .mp_wfetch_valid    (mp_wfetch_valid),
    .mp_wfetch_slot     (mp_wfetch_slot),
    .wb_media_data      (wb_media_data),
    .mp_rd_valid        (mp_rd_valid),
    .mp_rd_slot         (mp_rd_slot),
    .mp_rd_data         (mp_rd_data),
    .drop_count         (drop_count)
  );

  mps_line_buffer #(
    .WRITE_BUFFER (1'b1)
  ) u_write_buffer (
    .clk_h             (clk_h),
    .scan_en           (scan_en),
    .h_phase0          (h_phase0),
    .req_flush         (req_flush),
    .host_enable       (wb_host_enable),
    .host_write        (wb_host_write),
    .host_slot         (wb_host_slot),
    .host_write_data   (wb_host_write_data),
    .host_read_data    (wb_host_read_data),
    .mp_wfetch_valid   (mp_wfetch_valid),
    .mp_wfetch_slot    (mp_wfetch_slot),
    .wb_media_data     (wb_media_data),
    .wb_complete_valid (wb_complete_valid),
    .wb_complete_slot  (wb_complete_slot),
    .wb_sent_valid     (wb_sent_valid),
    .wb_sent_slot      (wb_sent_slot),
    .mp_rd_valid       (mp_rd_valid),
    .mp_rd_slot        (mp_rd_slot),
    .mp_rd_data        (mp_rd_data),
    .rb_arrived_valid  (),
    .rb_arrived_slot   ()
  );

  // The host side only reads the read buffer, so its host write port is tied off.
  mps_line_buffer #(
    .WRITE_BUFFER (1'b0)
  ) u_read_buffer (
    .clk_h             (clk_h),
    .scan_en           (scan_en),
    .h_phase0          (h_phase0),
    .req_flush         (req_flush),
    .host_enable       (rb_host_enable),
    .host_write        (1'b0),
    .host_slot         (rb_host_slot),
    .host_write_data   (256'd0),
    .host_read_data    (rb_host_read_data),
    .mp_wfetch_valid   (mp_wfetch_valid),
    .mp_wfetch_slot    (mp_wfetch_slot),
    .wb_media_data     (),
    .wb_complete_valid (),
    .wb_complete_slot  (),
    .wb_sent_valid     (),
    .wb_sent_slot      (),
    .mp_rd_valid       (mp_rd_valid),
    .mp_rd_slot        (mp_rd_slot),
    .mp_rd_data        (mp_rd_data),
    .rb_arrived_valid  (rb_arrived_valid),
    .rb_arrived_slot   (rb_arrived_slot)
  );

  mps_csr u_csr (
    .clk_h              (clk_h),
    .h_reset            (h_reset),
    .scan_en            (scan_en),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .t_read             (t_read),
    .t_write            (t_write),
    .t_wtr              (t_wtr),
    .read_latency       (read_latency),
    .die_write_limit    (die_write_limit),
    .write_watermark    (write_watermark),
    .age_limit          (age_limit),
    .read_count         (read_count),
    .write_count        (write_count),
    .forward_count      (forward_count),
    .opcode_error_count (opcode_error_count),
    .drop_count         (drop_count),
    .queued_reads       (queued_reads),
    .queued_writes      (queued_writes),
    .fwd_entries        (fwd_entries),
    .resetting          (resetting)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
