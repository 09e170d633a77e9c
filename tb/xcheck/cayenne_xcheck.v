// Four-state check: no control output of cayenne_top is unknown once reset has acted
`timescale 1ns/1ps

module cayenne_xcheck;

  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg tap_tck = 1'b0;

  always #0.4444 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;
  always #10 tap_tck = ~tap_tck;

  reg          core_rst_n = 1'b0;
  reg          apb_rst_n = 1'b0;
  reg          tap_trst_n = 1'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg          tap_tms = 1'b1;
  reg          tap_tdi = 1'b0;
  wire         tap_tdo;
  wire [115:0] scan_out;

  reg          inj_valid [0:15];
  reg  [2:0]   inj_dest [0:15];
  reg  [7:0]   inj_tag [0:15];
  wire [15:0]  inj_ready;
  wire [15:0]  ej_valid;
  wire [47:0]  ej_src;
  wire [127:0] ej_tag;

  integer i;

  initial
    for (i = 0; i < 16; i = i + 1) begin
      inj_valid[i] = 1'b0;
      inj_dest[i] = 3'd0;
      inj_tag[i] = 8'd0;
    end

`define XCHECK_PORT(n, c, k) \
    .stop``n``_inj_``c``_valid (inj_valid[k]), \
    .stop``n``_inj_``c``_ready (inj_ready[k]), \
    .stop``n``_inj_``c``_dest  (inj_dest[k]), \
    .stop``n``_inj_``c``_tag   (inj_tag[k]), \
    .stop``n``_inj_``c``_data  ({8{inj_tag[k], 24'h5a5a5a}}), \
    .stop``n``_ej_``c``_valid  (ej_valid[k]), \
    .stop``n``_ej_``c``_ready  (1'b1), \
    .stop``n``_ej_``c``_src    (ej_src[3*k +: 3]), \
    .stop``n``_ej_``c``_tag    (ej_tag[8*k +: 8]), \
    .stop``n``_ej_``c``_data   ()

  cayenne_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (116'd0),
    .scan_out    (scan_out),
    `XCHECK_PORT(0, req, 0),  `XCHECK_PORT(0, rsp, 1),
    `XCHECK_PORT(1, req, 2),  `XCHECK_PORT(1, rsp, 3),
    `XCHECK_PORT(2, req, 4),  `XCHECK_PORT(2, rsp, 5),
    `XCHECK_PORT(3, req, 6),  `XCHECK_PORT(3, rsp, 7),
    `XCHECK_PORT(4, req, 8),  `XCHECK_PORT(4, rsp, 9),
    `XCHECK_PORT(5, req, 10), `XCHECK_PORT(5, rsp, 11),
    `XCHECK_PORT(6, req, 12), `XCHECK_PORT(6, rsp, 13),
    `XCHECK_PORT(7, req, 14), `XCHECK_PORT(7, rsp, 15)
  );

  wire [326:0] control = {apb_pready, apb_pslverr, tap_tdo, scan_out, inj_ready, ej_valid, ej_src,
                          ej_tag};

  // Checked on every core edge from 20 ns into the reset, when every reset
  // has acted, to the end.
  reg     judge = 1'b0;
  integer bad = 0;

  always @(posedge core_clk)
    if (judge && ^control === 1'bx) begin
      bad = bad + 1;
      if (bad <= 10)
        $display("FAIL %0t ps: unknown control output, apb_pready %b apb_pslverr %b tap_tdo %b inj_ready %b ej_valid %b scan_out %h ej_src %h ej_tag %h",
                 $time, apb_pready, apb_pslverr, tap_tdo, inj_ready, ej_valid, scan_out, ej_src,
                 ej_tag);
    end

  task tap_step(input tms, input tdi);
    begin
      @(negedge tap_tck);
      tap_tms = tms;
      tap_tdi = tdi;
      @(posedge tap_tck);
    end
  endtask

  integer k;

  initial begin
    #20000;
    $display("XCHECK FAIL: still running at 20 us");
    $finish;
  end

  initial begin
    #20;
    judge = 1'b1;
    #40;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tap_trst_n = 1'b1;

    // one flit each way through the ring, both classes
    repeat (10) @(posedge core_clk);
    inj_valid[0] <= 1'b1;
    inj_dest[0] <= 3'd3;
    inj_tag[0] <= 8'h3c;
    inj_valid[11] <= 1'b1;
    inj_dest[11] <= 3'd5;
    inj_tag[11] <= 8'hc3;
    @(posedge core_clk);
    k = 0;
    while ((inj_valid[0] || inj_valid[11]) && k < 200) begin
      if (inj_ready[0] === 1'b1)
        inj_valid[0] <= 1'b0;
      if (inj_ready[11] === 1'b1)
        inj_valid[11] <= 1'b0;
      k = k + 1;
      @(posedge core_clk);
    end
    inj_valid[0] <= 1'b0;
    inj_valid[11] <= 1'b0;

    // an APB read of ID
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    k = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && k < 100) begin
      k = k + 1;
      @(posedge apb_clk);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    // IDCODE out of the TAP
    tap_step(0, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (k = 0; k < 32; k = k + 1)
      tap_step(k == 31, 0);
    tap_step(1, 0);
    tap_step(0, 0);

    repeat (300) @(posedge core_clk);
    if (bad == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", bad);
    $finish;
  end

endmodule
