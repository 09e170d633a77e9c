// Chain 4 cut: the last cell of the top chain reads a net that nothing drives
module cayenne_top (apb_clk,
    core_clk,
    scan_en,
    scan_in,
    scan_out);
 input apb_clk;
 input core_clk;
 input scan_en;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire core_root;
 wire [3:0] tile_out;
 wire in4;
 wire p_qn;
 wire q_qn;
 wire lock_q;
 wire r_qn;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(core_root));
 cayenne_tile u_stop0 (.clk(core_root),
    .scan_en(scan_en),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({tile_out[1],
    tile_out[0]}));
 cayenne_tile u_stop1 (.clk(core_root),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(tile_out[3:2]));
 BUFx2_ASAP7_75t_R output1 (.A(tile_out[0]),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output2 (.A(tile_out[1]),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output3 (.A(tile_out[2]),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R output4 (.A(tile_out[3]),
    .Y(scan_out[3]));
 HB4xp67_ASAP7_75t_R hold1 (.A(scan_in[4]),
    .Y(in4));
 SDFHx1_ASAP7_75t_L \u_cfg.p$_DFF_P_  (.CLK(core_root),
    .QN(p_qn),
    .D(r_qn),
    .SE(scan_en),
    .SI(in4));
 DLLx1_ASAP7_75t_L scan_lockup_4_0 (.CLK(core_root),
    .D(p_qn),
    .Q(lock_q));
 SDFHx1_ASAP7_75t_L \u_apb.q$_DFF_P_  (.CLK(apb_clk),
    .QN(q_qn),
    .D(p_qn),
    .SE(scan_en),
    .SI(lock_q));
 SDFHx1_ASAP7_75t_L \u_apb.r$_DFF_P_  (.CLK(apb_clk),
    .QN(r_qn),
    .D(q_qn),
    .SE(scan_en),
    .SI(q_cut));
 BUFx2_ASAP7_75t_R output5 (.A(r_qn),
    .Y(scan_out[4]));
endmodule
