// Line match and ordering links

module mps_line_match (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic        req_stop,
  input  logic        req_flush,
  input  logic        h_reset,

  input  logic        hl_cmd_valid,
  input  logic        hl_cmd_write,
  input  logic [15:0] hl_cmd_tag,
  input  logic [31:0] hl_cmd_addr,

  input  logic [3:0]  fwd_free,
  input  logic        fwd_done_valid,
  input  logic [5:0]  fwd_done_slot,
  input  logic        wb_complete_valid,
  input  logic [5:0]  wb_complete_slot,

  input  logic [63:0] read_free,
  input  logic [63:0] write_free,
  input  logic        read_room,
  input  logic        write_room,

  input  logic        pick_valid,
  input  logic        pick_write,
  input  logic [5:0]  pick_slot,

  output logic        alloc_valid,
  output logic        alloc_write,
  output logic [5:0]  alloc_slot,

  output logic        insert_valid,
  output logic        insert_write,
  output logic [5:0]  insert_slot,
  output logic [15:0] insert_tag,
  output logic [31:0] insert_addr,
  output logic        release_valid,
  output logic [5:0]  release_slot,

  output logic [63:0] write_ready,
  output logic [63:0] forward_idle,

  output logic        core_accept_ok,
  output logic        wslot_alloc_valid,
  output logic [5:0]  wslot_alloc,
  output logic        fwd_push_valid,
  output logic [15:0] fwd_push_tag,
  output logic [5:0]  fwd_push_slot,
  output logic [31:0] forward_count
);

  logic h_edge;

  assign h_edge = (phase == 2'd0) || (phase == 2'd2);

  // Decode stage
  logic        take;
  logic [5:0]  read_free_slot;
  logic [5:0]  write_free_slot;
  logic [5:0]  free_slot;

  assign take = h_edge && hl_cmd_valid && !req_flush;

  always_comb begin
    read_free_slot = 6'd0;
    write_free_slot = 6'd0;
    for (int s = 63; s >= 0; s--) begin
      if (read_free[s]) begin
        read_free_slot = 6'(s);
      end
      if (write_free[s]) begin
        write_free_slot = 6'(s);
      end
    end
  end

  assign free_slot = hl_cmd_write ? write_free_slot : read_free_slot;

  logic [15:0] decode_tag;
  logic [31:0] decode_addr;

  always_ff @(posedge clk) begin
    alloc_valid <= take;
    alloc_write <= hl_cmd_write;
    alloc_slot <= free_slot;
    decode_tag <= hl_cmd_tag;
    decode_addr <= hl_cmd_addr;
  end

  // Events and levels for the host link
  // They load only in phase 0 and 2 cycles, so they share one gate on h_edge.
  logic clk_host_events;

  mps_clock_gate u_gate_host_events (
    .clk         (clk),
    .enable      (h_edge),
    .test_enable (scan_en),
    .gated_clk   (clk_host_events)
  );

  always_ff @(posedge clk_host_events) begin
    wslot_alloc_valid <= take && hl_cmd_write;
    wslot_alloc <= free_slot;
  end

  // Queued line addresses and links
  logic [63:0] read_valid;
  logic [31:0] read_addr [64];
  logic [63:0] read_linked;
  logic [5:0]  read_successor [64];

  logic [63:0] write_valid;
  logic [31:0] write_addr [64];
  logic [63:0] write_linked;
  logic [5:0]  write_successor [64];
  logic [63:0] write_wait;
  logic [6:0]  read_wait [64];
  logic [63:0] complete;
  logic [3:0]  pending [64];

  // Match stage
  // The entry of the registered pick is no longer queued, so it takes no new link.
  logic        match_valid;
  logic [63:0] read_match;
  logic [63:0] write_match;
  logic [63:0] youngest;
  logic [63:0] read_link;
  logic        forward;
  logic        new_read;
  logic        new_write;
  logic [5:0]  forward_source;

  assign match_valid = alloc_valid && !req_flush;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      read_match[s] = read_valid[s] && (read_addr[s] == decode_addr)
                      && !(pick_valid && !pick_write && pick_slot == 6'(s));
      write_match[s] = write_valid[s] && (write_addr[s] == decode_addr)
                       && !(pick_valid && pick_write && pick_slot == 6'(s));
    end
    youngest = write_match & ~write_linked;
    read_link = read_match & ~read_linked;
  end

  assign forward = match_valid && !alloc_write && (youngest != 64'd0);
  assign new_read = match_valid && !alloc_write && (youngest == 64'd0);
  assign new_write = match_valid && alloc_write;

  always_comb begin
    forward_source = 6'd0;
    for (int s = 0; s < 64; s++) begin
      forward_source = forward_source | (6'(s) & {6{youngest[s]}});
    end
  end

  // Bookkeeping of the registered pick
  // The successor of a picked entry is looked up here and updated one cycle later, which only delays its readiness.
  logic       read_done;
  logic [5:0] read_done_target;
  logic       write_done;
  logic [5:0] write_done_target;

  always_ff @(posedge clk) begin
    read_done <= pick_valid && !pick_write && read_linked[pick_slot] && !req_flush;
    read_done_target <= read_successor[pick_slot];
    write_done <= pick_valid && pick_write && write_linked[pick_slot] && !req_flush;
    write_done_target <= write_successor[pick_slot];
  end

  // Read entries
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (req_flush) begin
        read_valid[s] <= 1'b0;
      end else if (match_valid && !alloc_write && alloc_slot == 6'(s)) begin
        read_valid[s] <= new_read;
        read_linked[s] <= 1'b0;
      end else begin
        if (pick_valid && !pick_write && pick_slot == 6'(s)) begin
          read_valid[s] <= 1'b0;
        end
        if (new_write && read_link[s]) begin
          read_linked[s] <= 1'b1;
        end
      end
      if (new_write && read_link[s]) begin
        read_successor[s] <= alloc_slot;
      end
    end
  end

  // Write entries
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (req_flush) begin
        write_valid[s] <= 1'b0;
      end else if (new_write && alloc_slot == 6'(s)) begin
        write_valid[s] <= 1'b1;
        write_linked[s] <= 1'b0;
        write_wait[s] <= (youngest != 64'd0);
      end else begin
        if (pick_valid && pick_write && pick_slot == 6'(s)) begin
          write_valid[s] <= 1'b0;
        end
        if (new_write && youngest[s]) begin
          write_linked[s] <= 1'b1;
        end
        if (write_done && write_done_target == 6'(s)) begin
          write_wait[s] <= 1'b0;
        end
      end
      if (new_write && youngest[s]) begin
        write_successor[s] <= alloc_slot;
      end
    end
  end

  // Line addresses
  // Each slot's address takes its own gate, open only in the cycle in which the slot takes a new command.
  // The successor fields stay on clk, since they load on the match result of the same cycle.
  logic [63:0] read_addr_load;
  logic [63:0] write_addr_load;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      read_addr_load[s] = match_valid && !alloc_write && alloc_slot == 6'(s);
      write_addr_load[s] = new_write && alloc_slot == 6'(s);
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_addr
    logic        clk_read_addr;
    logic        clk_write_addr;

    mps_clock_gate u_gate_read_addr (
      .clk         (clk),
      .enable      (read_addr_load[s]),
      .test_enable (scan_en),
      .gated_clk   (clk_read_addr)
    );

    mps_clock_gate u_gate_write_addr (
      .clk         (clk),
      .enable      (write_addr_load[s]),
      .test_enable (scan_en),
      .gated_clk   (clk_write_addr)
    );

    always_ff @(posedge clk_read_addr) begin
      read_addr[s] <= decode_addr;
    end

    always_ff @(posedge clk_write_addr) begin
      write_addr[s] <= decode_addr;
    end
  end

  // Read wait counts
  // The count of linked reads takes two more cycles. A linked read picked meanwhile reaches its successor only in the load cycle, and is subtracted there.
  logic [63:0] count_vector;
  logic        count_first;
  logic        count_second;
  logic [5:0]  count_slot;
  logic [3:0]  count_part [8];
  logic [3:0]  count_part_next [8];
  logic [6:0]  count_total;
  logic        count_done;

  logic        clk_count;

  always_ff @(posedge clk) begin
    if (req_flush) begin
      count_first <= 1'b0;
      count_second <= 1'b0;
    end else begin
      count_first <= new_write;
      count_second <= count_first;
    end
    count_part <= count_part_next;
  end

  // The new write's reads to count load on new_write, a decode of the decode register; the match result is their data only.
  mps_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (new_write),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    count_vector <= read_link;
    count_slot <= alloc_slot;
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      count_part_next[g] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        count_part_next[g] = count_part_next[g] + 4'(count_vector[8*g + b]);
      end
    end
  end

  always_comb begin
    count_total = 7'd0;
    for (int g = 0; g < 8; g++) begin
      count_total = count_total + 7'(count_part[g]);
    end
  end

  assign count_done = read_done && read_done_target == count_slot;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (count_second && count_slot == 6'(s)) begin
        read_wait[s] <= count_total - 7'(count_done);
      end else if (read_done && read_done_target == 6'(s)) begin
        read_wait[s] <= read_wait[s] - 7'd1;
      end
    end
  end

  // Line complete and pending forwards
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (new_write && alloc_slot == 6'(s)) begin
        complete[s] <= 1'b0;
      end else if (h_edge && wb_complete_valid && wb_complete_slot == 6'(s)) begin
        complete[s] <= 1'b1;
      end
      if (req_flush) begin
        pending[s] <= 4'd0;
      end else begin
        if (match_valid && !alloc_write && youngest[s]) begin
          pending[s] <= pending[s] + 4'd1;
        end else if (h_edge && fwd_done_valid && fwd_done_slot == 6'(s) && pending[s] != 4'd0) begin
          pending[s] <= pending[s] - 4'd1;
        end
      end
    end
  end

  // Write readiness
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      write_ready[s] <= write_valid[s] && complete[s] && !write_wait[s] && read_wait[s] == 7'd0
                        && !((count_first || count_second) && count_slot == 6'(s));
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      forward_idle[s] = (pending[s] == 4'd0);
    end
  end

  // Match register
  logic        forwarded;
  logic [5:0]  forwarded_source;

  always_ff @(posedge clk) begin
    insert_valid <= (new_read || new_write);
    insert_write <= alloc_write;
    insert_slot <= alloc_slot;
    insert_tag <= decode_tag;
    insert_addr <= decode_addr;
    release_valid <= forward;
    release_slot <= alloc_slot;
    forwarded <= forward;
    forwarded_source <= forward_source;
  end

  // Events and levels for the host link, on the gate of the write slot events above
  always_ff @(posedge clk_host_events) begin
    fwd_push_valid <= forwarded && !req_flush;
    fwd_push_tag <= insert_tag;
    fwd_push_slot <= forwarded_source;
    core_accept_ok <= read_room && write_room && !req_stop && !req_flush
                      && ({1'b0, fwd_free} >= 5'd3 + 5'(forwarded));
  end

  // Forward counter
  // Its gate opens for a forward or for the reset, each in a phase 0 or 2 cycle.
  logic forward_count_load;
  logic clk_forward_count;

  assign forward_count_load = h_edge && (h_reset || forwarded);

  mps_clock_gate u_gate_forward_count (
    .clk         (clk),
    .enable      (forward_count_load),
    .test_enable (scan_en),
    .gated_clk   (clk_forward_count)
  );

  always_ff @(posedge clk_forward_count) begin
    if (h_reset) begin
      forward_count <= '0;
    end else begin
      forward_count <= forward_count + 32'd1;
    end
  end

endmodule
