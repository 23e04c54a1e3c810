// Partition timers and die limits

module mps_partition_state (
  input  logic        clk,
  input  logic [1:0]  phase,
  input  logic        flush,

  input  logic [7:0]  t_read,
  input  logic [7:0]  t_write,
  input  logic [7:0]  t_wtr,
  input  logic [2:0]  die_write_limit,

  input  logic        pick_valid,
  input  logic        pick_write,
  input  logic [5:0]  pick_partition,

  output logic        read_sets_busy,
  output logic [31:0] busy_next,
  output logic [63:0] recovered_next,
  output logic [3:0]  die_full_next,
  output logic [3:0]  die_edge_next
);

  // Timing settings
  // The loads hold the value two cycles after the grant, because the grant itself sets the busy bit for the first cycle and the registered pick loads the timer one cycle later.
  logic [7:0] busy_load_read;
  logic [7:0] busy_load_write;
  logic [8:0] recovery_load;
  logic [8:0] recovery_load_above;
  logic [2:0] limit;
  logic [2:0] limit_less;

  logic [8:0] recovery_sum;
  logic [7:0] t_write_busy;

  // Writes hold their pair for at least two cycles, so the recovered bits, one cycle late, never miss a write.
  assign t_write_busy = (t_write < 8'd2) ? 8'd2 : t_write;
  assign recovery_sum = {1'b0, t_write} + {1'b0, t_wtr};

  always_ff @(posedge clk) begin
    if (phase == 2'd0 || phase == 2'd2) begin
      read_sets_busy <= (t_read >= 8'd2);
      busy_load_read <= (t_read > 8'd2) ? t_read - 8'd2 : 8'd0;
      busy_load_write <= t_write_busy - 8'd2;
      recovery_load <= (recovery_sum > 9'd2) ? recovery_sum - 9'd2 : 9'd0;
      recovery_load_above <= (recovery_sum > 9'd2) ? recovery_sum - 9'd1 : 9'd1;
      limit <= die_write_limit;
      limit_less <= die_write_limit - 3'd1;
    end
  end

  // Flush loads
  // The flush loads the longest times that the registers can hold rather than their values, because a reset
  // of clk_h alone returns the registers to their defaults while the media keeps its programmed times. A pair
  // stays busy for 255 cycles after the last flush cycle, and a partition unrecovered for 510.
  localparam logic [7:0] FLUSH_BUSY = 8'd255;
  localparam logic [8:0] FLUSH_RECOVERY = 9'd510;

  // Partition timers
  logic [7:0]  busy_timer [64];
  logic [8:0]  recovery_timer [64];
  logic [63:0] write_running;
  logic [63:0] load;
  logic [63:0] recovery_longer;
  logic [63:0] running_next;
  logic [63:0] write_running_next;

  // A write keeps a longer recovery that still runs, such as the one the flush loads, so a write
  // picked soon after a reset cannot let a read of its partition out early.
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      load[p] = pick_valid && (pick_partition == 6'(p));
      recovery_longer[p] = (recovery_timer[p] > recovery_load_above);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (flush) begin
        busy_timer[p] <= FLUSH_BUSY;
        recovery_timer[p] <= FLUSH_RECOVERY;
        write_running[p] <= 1'b0;
      end else if (load[p]) begin
        busy_timer[p] <= pick_write ? busy_load_write : busy_load_read;
        if (pick_write && !recovery_longer[p]) begin
          recovery_timer[p] <= recovery_load;
        end else if (recovery_timer[p] != 9'd0) begin
          recovery_timer[p] <= recovery_timer[p] - 9'd1;
        end
        write_running[p] <= pick_write;
      end else begin
        if (busy_timer[p] != 8'd0) begin
          busy_timer[p] <= busy_timer[p] - 8'd1;
        end
        if (recovery_timer[p] != 9'd0) begin
          recovery_timer[p] <= recovery_timer[p] - 9'd1;
        end
      end
    end
  end

  // State of the next cycle
  // The flush is left out here to keep it off these paths. No pick follows a flush for four cycles or more, and the timers are right by then.
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (load[p]) begin
        running_next[p] = pick_write ? (busy_load_write != 8'd0) : (busy_load_read != 8'd0);
        recovered_next[p] = (recovery_timer[p] <= 9'd1) & !(pick_write & (recovery_load != 9'd0));
        write_running_next[p] = pick_write;
      end else begin
        running_next[p] = (busy_timer[p] > 8'd1);
        recovered_next[p] = (recovery_timer[p] <= 9'd1);
        write_running_next[p] = write_running[p];
      end
    end
    for (int q = 0; q < 32; q++) begin
      busy_next[q] = running_next[2*q] | running_next[2*q+1];
    end
  end

  // Die write counts
  // A pair runs one partition at a time, so counting busy pairs with a write counts the writes.
  logic [3:0] die_count [4];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      die_count[d] = 4'd0;
      for (int q = 8*d; q < 8*d + 8; q++) begin
        die_count[d] = die_count[d]
                     + {3'd0, (write_running_next[2*q] & running_next[2*q])
                              | (write_running_next[2*q+1] & running_next[2*q+1])};
      end
    end
  end

  // Die limit bits
  // A die at the edge is full after one more write, which the write window adds from the grant.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      die_full_next[d] = (die_count[d] >= {1'b0, limit});
      die_edge_next[d] = (die_count[d] >= {1'b0, limit_less});
    end
  end

endmodule
