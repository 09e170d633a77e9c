// Two chains: one through a port buffer and a gated clock, one through an inverter
module cayenne_tile (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_root;
 wire clk_gated;
 wire in0;
 wire a_qn;
 wire b_qn;
 wire c_qn;
 wire c_inv;
 wire d_qn;
 wire d_func;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk_root),
    .ENA(d_func),
    .SE(scan_en),
    .GCLK(clk_gated));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(in0));
 SDFHx1_ASAP7_75t_L \a$_DFF_P_  (.CLK(clk_gated),
    .QN(a_qn),
    .D(d_func),
    .SE(scan_en),
    .SI(in0));
 SDFHx1_ASAP7_75t_L \b$_DFF_P_  (.CLK(clk_root),
    .QN(b_qn),
    .D(a_qn),
    .SE(scan_en),
    .SI(a_qn));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clk_root),
    .D(b_qn),
    .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_L \c$_DFF_P_  (.CLK(clk_root),
    .QN(c_qn),
    .D(b_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L _1_ (.A(c_qn),
    .Y(c_inv));
 SDFHx1_ASAP7_75t_L \d$_DFF_P_  (.CLK(clk_root),
    .QN(d_qn),
    .D(c_qn),
    .SE(scan_en),
    .SI(c_inv));
 AND2x2_ASAP7_75t_L _2_ (.A(d_qn),
    .B(a_qn),
    .Y(d_func));
 DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(clk_root),
    .D(d_qn),
    .Q(scan_out[1]));
endmodule
