// Command queue

module mps_cmd_queue #(
  parameter bit WRITE_QUEUE = 1'b0,
  parameter int WINDOW_DEPTH = 32
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic        flush,

  input  logic        alloc_valid,
  input  logic        alloc_write,
  input  logic [5:0]  alloc_slot,

  input  logic        insert_valid,
  input  logic        insert_write,
  input  logic [5:0]  insert_slot,
  input  logic [15:0] insert_tag,
  input  logic [31:0] insert_addr,

  input  logic        release_valid,
  input  logic [5:0]  release_slot,

  input  logic        pick_valid,
  input  logic        pick_write,

  input  logic        ret_done_valid,
  input  logic [5:0]  ret_done_slot,
  input  logic        rb_arrived_valid,
  input  logic [5:0]  rb_arrived_slot,

  input  logic        wb_sent_valid,
  input  logic [5:0]  wb_sent_slot,
  input  logic        fwd_done_valid,
  input  logic [5:0]  fwd_done_slot,
  input  logic [63:0] forward_idle,

  output logic [63:0] free_slots,
  output logic        room,
  output logic [6:0]  queued_next,
  output logic [6:0]  queued_status,

  output logic        window_insert_valid,
  output logic [5:0]  window_insert_slot,
  output logic [31:0] window_insert_addr,

  output logic        ret_push_valid,
  output logic [5:0]  ret_push_slot,
  output logic [15:0] ret_push_tag
);

  localparam int WINDOW_COUNT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic h_edge;
  logic alloc_mine;
  logic insert_mine;
  logic pick_mine;

  assign h_edge = (phase == 2'd0) || (phase == 2'd2);
  assign alloc_mine = alloc_valid && (alloc_write == WRITE_QUEUE);
  assign insert_mine = insert_valid && (insert_write == WRITE_QUEUE) && !flush;
  assign pick_mine = pick_valid && (pick_write == WRITE_QUEUE);

  // Arrival list
  logic [5:0] list_slot [64];
  logic [5:0] list_head;
  logic [5:0] list_tail;
  logic [6:0] list_count;

  // Window occupancy, refills in flight included
  logic [WINDOW_COUNT_BITS-1:0] window_count;
  logic                         window_room;

  assign window_room = (window_count < WINDOW_COUNT_BITS'(WINDOW_DEPTH));

  // Macro port
  // Entry writes come after phases 0 and 2 and tag look-ups after phases 1 and 3, so they never meet. Refills take the rest.
  logic       lookup_pending;
  logic [5:0] lookup_slot;
  logic       lookup_issue;
  logic       lookup_arriving;
  logic        refill_issue;
  logic        refill_arriving;
  logic        refill_ready;
  logic [5:0]  refill_slot;
  logic [5:0]  refill_ready_slot;
  logic [31:0] refill_addr;
  logic       direct;
  logic       append;

  assign lookup_issue = !WRITE_QUEUE && !h_edge && lookup_pending && !flush;
  assign refill_issue = !flush && !insert_mine && !lookup_issue && (list_count != 7'd0) && window_room;
  assign direct = insert_mine && (list_count == 7'd0) && !refill_arriving && !refill_ready && window_room;
  assign append = insert_mine && !direct;

  logic        macro_enable_low;
  logic        macro_enable_high;
  logic [5:0]  macro_address;
  logic [27:0] read_low;
  logic [27:0] read_high;

  assign macro_enable_low = insert_mine || lookup_issue || refill_issue;
  assign macro_enable_high = insert_mine || refill_issue;

  always_comb begin
    if (insert_mine) begin
      macro_address = insert_slot;
    end else if (lookup_issue) begin
      macro_address = lookup_slot;
    end else begin
      macro_address = list_slot[list_head];
    end
  end

  // Low half holds the tag and address bits 11:0, high half address bits 31:12 and the write flag
  sram_64x28 u_sram_low (
    .clk          (clk),
    .enable       (macro_enable_low),
    .write_enable (insert_mine),
    .address      (macro_address),
    .write_data   ({insert_addr[11:0], insert_tag}),
    .read_data    (read_low)
  );

  sram_64x28 u_sram_high (
    .clk          (clk),
    .enable       (macro_enable_high),
    .write_enable (insert_mine),
    .address      (macro_address),
    .write_data   ({7'd0, insert_write, insert_addr[31:12]}),
    .read_data    (read_high)
  );

  // Arrival list and refill
  always_ff @(posedge clk) begin
    if (flush) begin
      list_head <= 6'd0;
      list_tail <= 6'd0;
      list_count <= 7'd0;
      refill_arriving <= 1'b0;
      refill_ready <= 1'b0;
    end else begin
      if (append) begin
        list_tail <= list_tail + 6'd1;
      end
      if (refill_issue) begin
        list_head <= list_head + 6'd1;
      end
      list_count <= list_count + 7'(append) - 7'(refill_issue);
      refill_arriving <= refill_issue;
      refill_ready <= refill_arriving;
    end
    if (append) begin
      list_slot[list_tail] <= insert_slot;
    end
    if (refill_issue) begin
      refill_slot <= list_slot[list_head];
    end
    refill_ready_slot <= refill_slot;
    refill_addr <= {read_high[19:0], read_low[27:16]};
  end

  // Register the refill line ahead of the window, to keep the macro's output delay off the window logic
  assign window_insert_valid = direct || refill_ready;
  assign window_insert_slot = direct ? insert_slot : refill_ready_slot;
  assign window_insert_addr = direct ? insert_addr : refill_addr;

  always_ff @(posedge clk) begin
    if (flush) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + WINDOW_COUNT_BITS'(direct || refill_issue)
                                   - WINDOW_COUNT_BITS'(pick_mine);
    end
  end

  // Tag look-up for the return list
  always_ff @(posedge clk) begin
    if (flush) begin
      lookup_pending <= 1'b0;
      lookup_arriving <= 1'b0;
    end else begin
      if (h_edge && rb_arrived_valid) begin
        lookup_pending <= 1'b1;
        lookup_slot <= rb_arrived_slot;
      end else if (lookup_issue) begin
        lookup_pending <= 1'b0;
      end
      lookup_arriving <= lookup_issue;
    end
  end

  // The return events and the queued count for the registers load in phase 0 and 2 cycles.
  // The read queue clocks them through one gate on h_edge. The write queue's return events drive
  // nothing, so only its 7 flops of queued count load there, too few for a gate.
  logic [6:0] queued;

  if (!WRITE_QUEUE) begin : g_status_gate
    logic clk_status;

    mps_clock_gate u_gate_status (
      .clk         (clk),
      .enable      (h_edge),
      .test_enable (scan_en),
      .gated_clk   (clk_status)
    );

    always_ff @(posedge clk_status) begin
      ret_push_valid <= lookup_arriving && !flush;
      ret_push_slot <= lookup_slot;
      ret_push_tag <= read_low[15:0];
      queued_status <= queued;
    end
  end else begin : g_status_hold
    always_ff @(posedge clk) begin
      if (h_edge) begin
        ret_push_valid <= lookup_arriving && !flush;
        ret_push_slot <= lookup_slot;
        ret_push_tag <= read_low[15:0];
        queued_status <= queued;
      end
    end
  end

  // Slot use
  // A free only counts for a slot in use, so a late event after a flush changes nothing.
  logic [63:0] used;
  logic [63:0] sent;
  logic [6:0]  used_count;
  logic [63:0] free_first;
  logic [63:0] free_second;
  logic        sent_check;
  logic [5:0]  sent_check_slot;
  logic        done_check;
  logic [5:0]  done_check_slot;

  always_ff @(posedge clk) begin
    sent_check <= WRITE_QUEUE && h_edge && wb_sent_valid;
    sent_check_slot <= wb_sent_slot;
    done_check <= WRITE_QUEUE && h_edge && fwd_done_valid;
    done_check_slot <= fwd_done_slot;
  end

  // Reads free on the return and on a forward, writes once sent with no forward pending
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      if (WRITE_QUEUE) begin
        free_first[s] = sent_check && sent_check_slot == 6'(s) && used[s] && forward_idle[s];
        free_second[s] = done_check && done_check_slot == 6'(s) && used[s] && sent[s] && forward_idle[s];
      end else begin
        free_first[s] = h_edge && ret_done_valid && ret_done_slot == 6'(s) && used[s];
        free_second[s] = release_valid && release_slot == 6'(s) && used[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (flush) begin
        used[s] <= 1'b0;
        sent[s] <= 1'b0;
      end else if (alloc_mine && alloc_slot == 6'(s)) begin
        used[s] <= 1'b1;
        sent[s] <= 1'b0;
      end else begin
        if (free_first[s] || free_second[s]) begin
          used[s] <= 1'b0;
          sent[s] <= 1'b0;
        end else if (sent_check && sent_check_slot == 6'(s)) begin
          sent[s] <= 1'b1;
        end
      end
    end
  end

  // Count the frees a cycle late, which only makes the room check more careful
  logic freed_first;
  logic freed_second;

  always_ff @(posedge clk) begin
    if (flush) begin
      used_count <= 7'd0;
      freed_first <= 1'b0;
      freed_second <= 1'b0;
    end else begin
      used_count <= used_count + 7'(alloc_mine) - 7'(freed_first) - 7'(freed_second);
      freed_first <= |free_first;
      freed_second <= |free_second;
    end
  end

  assign free_slots = ~used;
  assign room = (used_count <= 7'd61);

  // Queued entries
  assign queued_next = flush ? 7'd0 : queued + 7'(insert_mine) - 7'(pick_mine);

  always_ff @(posedge clk) begin
    queued <= queued_next;
  end

endmodule
