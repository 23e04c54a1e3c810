// Test input for tests/cases/enable_census_cases.sh: three registers of known enables.
// u_csr.t_q[1:0] loads d under the port en through an AO32 hold mux; u_csr.plain_q loads a in every
// cycle; u_picker.count_q[1:0] counts in every cycle, so its bit 1 holds while bit 0 is low.
module trieste_mps (clk_core, en, a, d, count);
 input clk_core;
 input en;
 input a;
 input [1:0] d;
 output [1:0] count;
 wire en_n;
 wire t0_q;
 wire t0_qn;
 wire t0_d;
 wire t1_q;
 wire t1_qn;
 wire t1_d;
 wire plain_qn;
 wire c0_qn;
 wire c1_qn;
 wire c1_d;
 wire c0_q;
 wire c1_q;
 wire one;

 TIEHIx1_ASAP7_75t_R tie_one (.H(one));
 INVx1_ASAP7_75t_R en_inv (.A(en), .Y(en_n));
 INVx1_ASAP7_75t_R t0_inv (.A(t0_qn), .Y(t0_q));
 AO32x1_ASAP7_75t_R t0_hold (.A1(en), .A2(d[0]), .A3(one), .B1(en_n), .B2(t0_q), .Y(t0_d));
 DFFHQNx1_ASAP7_75t_L \u_csr.t_q[0]$_DFFE_PP_  (.CLK(clk_core), .D(t0_d), .QN(t0_qn));
 INVx1_ASAP7_75t_R t1_inv (.A(t1_qn), .Y(t1_q));
 AO32x1_ASAP7_75t_R t1_hold (.A1(en), .A2(d[1]), .A3(one), .B1(en_n), .B2(t1_q), .Y(t1_d));
 DFFHQNx1_ASAP7_75t_L \u_csr.t_q[1]$_DFFE_PP_  (.CLK(clk_core), .D(t1_d), .QN(t1_qn));
 DFFHQNx1_ASAP7_75t_L \u_csr.plain_q$_DFF_P_  (.CLK(clk_core), .D(a), .QN(plain_qn));
 INVx1_ASAP7_75t_R c0_inv (.A(c0_qn), .Y(c0_q));
 DFFHQNx1_ASAP7_75t_L \u_picker.count_q[0]$_DFF_P_  (.CLK(clk_core), .D(c0_qn), .QN(c0_qn));
 INVx1_ASAP7_75t_R c1_inv (.A(c1_qn), .Y(c1_q));
 XOR2xp5_ASAP7_75t_R c1_add (.A(c1_q), .B(c0_q), .Y(c1_d));
 DFFHQNx1_ASAP7_75t_L \u_picker.count_q[1]$_DFF_P_  (.CLK(clk_core), .D(c1_d), .QN(c1_qn));
 assign count[0] = c0_q;
 assign count[1] = c1_q;
endmodule
