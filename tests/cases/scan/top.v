// A top with one tile and a chain of its own, as the flow stitches them
module cayenne_top (core_clk, test_mode, scan_en, scan_in, scan_out, d, q);
 input core_clk;
 input test_mode;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input d;
 output q;

 wire scan_en_buffered;
 wire tile_q;
 wire own_qn;
 wire tile_out0;
 wire tile_out1;

 BUFx2_ASAP7_75t_R input0 (.A(scan_en),
    .Y(scan_en_buffered));
 cayenne_tile u_stop0 (.clk(core_clk),
    .scan_en(scan_en_buffered),
    .scan_in(scan_in[1:0]),
    .scan_out({tile_out1, tile_out0}),
    .d(d),
    .q(tile_q));
 SDFHx1_ASAP7_75t_L own (.CLK(core_clk),
    .D(tile_q),
    .QN(own_qn),
    .SE(scan_en_buffered),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_L output3 (.A(own_qn),
    .Y(q));
 BUFx2_ASAP7_75t_R output0 (.A(tile_out0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(tile_out1),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output2 (.A(own_qn),
    .Y(scan_out[2]));
endmodule
