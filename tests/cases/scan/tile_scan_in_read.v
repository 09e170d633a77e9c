// The tile with scan_in[1] gated into the functional input of its first scan cell
module cayenne_tile (clk, scan_en, scan_in, scan_out, d, q);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 output q;

 wire scan_en_buffered;
 wire q0_n;
 wire q1_n;
 wire q2_n;
 wire lockup0_q;
 wire lockup1_q;
 wire leak;

 AND2x2_ASAP7_75t_L leak_gate (.A(d),
    .B(scan_in[1]),
    .Y(leak));
 BUFx2_ASAP7_75t_R input0 (.A(scan_en),
    .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_L first (.CLK(clk),
    .D(leak),
    .QN(q0_n),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second (.CLK(clk),
    .D(q0_n),
    .QN(q1_n),
    .SE(scan_en_buffered),
    .SI(q0_n));
 SDFHx1_ASAP7_75t_L third (.CLK(clk),
    .D(q1_n),
    .QN(q2_n),
    .SE(scan_en_buffered),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L output2 (.A(q2_n),
    .Y(q));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clk),
    .D(q1_n),
    .Q(lockup0_q));
 DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(clk),
    .D(q2_n),
    .Q(lockup1_q));
 BUFx2_ASAP7_75t_R output0 (.A(lockup0_q),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(lockup1_q),
    .Y(scan_out[1]));
endmodule
