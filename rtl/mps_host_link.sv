// Host link

module mps_host_link (
  input  logic         clk_h,
  input  logic         h_reset,
  input  logic         scan_en,
  input  logic         h_phase0,
  input  logic         req_stop,
  input  logic         req_flush,

  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [63:0]  host_cmd,
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata,
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata,
  output logic [15:0]  host_rdata_tag,
  output logic         host_rdata_last,

  output logic         hl_cmd_valid,
  output logic         hl_cmd_write,
  output logic [15:0]  hl_cmd_tag,
  output logic [31:0]  hl_cmd_addr,
  input  logic         core_accept_ok,
  input  logic         wslot_alloc_valid,
  input  logic [5:0]   wslot_alloc,
  input  logic         fwd_push_valid,
  input  logic [15:0]  fwd_push_tag,
  input  logic [5:0]   fwd_push_slot,
  output logic [3:0]   fwd_free,
  output logic         fwd_done_valid,
  output logic [5:0]   fwd_done_slot,
  input  logic         ret_push_valid,
  input  logic [5:0]   ret_push_slot,
  input  logic [15:0]  ret_push_tag,
  output logic         ret_done_valid,
  output logic [5:0]   ret_done_slot,

  output logic         wb_host_enable,
  output logic         wb_host_write,
  output logic [5:0]   wb_host_slot,
  output logic [255:0] wb_host_write_data,
  input  logic [511:0] wb_host_read_data,
  output logic         rb_host_enable,
  output logic [5:0]   rb_host_slot,
  input  logic [511:0] rb_host_read_data,

  output logic [3:0]   fwd_entries,
  output logic [31:0]  opcode_error_count
);

  localparam logic [1:0] OPCODE_WRITE = 2'b10;

  // Request state goes with the flush and with the host reset
  logic clear_requests;

  assign clear_requests = req_flush | h_reset;

  // Command decode
  logic [1:0] opcode;
  logic       command_taken;
  logic       write_taken;
  logic       opcode_error_q;

  // Readies, low at once under the host reset
  // The ready registers follow h_reset only at the next edge, and the synchronizer asserts at any time,
  // so without the gate a transfer offered then would be taken by logic in reset.
  logic cmd_ready_q;
  logic wdata_ready_q;

  assign host_cmd_ready = cmd_ready_q & ~h_reset;
  assign host_wdata_ready = wdata_ready_q & ~h_reset;

  assign opcode = host_cmd[49:48];
  assign command_taken = host_cmd_valid & host_cmd_ready;
  assign write_taken = command_taken & (opcode == OPCODE_WRITE);

  // Port register, reserved opcodes stop here
  // The stop clears the command ready directly, because core_accept_ok follows it only after a phase 0 or 2
  // cycle and would let the ready fall one clk_h edge late.
  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      cmd_ready_q <= 1'b0;
      hl_cmd_valid <= 1'b0;
      opcode_error_q <= 1'b0;
    end else begin
      cmd_ready_q <= core_accept_ok & ~req_stop;
      hl_cmd_valid <= command_taken & (opcode[1] ^ opcode[0]);
      opcode_error_q <= command_taken & (opcode[1] ~^ opcode[0]);
    end
    if (command_taken) begin
      hl_cmd_write <= opcode == OPCODE_WRITE;
      hl_cmd_tag <= host_cmd[47:32];
      hl_cmd_addr <= host_cmd[31:0];
    end
  end

  // Reserved opcodes
  // The counter's clock gate opens for the host reset or a reserved opcode seen at the last edge.
  logic clk_opcode_error_count;

  mps_clock_gate u_gate_opcode_error_count (
    .clk         (clk_h),
    .enable      (h_reset | opcode_error_q),
    .test_enable (scan_en),
    .gated_clk   (clk_opcode_error_count)
  );

  always_ff @(posedge clk_opcode_error_count) begin
    if (h_reset) begin
      opcode_error_count <= 32'd0;
    end else begin
      opcode_error_count <= opcode_error_count + 32'd1;
    end
  end

  // Write beats
  logic [7:0] owed_beats;
  logic [7:0] owed_next;
  logic [7:0] flushed_beats;
  logic       beat_taken;
  logic       beat_dropped;
  logic       beat_stored;
  logic       beat_second;

  assign beat_taken = host_wdata_valid & host_wdata_ready;
  assign beat_dropped = beat_taken & (req_flush | (flushed_beats != 8'd0));
  assign beat_stored = beat_taken & ~beat_dropped;

  // Beats pair up in command order, so an odd count means the next beat is a second one.
  assign beat_second = owed_beats[0];

  always_comb begin
    owed_next = owed_beats;
    if (write_taken) begin
      owed_next = owed_next + 8'd2;
    end
    if (beat_taken) begin
      owed_next = owed_next - 8'd1;
    end
  end

  // Owed and flushed beats, kept through a flush
  // Every beat owed when the flush is seen belongs to a write the flush removed, and those beats come first.
  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      owed_beats <= 8'd0;
      flushed_beats <= 8'd0;
    end else begin
      owed_beats <= owed_next;
      if (req_flush) begin
        flushed_beats <= owed_next;
      end else if (beat_dropped) begin
        flushed_beats <= flushed_beats - 8'd1;
      end
    end
  end

  // Beat staging
  // Entry A is the port register. Entry B takes the older beat when A must take a new one.
  logic         stage_a_valid;
  logic         stage_a_second;
  logic [255:0] stage_a_data;
  logic         stage_b_valid;
  logic         stage_b_second;
  logic [255:0] stage_b_data;
  logic         stage_a_next;
  logic         stage_b_next;
  logic         stage_move;
  logic         head_valid;
  logic         head_second;
  logic         beat_write;

  assign head_valid = stage_a_valid | stage_b_valid;
  assign head_second = stage_b_valid ? stage_b_second : stage_a_second;
  assign wb_host_write_data = stage_b_valid ? stage_b_data : stage_a_data;

  assign stage_move = stage_a_valid & (stage_b_valid ? beat_write : (beat_stored & ~beat_write));
  assign stage_b_next = stage_move | (stage_b_valid & ~beat_write);
  assign stage_a_next = beat_write ? beat_stored : (stage_a_valid | beat_stored);

  always_ff @(posedge clk_h) begin
    if (clear_requests) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      stage_a_valid <= stage_a_next;
      stage_b_valid <= stage_b_next;
    end
    if (beat_stored) begin
      stage_a_data <= host_wdata;
      stage_a_second <= beat_second;
    end
    if (stage_move) begin
      stage_b_data <= stage_a_data;
      stage_b_second <= stage_a_second;
    end
  end

  // Ready while beats are owed and one entry will be free
  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      wdata_ready_q <= 1'b0;
    end else begin
      wdata_ready_q <= (owed_next != 8'd0) & ~(stage_a_next & stage_b_next & ~req_flush);
    end
  end

  // Slots of accepted writes, in acceptance order
  logic [5:0] write_slots [64];
  logic [5:0] write_slot_head;
  logic [5:0] write_slot_tail;
  logic [6:0] write_slot_count;
  logic       write_slot_push;
  logic       write_slot_pop;
  logic [5:0] beat_slot;

  assign write_slot_push = wslot_alloc_valid & ~clear_requests;
  assign write_slot_pop = beat_write & head_second;
  assign beat_slot = write_slots[write_slot_head];

  always_ff @(posedge clk_h) begin
    if (clear_requests) begin
      write_slot_head <= 6'd0;
      write_slot_tail <= 6'd0;
      write_slot_count <= 7'd0;
    end else begin
      if (write_slot_push) begin
        write_slot_tail <= write_slot_tail + 6'd1;
      end
      if (write_slot_pop) begin
        write_slot_head <= write_slot_head + 6'd1;
      end
      write_slot_count <= write_slot_count + {6'd0, write_slot_push} - {6'd0, write_slot_pop};
    end
    if (write_slot_push) begin
      write_slots[write_slot_tail] <= wslot_alloc;
    end
  end

  // Line complete bits
  logic [63:0] line_complete;

  always_ff @(posedge clk_h) begin
    if (clear_requests) begin
      line_complete <= 64'd0;
    end else begin
      if (write_slot_push) begin
        line_complete[wslot_alloc] <= 1'b0;
      end
      if (write_slot_pop) begin
        line_complete[beat_slot] <= 1'b1;
      end
    end
  end

  // Forwarding queue
  logic [7:0]  forward_used;
  logic [7:0]  forward_waiting;
  logic [15:0] forward_tag [8];
  logic [5:0]  forward_slot [8];
  logic [7:0]  forward_ready;
  logic [2:0]  forward_free_index;
  logic [2:0]  forward_pick;
  logic        forward_pick_valid;
  logic [2:0]  forward_pointer;
  logic [3:0]  forward_count;
  logic        forward_push;
  logic        forward_take;
  logic        forward_commit;
  logic [2:0]  forward_commit_index;
  logic        forward_abort;
  logic [2:0]  forward_abort_index;

  assign forward_push = fwd_push_valid & ~clear_requests;

  always_comb begin
    forward_free_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!forward_used[i]) begin
        forward_free_index = 3'(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      forward_ready[i] = forward_waiting[i] & line_complete[forward_slot[i]];
    end
  end

  // Round robin from the entry after the last one taken
  always_comb begin
    logic [15:0] doubled;
    doubled = {forward_ready, forward_ready} >> forward_pointer;
    forward_pick = 3'd0;
    forward_pick_valid = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (doubled[i]) begin
        forward_pick = forward_pointer + 3'(i);
        forward_pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (clear_requests) begin
      forward_used <= 8'd0;
      forward_waiting <= 8'd0;
      forward_count <= 4'd0;
      forward_pointer <= 3'd0;
      fwd_free <= 4'd8;
    end else begin
      if (forward_push) begin
        forward_used[forward_free_index] <= 1'b1;
        forward_waiting[forward_free_index] <= 1'b1;
      end
      if (forward_take) begin
        forward_waiting[forward_pick] <= 1'b0;
        forward_pointer <= forward_pick + 3'd1;
      end
      if (forward_abort) begin
        forward_waiting[forward_abort_index] <= 1'b1;
      end
      if (forward_commit) begin
        forward_used[forward_commit_index] <= 1'b0;
      end
      forward_count <= forward_count + {3'd0, forward_push} - {3'd0, forward_commit};
      fwd_free <= 4'd8 - (forward_count + {3'd0, forward_push} - {3'd0, forward_commit});
    end
  end

  // Tag and slot of each forwarding entry, 22 flops behind a clock gate of their own
  // The gate opens when a push takes the entry: the push event is a core register and the free index
  // a priority encoder on forward_used, so the enable path is a core to clk_h crossing, timed as data.
  for (genvar i = 0; i < 8; i++) begin : g_forward_entry
    logic clk_entry;

    mps_clock_gate u_gate_entry (
      .clk         (clk_h),
      .enable      (forward_push & (forward_free_index == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      forward_tag[i] <= fwd_push_tag;
      forward_slot[i] <= fwd_push_slot;
    end
  end

  assign fwd_entries = forward_count;

  // Return list, one place per read slot
  logic [63:0] return_waiting;
  logic [15:0] return_tag [64];
  logic [5:0]  return_pick;
  logic        return_pick_valid;
  logic [5:0]  return_pointer;
  logic        return_push;
  logic        return_take;
  logic        return_abort;
  logic [5:0]  return_abort_slot;

  assign return_push = ret_push_valid & ~clear_requests;

  always_comb begin
    logic [127:0] doubled;
    doubled = {return_waiting, return_waiting} >> return_pointer;
    return_pick = 6'd0;
    return_pick_valid = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      if (doubled[i]) begin
        return_pick = return_pointer + 6'(i);
        return_pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (clear_requests) begin
      return_waiting <= 64'd0;
      return_pointer <= 6'd0;
    end else begin
      if (return_push) begin
        return_waiting[ret_push_slot] <= 1'b1;
      end
      if (return_take) begin
        return_waiting[return_pick] <= 1'b0;
        return_pointer <= return_pick + 6'd1;
      end
      if (return_abort) begin
        return_waiting[return_abort_slot] <= 1'b1;
      end
    end
  end

  // Tag of each return place, 16 flops behind a clock gate of their own
  // The gate opens when a push names the place: the push event and its slot are read queue registers, so
  // the enable path is a core to clk_h crossing, timed as data.
  for (genvar i = 0; i < 64; i++) begin : g_return_tag
    logic clk_place;

    mps_clock_gate u_gate_place (
      .clk         (clk_h),
      .enable      (return_push & (ret_push_slot == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (clk_place)
    );

    always_ff @(posedge clk_place) begin
      return_tag[i] <= ret_push_tag;
    end
  end

  // Line reads
  // A line is chosen at a phase 1 edge. Its high half is read at the next edge into the hold register
  // and its low half one edge later straight into host_rdata, so the whole line is held when its first
  // beat is offered. A line that finds no room is marked waiting again and read later.

  logic        read_valid;
  logic        read_forward;
  logic [5:0]  read_slot;
  logic [15:0] read_tag;
  logic [2:0]  read_index;

  logic         hold_valid;
  logic         hold_fresh;
  logic [255:0] hold_data;
  logic         hold_forward;
  logic [5:0]   hold_slot;
  logic [15:0]  hold_tag;
  logic [2:0]   hold_index;

  logic       out_forward;
  logic [5:0] out_slot;
  logic       out_stale;
  logic       ready_seen;
  logic       last_forward;

  logic         out_transfer;
  logic         hold_to_out;
  logic         capture;
  logic         read_abort;
  logic         out_free;
  logic         launch;
  logic         hold_abort;
  logic         line_done;
  logic         choose_allowed;
  logic         choose_forward;
  logic         choose_return;
  logic [255:0] high_half;
  logic [255:0] low_half;

  assign out_transfer = host_rdata_valid & host_rdata_ready;
  assign hold_to_out = out_transfer & ~host_rdata_last;

  // High half at a phase 1 edge
  assign capture = h_phase0 & read_valid & (~hold_valid | hold_to_out);
  assign read_abort = h_phase0 & read_valid & ~capture & ~clear_requests;

  // Low half at a phase 0 edge, never from the stop to the end of the flush
  assign out_free = ~host_rdata_valid | (host_rdata_last & host_rdata_ready);
  assign launch = ~h_phase0 & hold_fresh & out_free & ~req_stop & ~clear_requests;
  assign hold_abort = ~h_phase0 & hold_fresh & (~out_free | req_stop) & ~clear_requests;

  assign line_done = out_transfer & host_rdata_last & ~out_stale & ~req_stop;

  assign high_half = read_forward ? wb_host_read_data[511:256] : rb_host_read_data[511:256];
  assign low_half = hold_forward ? wb_host_read_data[255:0] : rb_host_read_data[255:0];

  // Choose while the host takes beats, alternating between the sources when both wait
  assign choose_allowed = h_phase0 & ~clear_requests & (ready_seen | ~host_rdata_valid);
  assign choose_forward = choose_allowed & forward_pick_valid & (~return_pick_valid | ~last_forward);
  assign choose_return = choose_allowed & return_pick_valid & ~choose_forward;
  assign forward_take = choose_forward;
  assign return_take = choose_return;

  // Put back a line that found no room
  always_comb begin
    forward_abort = 1'b0;
    forward_abort_index = read_index;
    return_abort = 1'b0;
    return_abort_slot = read_slot;
    if (read_abort) begin
      forward_abort = read_forward;
      return_abort = ~read_forward;
    end else if (hold_abort) begin
      forward_abort = hold_forward;
      forward_abort_index = hold_index;
      return_abort = ~hold_forward;
      return_abort_slot = hold_slot;
    end
  end

  assign forward_commit = launch & hold_forward;
  assign forward_commit_index = hold_index;

  // Line being read
  always_ff @(posedge clk_h) begin
    if (clear_requests) begin
      read_valid <= 1'b0;
    end else if (h_phase0) begin
      read_valid <= choose_forward | choose_return;
    end
    if (choose_forward) begin
      read_forward <= 1'b1;
      read_slot <= forward_slot[forward_pick];
      read_tag <= forward_tag[forward_pick];
      read_index <= forward_pick;
    end else if (choose_return) begin
      read_forward <= 1'b0;
      read_slot <= return_pick;
      read_tag <= return_tag[return_pick];
    end
    if (h_reset) begin
      last_forward <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      if (choose_forward | choose_return) begin
        last_forward <= choose_forward;
      end
      ready_seen <= host_rdata_ready;
    end
  end

  // Hold register for the second beat
  // From the stop on, only a line not yet offered is dropped. The second beat of an offered line stays.
  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      hold_valid <= 1'b0;
      hold_fresh <= 1'b0;
    end else if (capture & ~clear_requests) begin
      hold_valid <= 1'b1;
      hold_fresh <= 1'b1;
    end else if (hold_fresh & (~h_phase0 | clear_requests)) begin
      hold_valid <= launch;
      hold_fresh <= 1'b0;
    end else if (hold_to_out) begin
      hold_valid <= 1'b0;
    end
    if (capture) begin
      hold_data <= high_half;
      hold_forward <= read_forward;
      hold_slot <= read_slot;
      hold_tag <= read_tag;
      hold_index <= read_index;
    end
  end

  // Read return port, zero while not valid
  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      host_rdata_valid <= 1'b0;
      host_rdata <= '0;
      host_rdata_tag <= 16'd0;
      host_rdata_last <= 1'b0;
      out_stale <= 1'b0;
    end else begin
      if (launch) begin
        host_rdata_valid <= 1'b1;
        host_rdata <= low_half;
        host_rdata_tag <= hold_tag;
        host_rdata_last <= 1'b0;
        out_stale <= 1'b0;
      end else if (hold_to_out) begin
        host_rdata <= hold_data;
        host_rdata_last <= 1'b1;
      end else if (out_transfer) begin
        host_rdata_valid <= 1'b0;
        host_rdata <= '0;
        host_rdata_tag <= 16'd0;
        host_rdata_last <= 1'b0;
      end
      if (req_stop) begin
        out_stale <= 1'b1;
      end
    end
    if (launch) begin
      out_forward <= hold_forward;
      out_slot <= hold_slot;
    end
  end

  // Done events
  // A line that finishes after the stop reports nothing. The flush frees its slot, and a late event
  // would free it again while a new command holds it.
  always_ff @(posedge clk_h) begin
    if (h_reset) begin
      fwd_done_valid <= 1'b0;
      ret_done_valid <= 1'b0;
    end else begin
      fwd_done_valid <= line_done & out_forward;
      ret_done_valid <= line_done & ~out_forward;
    end
    fwd_done_slot <= out_slot;
    ret_done_slot <= out_slot;
  end

  // Host side of the line buffers
  // A forwarded line read owns the write buffer for both of its edges, and beats wait meanwhile.

  assign beat_write = head_valid & (write_slot_count != 7'd0) & (head_second ? ~h_phase0 : h_phase0)
                      & ~(read_valid & read_forward) & ~clear_requests;

  assign wb_host_enable = beat_write | (read_valid & read_forward);
  assign wb_host_write = beat_write;
  assign wb_host_slot = beat_write ? beat_slot : read_slot;
  assign rb_host_enable = read_valid & ~read_forward;
  assign rb_host_slot = read_slot;

endmodule
