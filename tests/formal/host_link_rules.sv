// Host link input rules

module host_link_rules (
  input logic clk_h,
  input logic h_reset,
  input logic h_phase0,
  input logic scan_en
);

  logic started = 1'b0;
  logic phase0_last = 1'b0;

  always @(posedge clk_h) begin
    started <= 1'b1;
    phase0_last <= h_phase0;
  end

  // Hold the reset in the first cycle, then alternate h_phase0 outside the host reset
  always @* begin
    assume (!scan_en);
    if (!started) begin
      assume (h_reset);
    end else if (!h_reset) begin
      assume (h_phase0 != phase0_last);
    end
  end

endmodule
