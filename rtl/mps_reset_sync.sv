// Reset synchronizer

module mps_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_q;
  logic second_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  assign reset = ~second_q;

endmodule
