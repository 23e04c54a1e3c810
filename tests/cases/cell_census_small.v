// Census and complement test netlist
module small (clk, a, b, en, y, z, w);
  input clk;
  input a;
  input b;
  input en;
  output y;
  output z;
  output [1:0] w;
  wire n_d1, q1n, q1, q2n, q2, n_d3, q3n, q3;
  wire gclk, n_en, lo, n_d4, q4n, n6, n7, a_buf;
  wire rd27, n_d5;
  wire [26:0] rd_rest;

  DFFHQNx1_ASAP7_75t_L \r1[0]$_DFF_P_  (
    .QN(q1n),
    .CLK(clk),
    .D(n_d1)
  );
  INVx1_ASAP7_75t_R i1 (.A(q1n), .Y(q1));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  ( .QN(q2n), .CLK(clk), .D(q1) );
  INVx1_ASAP7_75t_R i2 (.A(q2n), .Y(q2));
  assign y = q2;
  AND2x2_ASAP7_75t_R g1 (.A(a_buf), .B(b), .Y(n_d1));
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(a_buf));

  DFFHQNx1_ASAP7_75t_L r3 (.QN(q3n), .CLK(clk), .D(n_d3));
  INVx1_ASAP7_75t_R i3 (.A(a), .Y(n_d3));
  INVx1_ASAP7_75t_R i4 (.A(q3n), .Y(q3));
  NAND2x1_ASAP7_75t_R g2 (.A(q3), .B(b), .Y(z));

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(n_en), .SE(lo), .GCLK(gclk));
  INVx1_ASAP7_75t_R i5 (.A(en), .Y(n_en));
  TIELOx1_ASAP7_75t_L t1 (.L(lo));

  DFFHQNx2_ASAP7_75t_L r4 (.QN(q4n), .CLK(gclk), .D(n_d4));
  BUFx2_ASAP7_75t_R hold1 (.A(b), .Y(n_d4));
  fakeram7_64x28 \u_mem.u_macro  (
    .clk(clk),
    .rd_out({ rd27, rd_rest }),
    .we_in(lo),
    .ce_in(en),
    .addr_in({ a, b, 4'b0000 }),
    .wd_in({ q4n, {27{1'b0}} })
  );
  INVx1_ASAP7_75t_R i6 (.A(q4n), .Y(n6));
  XOR2x2_ASAP7_75t_R g3 (.A(n6), .B(a), .Y(n7));
  BUFx4_ASAP7_75t_R \clkbuf_0  (.A(n7), .Y(w[0]));

  INVx1_ASAP7_75t_R i7 (.A(rd27), .Y(n_d5));
  DFFHQNx1_ASAP7_75t_L r5 (.QN(), .CLK(clk), .D(n_d5));
  DFFASRHQNx1_ASAP7_75t_L r6 (.QN(), .CLK(clk), .D(a), .RESETN(en), .SETN(1'b1));
  assign w[1] = 1'b0;
endmodule
