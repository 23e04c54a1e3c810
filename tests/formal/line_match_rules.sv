// Line match input rules

module line_match_rules (
  input logic       clk,
  input logic       scan_en,
  input logic       h_reset,
  input logic       hl_cmd_valid,
  input logic [1:0] phase
);

  logic       started = 1'b0;
  logic [1:0] phase_last = 2'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    phase_last <= phase;
  end

  // Count the phase, except at a div_sync pulse under the host reset, whose clk_h edge clears hl_cmd_valid
  always @* begin
    assume (!scan_en);
    if (started && phase != phase_last + 2'd1) begin
      assume (h_reset);
      assume (!hl_cmd_valid);
    end
  end

endmodule
