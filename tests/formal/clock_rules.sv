// Clock unit rules for the host link and line match proofs

module clock_rules (
  input logic div_sync,
  input logic rst_core_n,
  input logic rst_h_n,
  input logic rst_dfi_n
);

  logic       clk_core = 1'b0;
  logic [3:0] inputs_last = 4'd0;
  logic       clk_h;
  logic       clk_dfi;
  logic [1:0] phase;
  logic       h_phase0;
  logic       h_reset;
  logic       req_stop;
  logic       req_flush;
  logic       pick_hold;
  logic       resetting;

  mps_clocks u_clocks (
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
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

  // Toggle the core clock every step
  always @($global_clock) begin
    clk_core <= !clk_core;
    inputs_last <= {div_sync, rst_core_n, rst_h_n, rst_dfi_n};
  end

  // Follow the counter phase from the pulses, as the div_sync assertion does
  logic       pulsed = 1'b0;
  logic [1:0] bench_phase = 2'd0;

  always @(posedge clk_core) begin
    if (div_sync) begin
      pulsed <= 1'b1;
      bench_phase <= 2'd0;
    end else begin
      bench_phase <= bench_phase + 2'd1;
    end
  end

  // Hold all three resets until the first pulse, change the inputs only while the clock is
  // low, and pulse div_sync only under all three resets or in phase 3
  always @* begin
`ifndef UNHELD_RESETS
    if (!pulsed) begin
      assume (!rst_core_n && !rst_h_n && !rst_dfi_n);
    end
`endif
    if (clk_core) begin
      assume ({div_sync, rst_core_n, rst_h_n, rst_dfi_n} == inputs_last);
    end else if (div_sync) begin
`ifdef LOOSE_PULSE
      assume (!rst_core_n || (pulsed && bench_phase == 2'd3));
`else
      assume ((!rst_core_n && !rst_h_n && !rst_dfi_n) || (pulsed && bench_phase == 2'd3));
`endif
    end
  end

  // Record h_phase0 and h_reset at each clk_h edge
  logic       h_started = 1'b0;
  logic       phase0_last = 1'b0;
  logic       reset_at_h_edge = 1'b0;
  logic [1:0] h_edges = 2'd0;
  logic       phase0_repeated = 1'b0;
  logic       first_unreset = 1'b0;

  always @(posedge clk_h) begin
    h_started <= 1'b1;
    phase0_last <= h_phase0;
    reset_at_h_edge <= h_reset;
    h_edges <= h_edges + 2'd1;
    phase0_repeated <= h_started && !h_reset && (h_phase0 == phase0_last);
    first_unreset <= !h_started && !h_reset;
  end

  // Record the phase at each core edge, and whether a phase jump came without a clk_h edge
  // under the host reset
  logic       core_started = 1'b0;
  logic [1:0] phase_last = 2'd0;
  logic [1:0] h_edges_last = 2'd0;
  logic       jump_unreset = 1'b0;

  always @(posedge clk_core) begin
    core_started <= 1'b1;
    phase_last <= phase;
    h_edges_last <= h_edges;
    jump_unreset <= core_started && (phase != phase_last + 2'd1)
                    && !(h_reset && h_edges != h_edges_last && reset_at_h_edge);
  end

  // Check every rule, or one of them in a self-test
`ifndef CHECKED_RULES
`define CHECKED_RULES 7
`endif
  localparam logic [2:0] CHECKED = `CHECKED_RULES;

  always @* begin
    if (CHECKED[0]) assert (!first_unreset);
    if (CHECKED[1]) assert (!phase0_repeated);
    if (CHECKED[2]) assert (!jump_unreset);
  end

endmodule
