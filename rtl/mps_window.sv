// Pick window

module mps_window #(
  parameter int WINDOW_DEPTH = 32,
  parameter bit READ_WINDOW = 1'b1
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               flush,

  input  logic                               insert_valid,
  input  logic [5:0]                         insert_slot,
  input  logic [31:0]                        insert_addr,

  input  logic [WINDOW_DEPTH-1:0]            grant_entry,

  input  logic [31:0]                        busy_next,
  input  logic [31:0]                        grant_pair,
  input  logic [3:0]                         die_full_next,
  input  logic [3:0]                         die_edge_next,
  input  logic [3:0]                         grant_write_die,
  input  logic [63:0]                        condition_next,

  input  logic [7:0]                         age_limit,
  input  logic                               age_step,
  input  logic [31:0]                        other_aged_pairs,
  input  logic [63:0]                        other_aged_partitions,
  input  logic [63:0]                        read_turn,

  output logic [WINDOW_DEPTH-1:0]            entry_valid,
  output logic [WINDOW_DEPTH-1:0]            entry_ok,
  output logic [WINDOW_DEPTH-1:0][31:0]      entry_pair,
  output logic [WINDOW_DEPTH-1:0][3:0]       entry_die,
  output logic [WINDOW_DEPTH-1:0][5:0]       entry_slot,
  output logic [WINDOW_DEPTH-1:0][31:0]      entry_addr,
  output logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_older,
  output logic [31:0]                        busy,
  output logic [31:0]                        aged_pairs,
  output logic [63:0]                        aged_partitions,
  output logic [31:0]                        turn_closed
);

  // Free entry for the insertion
  // entry_free is a copy of the inverted valid bits for the insertion side, which keeps that load off the picker loop.
  logic [WINDOW_DEPTH-1:0] entry_free;
  logic [WINDOW_DEPTH-1:0] insert_here;
  logic                    taken;

  always_comb begin
    insert_here = '0;
    taken = 1'b0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (entry_free[i] && !taken) begin
        insert_here[i] = insert_valid;
        taken = 1'b1;
      end
    end
  end

  // Decode the new entry
  logic [31:0] insert_pair;
  logic [5:0]  insert_index;

  always_comb begin
    insert_pair = '0;
    insert_pair[insert_addr[5:1]] = 1'b1;
  end

  // Reads index the recovered bits by partition, writes the ready bits by slot
  assign insert_index = READ_WINDOW ? insert_addr[5:0] : insert_slot;

  // Die of each write
  logic [3:0] insert_die;

  always_comb begin
    insert_die = '0;
    insert_die[insert_addr[5:4]] = 1'b1;
  end

  // Entry valid and free bits, the picker loop's state, on clk
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (flush) begin
        entry_valid[i] <= 1'b0;
        entry_free[i] <= 1'b1;
      end else if (insert_here[i]) begin
        entry_valid[i] <= 1'b1;
        entry_free[i] <= 1'b0;
      end else if (grant_entry[i]) begin
        entry_valid[i] <= 1'b0;
        entry_free[i] <= 1'b1;
      end
    end
  end

  // Entry fields
  // An empty entry takes the insertion fields in every cycle, so only the valid bit and the age matrix wait for the late insert decision.
  // Each entry's fields take a gate of their own, enabled by the entry's free flag, a flop; the grant reaches them only through that flag a cycle later.
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    logic clk_fields;

    mps_clock_gate u_gate_fields (
      .clk         (clk),
      .enable      (entry_free[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_fields)
    );

    always_ff @(posedge clk_fields) begin
      entry_pair[i] <= insert_pair;
      entry_slot[i] <= insert_slot;
      entry_addr[i] <= insert_addr;
    end

    if (READ_WINDOW) begin : g_no_die
      assign entry_die[i] = '0;
    end else begin : g_die
      always_ff @(posedge clk_fields) begin
        entry_die[i] <= insert_die;
      end
    end
  end

  // Age matrix
  // Only the upper triangle is stored. Entry i is older than entry j (i < j) when older_upper[i][j] is set.
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older_upper;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = i + 1; j < WINDOW_DEPTH; j++) begin
        if (insert_here[j]) begin
          older_upper[i][j] <= 1'b1;
        end else if (insert_here[i]) begin
          older_upper[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (i < j) begin
          entry_older[i][j] = older_upper[i][j];
        end else if (i > j) begin
          entry_older[i][j] = !older_upper[j][i];
        end else begin
          entry_older[i][j] = 1'b0;
        end
      end
    end
  end

  // Close pairs by turn
  // Where aged reads and ready aged writes wait for one pair, each partition's turn closes the pair to one kind.
  // A reserved pair is closed to its unaged commands anyway, so the aged ones can be closed for the whole
  // pair through the write busy copy and for one partition through the read conditions.
  logic [63:0] read_closed;
  logic [31:0] write_closed;
  logic [63:0] condition_open;

  for (genvar p = 0; p < 64; p++) begin : g_read_closed
    assign read_closed[p] = READ_WINDOW & other_aged_pairs[p/2] & !read_turn[p];
  end

  for (genvar q = 0; q < 32; q++) begin : g_write_closed
    assign write_closed[q] = !READ_WINDOW & ((other_aged_partitions[2*q] & read_turn[2*q])
                                             | (other_aged_partitions[2*q+1] & read_turn[2*q+1]));
  end

  assign condition_open = condition_next & ~read_closed;
  assign turn_closed = write_closed;

  // Pair busy copy
  // The write copy also blocks the pairs of a die at its write limit, so write eligibility needs no die term.
  if (READ_WINDOW) begin : g_read_busy
    always_ff @(posedge clk) begin
      busy <= busy_next | grant_pair;
    end
  end else begin : g_write_busy
    always_ff @(posedge clk) begin
      for (int q = 0; q < 32; q++) begin
        busy[q] <= busy_next[q] | grant_pair[q] | die_full_next[q/8]
                   | (grant_write_die[q/8] & die_edge_next[q/8]) | write_closed[q];
      end
    end
  end

  // Aging
  logic [WINDOW_DEPTH-1:0] entry_aged;
  logic [WINDOW_DEPTH-1:0] age_done;
  logic [7:0]              age_left [WINDOW_DEPTH];

  // Count down one per age step, then mark the entry aged at the next step
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (entry_free[i]) begin
        age_done[i] <= 1'b0;
      end else if (age_step && age_left[i] == 8'd0) begin
        age_done[i] <= 1'b1;
      end
    end
  end

  // Each entry's count takes a gate of its own, open while the entry is free and at each age step.
  // At a step the count goes down by one unless it is zero, so it holds the value it would hold ungated.
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_age
    logic age_load;
    logic clk_age;

    assign age_load = entry_free[i] || age_step;

    mps_clock_gate u_gate_age (
      .clk         (clk),
      .enable      (age_load),
      .test_enable (scan_en),
      .gated_clk   (clk_age)
    );

    always_ff @(posedge clk_age) begin
      if (entry_free[i]) begin
        age_left[i] <= age_limit;
      end else begin
        age_left[i] <= age_left[i] - 8'(age_left[i] != 8'd0);
      end
    end
  end

  assign entry_aged = age_done & {WINDOW_DEPTH{age_limit != 8'd0}};

  // Look up the next condition of each entry
  logic [WINDOW_DEPTH-1:0] entry_condition;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      entry_condition[i] = condition_open[READ_WINDOW ? entry_addr[i][5:0] : entry_slot[i]];
    end
  end

  // Register the pairs of aged entries
  // An aged write counts only once it is ready. One that still waits for an older read of its
  // line would otherwise keep that read off its pair for good.
  logic [WINDOW_DEPTH-1:0] entry_holds_pair;

  assign entry_holds_pair = entry_valid & entry_aged
                          & (READ_WINDOW ? {WINDOW_DEPTH{1'b1}} : entry_condition);

  // The read window keeps its aged partitions, which the turn of each partition needs.
  if (READ_WINDOW) begin : g_aged_partitions
    always_ff @(posedge clk) begin
      for (int q = 0; q < 32; q++) begin
        logic even_hit;
        logic odd_hit;
        even_hit = 1'b0;
        odd_hit = 1'b0;
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
          even_hit = even_hit | (entry_holds_pair[i] & entry_pair[i][q] & !entry_addr[i][0]);
          odd_hit = odd_hit | (entry_holds_pair[i] & entry_pair[i][q] & entry_addr[i][0]);
        end
        aged_partitions[2*q] <= even_hit;
        aged_partitions[2*q+1] <= odd_hit;
      end
    end

    for (genvar q = 0; q < 32; q++) begin : g_pair
      assign aged_pairs[q] = aged_partitions[2*q] | aged_partitions[2*q+1];
    end
  end else begin : g_aged_pairs
    always_ff @(posedge clk) begin
      for (int q = 0; q < 32; q++) begin
        logic hit;
        hit = 1'b0;
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
          hit = hit | (entry_holds_pair[i] & entry_pair[i][q]);
        end
        aged_pairs[q] <= hit;
      end
    end

    assign aged_partitions = '0;
  end

  // Reserve pairs
  logic [31:0] reserved;

  assign reserved = aged_pairs | other_aged_pairs;

  // Entry conditions, one cycle ahead
  logic insert_condition;
  logic insert_blocked;

  assign insert_condition = condition_open[insert_index];
  assign insert_blocked = |(insert_pair & reserved);

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (entry_free[i]) begin
        entry_ok[i] <= insert_condition & !insert_blocked;
      end else begin
        entry_ok[i] <= entry_condition[i]
                       & !(|(entry_pair[i] & reserved) & !entry_aged[i]);
      end
    end
  end

endmodule
