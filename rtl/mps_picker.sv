// Command picker

module mps_picker #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                                      clk,
  input  logic [1:0]                                phase,
  input  logic                                      flush,
  input  logic                                      pick_hold,
  input  logic                                      h_reset,

  input  logic [4:0]                                read_latency,
  input  logic [5:0]                                write_watermark,
  input  logic [6:0]                                write_queued_next,

  input  logic [WINDOW_DEPTH-1:0]                   read_valid,
  input  logic [WINDOW_DEPTH-1:0]                   read_ok,
  input  logic [WINDOW_DEPTH-1:0][31:0]             read_pair,
  input  logic [WINDOW_DEPTH-1:0][5:0]              read_slot,
  input  logic [WINDOW_DEPTH-1:0][31:0]             read_addr,
  input  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] read_older,
  input  logic [31:0]                               read_busy,

  input  logic [WINDOW_DEPTH-1:0]                   write_valid,
  input  logic [WINDOW_DEPTH-1:0]                   write_ok,
  input  logic [WINDOW_DEPTH-1:0][31:0]             write_pair,
  input  logic [WINDOW_DEPTH-1:0][3:0]              write_die,
  input  logic [WINDOW_DEPTH-1:0][5:0]              write_slot,
  input  logic [WINDOW_DEPTH-1:0][31:0]             write_addr,
  input  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] write_older,
  input  logic [31:0]                               write_busy,
  input  logic [31:0]                               write_aged_pairs,
  input  logic [31:0]                               write_turn_closed,

  input  logic                                      read_sets_busy,

  input  logic                                      rb_arrived_valid,
  input  logic [5:0]                                rb_arrived_slot,

  output logic [WINDOW_DEPTH-1:0]                   read_grant_entry,
  output logic [WINDOW_DEPTH-1:0]                   write_grant_entry,
  output logic [31:0]                               grant_pair,
  output logic [3:0]                                grant_write_die,
  output logic [63:0]                               read_turn,

  output logic                                      pick_valid,
  output logic                                      pick_write,
  output logic [5:0]                                pick_slot,
  output logic [5:0]                                pick_partition,

  output logic                                      age_step,

  output logic [3:0]                                slot_valid,
  output logic [3:0]                                slot_write,
  output logic [127:0]                              slot_addr,
  output logic [23:0]                               slot_tag,

  output logic [63:0]                               read_issued,
  output logic [31:0]                               read_count,
  output logic [31:0]                               write_count
);

  logic h_edge;

  assign h_edge = (phase == 2'd0) || (phase == 2'd2);

  // Settings from the registers
  logic [4:0] latency;
  logic       latency_is_3;
  logic [5:0] watermark;
  logic [6:0] watermark_above;

  always_ff @(posedge clk) begin
    if (h_edge) begin
      latency <= read_latency;
      latency_is_3 <= (read_latency == 5'd3);
      watermark <= write_watermark;
      watermark_above <= {1'b0, write_watermark} + 7'd1;
    end
  end

  // Bus bits and read parity of the current pick group
  logic read_bus_free;
  logic write_bus_free;
  logic read_cycle_odd;
  logic write_first;

  // Eligibility
  logic [WINDOW_DEPTH-1:0] read_eligible;
  logic [WINDOW_DEPTH-1:0] write_eligible;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      read_eligible[i] = read_valid[i] & read_ok[i] & ~|(read_pair[i] & read_busy);
      write_eligible[i] = write_valid[i] & write_ok[i] & ~|(write_pair[i] & write_busy);
    end
  end

  // Oldest eligible entry of each window
  logic [WINDOW_DEPTH-1:0] read_select;
  logic [WINDOW_DEPTH-1:0] write_select;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      logic read_blocked;
      logic write_blocked;
      read_blocked = 1'b0;
      write_blocked = 1'b0;
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        read_blocked = read_blocked | (read_eligible[j] & read_older[j][i]);
        write_blocked = write_blocked | (write_eligible[j] & write_older[j][i]);
      end
      read_select[i] = read_eligible[i] & !read_blocked;
      write_select[i] = write_eligible[i] & !write_blocked;
    end
  end

  // Read or write
  logic any_read;
  logic any_write;
  logic take_read;
  logic take_write;
  logic read_allowed;

  assign read_allowed = read_bus_free & !(write_first & read_cycle_odd) & !pick_hold;
  assign any_read = |read_eligible & read_allowed;
  assign any_write = |write_eligible & write_bus_free & !pick_hold;
  assign take_write = any_write & (write_first | !any_read);
  assign take_read = any_read & !(any_write & write_first);

  // Write-first mode of the next cycle
  // The mode takes this cycle's grant off the queue count, so a write that brings the queue down to
  // the watermark frees the odd read cycle for the later picks of its group. A waiting aged write
  // enters both arms of the grant's select to keep the grant path to the mode flop one multiplexer long.
  logic aged_write_waiting;
  logic write_first_after_write;
  logic write_first_otherwise;

  // An aged write whose pair a read's turn closes cannot go, so it leaves the mode alone and the odd
  // bus cycles to reads.
  assign aged_write_waiting = |(write_aged_pairs & ~write_turn_closed);
  assign write_first_after_write = (write_queued_next > watermark_above) | aged_write_waiting;
  assign write_first_otherwise = (write_queued_next > {1'b0, watermark}) | aged_write_waiting;

  always_ff @(posedge clk) begin
    if (take_write) begin
      write_first <= write_first_after_write;
    end else begin
      write_first <= write_first_otherwise;
    end
  end

  assign read_grant_entry = read_select & {WINDOW_DEPTH{take_read}};
  assign write_grant_entry = write_select & {WINDOW_DEPTH{take_write}};

  // Fields of the chosen entries
  logic [31:0] read_pair_chosen;
  logic [31:0] write_pair_chosen;
  logic [3:0]  write_die_chosen;
  logic [31:0] read_addr_chosen;
  logic [31:0] write_addr_chosen;
  logic [5:0]  read_slot_chosen;
  logic [5:0]  write_slot_chosen;

  always_comb begin
    read_pair_chosen = '0;
    write_pair_chosen = '0;
    write_die_chosen = '0;
    read_addr_chosen = '0;
    write_addr_chosen = '0;
    read_slot_chosen = '0;
    write_slot_chosen = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      read_pair_chosen = read_pair_chosen | (read_pair[i] & {32{read_select[i]}});
      write_pair_chosen = write_pair_chosen | (write_pair[i] & {32{write_select[i]}});
      write_die_chosen = write_die_chosen | (write_die[i] & {4{write_select[i]}});
      read_addr_chosen = read_addr_chosen | (read_addr[i] & {32{read_select[i]}});
      write_addr_chosen = write_addr_chosen | (write_addr[i] & {32{write_select[i]}});
      read_slot_chosen = read_slot_chosen | (read_slot[i] & {6{read_select[i]}});
      write_slot_chosen = write_slot_chosen | (write_slot[i] & {6{write_select[i]}});
    end
  end

  assign grant_pair = (read_pair_chosen & {32{take_read & read_sets_busy}})
                    | (write_pair_chosen & {32{take_write}});
  assign grant_write_die = write_die_chosen & {4{take_write}};

  logic        take_any;
  logic [31:0] pick_addr;
  logic [5:0]  pick_slot_next;

  assign take_any = take_read | take_write;
  assign pick_addr = (read_addr_chosen & {32{take_read}}) | (write_addr_chosen & {32{take_write}});
  assign pick_slot_next = (read_slot_chosen & {6{take_read}}) | (write_slot_chosen & {6{take_write}});

  // Port cycle of this pick
  // A pick in phase 3 fills slot 0 two clk_dfi cycles on, picks in phases 0 to 2 fill slots 1 to 3 of the next cycle.
  logic [4:0] dfi_count;
  logic [4:0] pick_port_next;
  logic [4:0] pick_port;

  always_ff @(posedge clk) begin
    if (flush) begin
      dfi_count <= 5'd0;
    end else if (phase == 2'd3) begin
      dfi_count <= dfi_count + 5'd1;
    end
  end

  assign pick_port_next = dfi_count + ((phase == 2'd3) ? 5'd2 : 5'd1);

  // Age step of both windows, one cycle in 16
  always_ff @(posedge clk) begin
    age_step <= (phase == 2'd2) && (dfi_count[1:0] == 2'd3);
  end

  // Registered pick
  always_ff @(posedge clk) begin
    pick_valid <= take_any;
    pick_write <= take_write;
    pick_slot <= pick_slot_next;
    pick_partition <= pick_addr[5:0];
    pick_port <= pick_port_next;
  end

  // Turn of each partition's aged reads against the aged writes to its pair
  // A write hands both partitions of its pair to their reads, and a read hands its partition back, so
  // neither kind holds a pair for good while both are aged. The turn is set from the registered pick, off
  // the loop, and reaches the eligibility before a pair busy for 3 cycles or more takes its next command.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (flush) begin
        read_turn[p] <= 1'b0;
      end else if (pick_valid && pick_write && pick_partition[5:1] == 5'(p / 2)) begin
        read_turn[p] <= 1'b1;
      end else if (pick_valid && !pick_write && pick_partition == 6'(p)) begin
        read_turn[p] <= 1'b0;
      end
    end
  end

  // Slot registers
  logic [1:0] slot_index;

  assign slot_index = phase + 2'd1;

  // Each slot is written under a constant index. A part-select with a variable base becomes a shift
  // whose netlist form selects partly out of range, and some simulators then write zeros to slots 1 to 3.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (flush) begin
        slot_valid[k] <= 1'b0;
        slot_write[k] <= 1'b0;
        slot_addr[32*k +: 32] <= '0;
        slot_tag[6*k +: 6] <= '0;
      end else if (slot_index == 2'(k)) begin
        slot_valid[k] <= take_any;
        slot_write[k] <= take_write;
        slot_addr[32*k +: 32] <= pick_addr;
        slot_tag[6*k +: 6] <= pick_slot_next;
      end
    end
  end

  // Bus ring
  logic [31:0] ring;
  logic [4:0]  claim_index;
  logic [4:0]  read_index;
  logic [4:0]  write_index;
  logic        read_base;
  logic        write_base;

  assign claim_index = pick_port + (pick_write ? 5'd2 : latency);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      if (flush || dfi_count == 5'(c)) begin
        ring[c] <= 1'b0;
      end else if (pick_valid && claim_index == 5'(c)) begin
        ring[c] <= 1'b1;
      end
    end
  end

  // The next group starts after phase 2 and fills the port cycle two on from the current one.
  always_ff @(posedge clk) begin
    read_index <= dfi_count + 5'd2 + latency;
    write_index <= dfi_count + 5'd4;
  end
  assign read_base = !ring[read_index] && !(pick_valid && claim_index == read_index);
  assign write_base = !ring[write_index] && !(pick_valid && claim_index == write_index);

  // A read picked in this phase 2 cycle lands on the next group's write cycle when the latency is 3.
  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      read_bus_free <= read_base;
      read_cycle_odd <= read_index[0];
      write_bus_free <= write_base & !(latency_is_3 & take_read);
    end else begin
      read_bus_free <= read_bus_free & !take_read;
      write_bus_free <= write_bus_free & !take_write;
    end
  end

  // Issued reads
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (flush) begin
        read_issued[s] <= 1'b0;
      end else if (pick_valid && !pick_write && pick_slot == 6'(s)) begin
        read_issued[s] <= 1'b1;
      end else if (h_edge && rb_arrived_valid && rb_arrived_slot == 6'(s)) begin
        read_issued[s] <= 1'b0;
      end
    end
  end

  // Issue counters
  // The counters change only after phase 0 or 2, so the register side sees each value once.
  logic read_waiting;
  logic write_waiting;

  always_ff @(posedge clk) begin
    if (h_edge) begin
      read_waiting <= 1'b0;
      write_waiting <= 1'b0;
      if (h_reset) begin
        read_count <= '0;
        write_count <= '0;
      end else begin
        read_count <= read_count + 32'(read_waiting) + 32'(pick_valid & !pick_write);
        write_count <= write_count + 32'(write_waiting) + 32'(pick_valid & pick_write);
      end
    end else begin
      read_waiting <= pick_valid & !pick_write;
      write_waiting <= pick_valid & pick_write;
    end
  end

endmodule
