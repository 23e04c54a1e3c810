// Hand-off name test netlist
module trieste_mps (clk_core,
    host_valid,
    host_data,
    media_ready,
    scan_in,
    scan_en,
    media_valid,
    scan_out);
 input clk_core;
 input host_valid;
 input [1:0] host_data;
 input media_ready;
 input scan_in;
 input scan_en;
 output media_valid;
 output scan_out;

 wire n_load;
 wire n_d0;
 wire n_d1;
 wire q0n;
 wire q1n;
 wire q0;
 wire q1;
 wire n_both;

 AND2x2_ASAP7_75t_R load_gate (.A(host_valid),
    .B(media_ready),
    .Y(n_load));
 AO22x1_ASAP7_75t_R d0_mux (.A1(n_load),
    .A2(host_data[0]),
    .B1(scan_en),
    .B2(scan_in),
    .Y(n_d0));
 AO22x1_ASAP7_75t_R d1_mux (.A1(n_load),
    .A2(host_data[1]),
    .B1(scan_en),
    .B2(q0),
    .Y(n_d1));
 DFFHQNx1_ASAP7_75t_R \data_q[0]$_DFF_P_  (.CLK(clk_core),
    .D(n_d0),
    .QN(q0n));
 DFFHQNx1_ASAP7_75t_R \data_q[1]$_DFF_P_  (.CLK(clk_core),
    .D(n_d1),
    .QN(q1n));
 INVx1_ASAP7_75t_R q0_inv (.A(q0n),
    .Y(q0));
 INVx1_ASAP7_75t_R q1_inv (.A(q1n),
    .Y(q1));
 AND2x2_ASAP7_75t_R valid_gate (.A(q0),
    .B(q1),
    .Y(n_both));
 BUFx2_ASAP7_75t_R media_valid_buf (.A(n_both),
    .Y(media_valid));
 BUFx2_ASAP7_75t_R scan_out_buf (.A(q1),
    .Y(scan_out));
endmodule
