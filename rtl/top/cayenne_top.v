// Cayenne-RS top: eight ring stops, their receive buffers and MBIST collars, and the
// block's test and register logic. Stop n drives stop n+1, and the two wrap hops (stop 3
// to 4 on the east side, stop 7 to 0 on the west side) are plain wires here, buffered by the
// flow without a register, because every hop must add zero cycles to the 24-slot ring.

module cayenne_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         apb_clk,
    input  wire         apb_rst_n,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         tap_tck,
    input  wire         tap_trst_n,
    input  wire         tap_tms,
    input  wire         tap_tdi,
    output wire         tap_tdo,
    input  wire         test_mode,
    input  wire         scan_en,
    // Chains 112 to 115 are the top's own and are stitched by the flow, so their inputs
    // are unread here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [115:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [115:0] scan_out,

    // stop 0 agent
    input  wire         stop0_inj_req_valid,
    output wire         stop0_inj_req_ready,
    input  wire [2:0]   stop0_inj_req_dest,
    input  wire [7:0]   stop0_inj_req_tag,
    input  wire [255:0] stop0_inj_req_data,
    input  wire         stop0_inj_rsp_valid,
    output wire         stop0_inj_rsp_ready,
    input  wire [2:0]   stop0_inj_rsp_dest,
    input  wire [7:0]   stop0_inj_rsp_tag,
    input  wire [255:0] stop0_inj_rsp_data,
    output wire         stop0_ej_req_valid,
    input  wire         stop0_ej_req_ready,
    output wire [2:0]   stop0_ej_req_src,
    output wire [7:0]   stop0_ej_req_tag,
    output wire [255:0] stop0_ej_req_data,
    output wire         stop0_ej_rsp_valid,
    input  wire         stop0_ej_rsp_ready,
    output wire [2:0]   stop0_ej_rsp_src,
    output wire [7:0]   stop0_ej_rsp_tag,
    output wire [255:0] stop0_ej_rsp_data,

    // stop 1 agent
    input  wire         stop1_inj_req_valid,
    output wire         stop1_inj_req_ready,
    input  wire [2:0]   stop1_inj_req_dest,
    input  wire [7:0]   stop1_inj_req_tag,
    input  wire [255:0] stop1_inj_req_data,
    input  wire         stop1_inj_rsp_valid,
    output wire         stop1_inj_rsp_ready,
    input  wire [2:0]   stop1_inj_rsp_dest,
    input  wire [7:0]   stop1_inj_rsp_tag,
    input  wire [255:0] stop1_inj_rsp_data,
    output wire         stop1_ej_req_valid,
    input  wire         stop1_ej_req_ready,
    output wire [2:0]   stop1_ej_req_src,
    output wire [7:0]   stop1_ej_req_tag,
    output wire [255:0] stop1_ej_req_data,
    output wire         stop1_ej_rsp_valid,
    input  wire         stop1_ej_rsp_ready,
    output wire [2:0]   stop1_ej_rsp_src,
    output wire [7:0]   stop1_ej_rsp_tag,
    output wire [255:0] stop1_ej_rsp_data,

    // stop 2 agent
    input  wire         stop2_inj_req_valid,
    output wire         stop2_inj_req_ready,
    input  wire [2:0]   stop2_inj_req_dest,
    input  wire [7:0]   stop2_inj_req_tag,
    input  wire [255:0] stop2_inj_req_data,
    input  wire         stop2_inj_rsp_valid,
    output wire         stop2_inj_rsp_ready,
    input  wire [2:0]   stop2_inj_rsp_dest,
    input  wire [7:0]   stop2_inj_rsp_tag,
    input  wire [255:0] stop2_inj_rsp_data,
    output wire         stop2_ej_req_valid,
    input  wire         stop2_ej_req_ready,
    output wire [2:0]   stop2_ej_req_src,
    output wire [7:0]   stop2_ej_req_tag,
    output wire [255:0] stop2_ej_req_data,
    output wire         stop2_ej_rsp_valid,
    input  wire         stop2_ej_rsp_ready,
    output wire [2:0]   stop2_ej_rsp_src,
    output wire [7:0]   stop2_ej_rsp_tag,
    output wire [255:0] stop2_ej_rsp_data,

    // stop 3 agent
    input  wire         stop3_inj_req_valid,
    output wire         stop3_inj_req_ready,
    input  wire [2:0]   stop3_inj_req_dest,
    input  wire [7:0]   stop3_inj_req_tag,
    input  wire [255:0] stop3_inj_req_data,
    input  wire         stop3_inj_rsp_valid,
    output wire         stop3_inj_rsp_ready,
    input  wire [2:0]   stop3_inj_rsp_dest,
    input  wire [7:0]   stop3_inj_rsp_tag,
    input  wire [255:0] stop3_inj_rsp_data,
    output wire         stop3_ej_req_valid,
    input  wire         stop3_ej_req_ready,
    output wire [2:0]   stop3_ej_req_src,
    output wire [7:0]   stop3_ej_req_tag,
    output wire [255:0] stop3_ej_req_data,
    output wire         stop3_ej_rsp_valid,
    input  wire         stop3_ej_rsp_ready,
    output wire [2:0]   stop3_ej_rsp_src,
    output wire [7:0]   stop3_ej_rsp_tag,
    output wire [255:0] stop3_ej_rsp_data,

    // stop 4 agent
    input  wire         stop4_inj_req_valid,
    output wire         stop4_inj_req_ready,
    input  wire [2:0]   stop4_inj_req_dest,
    input  wire [7:0]   stop4_inj_req_tag,
    input  wire [255:0] stop4_inj_req_data,
    input  wire         stop4_inj_rsp_valid,
    output wire         stop4_inj_rsp_ready,
    input  wire [2:0]   stop4_inj_rsp_dest,
    input  wire [7:0]   stop4_inj_rsp_tag,
    input  wire [255:0] stop4_inj_rsp_data,
    output wire         stop4_ej_req_valid,
    input  wire         stop4_ej_req_ready,
    output wire [2:0]   stop4_ej_req_src,
    output wire [7:0]   stop4_ej_req_tag,
    output wire [255:0] stop4_ej_req_data,
    output wire         stop4_ej_rsp_valid,
    input  wire         stop4_ej_rsp_ready,
    output wire [2:0]   stop4_ej_rsp_src,
    output wire [7:0]   stop4_ej_rsp_tag,
    output wire [255:0] stop4_ej_rsp_data,

    // stop 5 agent
    input  wire         stop5_inj_req_valid,
    output wire         stop5_inj_req_ready,
    input  wire [2:0]   stop5_inj_req_dest,
    input  wire [7:0]   stop5_inj_req_tag,
    input  wire [255:0] stop5_inj_req_data,
    input  wire         stop5_inj_rsp_valid,
    output wire         stop5_inj_rsp_ready,
    input  wire [2:0]   stop5_inj_rsp_dest,
    input  wire [7:0]   stop5_inj_rsp_tag,
    input  wire [255:0] stop5_inj_rsp_data,
    output wire         stop5_ej_req_valid,
    input  wire         stop5_ej_req_ready,
    output wire [2:0]   stop5_ej_req_src,
    output wire [7:0]   stop5_ej_req_tag,
    output wire [255:0] stop5_ej_req_data,
    output wire         stop5_ej_rsp_valid,
    input  wire         stop5_ej_rsp_ready,
    output wire [2:0]   stop5_ej_rsp_src,
    output wire [7:0]   stop5_ej_rsp_tag,
    output wire [255:0] stop5_ej_rsp_data,

    // stop 6 agent
    input  wire         stop6_inj_req_valid,
    output wire         stop6_inj_req_ready,
    input  wire [2:0]   stop6_inj_req_dest,
    input  wire [7:0]   stop6_inj_req_tag,
    input  wire [255:0] stop6_inj_req_data,
    input  wire         stop6_inj_rsp_valid,
    output wire         stop6_inj_rsp_ready,
    input  wire [2:0]   stop6_inj_rsp_dest,
    input  wire [7:0]   stop6_inj_rsp_tag,
    input  wire [255:0] stop6_inj_rsp_data,
    output wire         stop6_ej_req_valid,
    input  wire         stop6_ej_req_ready,
    output wire [2:0]   stop6_ej_req_src,
    output wire [7:0]   stop6_ej_req_tag,
    output wire [255:0] stop6_ej_req_data,
    output wire         stop6_ej_rsp_valid,
    input  wire         stop6_ej_rsp_ready,
    output wire [2:0]   stop6_ej_rsp_src,
    output wire [7:0]   stop6_ej_rsp_tag,
    output wire [255:0] stop6_ej_rsp_data,

    // stop 7 agent
    input  wire         stop7_inj_req_valid,
    output wire         stop7_inj_req_ready,
    input  wire [2:0]   stop7_inj_req_dest,
    input  wire [7:0]   stop7_inj_req_tag,
    input  wire [255:0] stop7_inj_req_data,
    input  wire         stop7_inj_rsp_valid,
    output wire         stop7_inj_rsp_ready,
    input  wire [2:0]   stop7_inj_rsp_dest,
    input  wire [7:0]   stop7_inj_rsp_tag,
    input  wire [255:0] stop7_inj_rsp_data,
    output wire         stop7_ej_req_valid,
    input  wire         stop7_ej_req_ready,
    output wire [2:0]   stop7_ej_req_src,
    output wire [7:0]   stop7_ej_req_tag,
    output wire [255:0] stop7_ej_req_data,
    output wire         stop7_ej_rsp_valid,
    input  wire         stop7_ej_rsp_ready,
    output wire [2:0]   stop7_ej_rsp_src,
    output wire [7:0]   stop7_ej_rsp_tag,
    output wire [255:0] stop7_ej_rsp_data
);

    // resets
    wire       core_base_reset_n;
    wire [7:0] tile_reset_n;
    wire [7:0] collar_reset_n;
    wire       core_reset_n;
    wire       apb_reset_n;

    // ring links, indexed by the driving stop
    wire [15:0]  ring_hdr [0:7];
    wire [255:0] ring_data [0:7];
    wire [7:0]   ring_crd [0:7];

    // receive buffer ports
    wire [7:0]   tile_write_enable;
    wire [5:0]   tile_write_address [0:7];
    wire [271:0] tile_write_data [0:7];
    wire [7:0]   tile_read_enable;
    wire [5:0]   tile_read_address [0:7];
    wire [7:0]   sram_write_enable;
    wire [5:0]   sram_write_address [0:7];
    wire [319:0] sram_write_data [0:7];
    wire [7:0]   sram_read_enable;
    wire [5:0]   sram_read_address [0:7];
    wire [319:0] sram_read_data [0:7];

    // MBIST
    wire        mbist_run_request;
    wire        mbist_busy;
    wire        mbist_done;
    wire        mbist_read;
    wire        mbist_write;
    wire [5:0]  mbist_address;
    wire        mbist_pattern;
    wire        mbist_clear;
    wire [39:0] mbist_fail;

    // register crossing and cfg bus
    wire        request;
    wire        request_write;
    wire [1:0]  request_register;
    wire [2:0]  request_stop;
    wire [3:0]  request_pool;
    wire [6:0]  request_data;
    wire        ack;
    wire [31:0] answer_data;
    wire        answer_error;
    wire        cfg_valid;
    wire        cfg_write;
    wire [2:0]  cfg_stop;
    wire [3:0]  cfg_pool;
    wire [6:0]  cfg_wdata;
    wire [15:0] tile_cfg_rdata [0:7];
    wire [15:0] cfg_rdata;

    cayenne_reset u_reset (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_rst_n),
        .test_mode         (test_mode),
        .mbist_busy        (mbist_busy),
        .core_base_reset_n (core_base_reset_n),
        .tile_reset_n      (tile_reset_n),
        .collar_reset_n    (collar_reset_n),
        .core_reset_n      (core_reset_n),
        .apb_reset_n       (apb_reset_n)
    );

    // stop 0, fed by the west wrap from stop 7
    cayenne_tile u_stop0 (
        .clk           (core_clk),
        .rst_n         (tile_reset_n[0]),
        .stop_id       (3'd0),
        .ring_in_hdr   (ring_hdr[7]),
        .ring_in_data  (ring_data[7]),
        .ring_in_crd   (ring_crd[7]),
        .ring_out_hdr  (ring_hdr[0]),
        .ring_out_data (ring_data[0]),
        .ring_out_crd  (ring_crd[0]),
        .inj_req_valid (stop0_inj_req_valid),
        .inj_req_ready (stop0_inj_req_ready),
        .inj_req_dest  (stop0_inj_req_dest),
        .inj_req_tag   (stop0_inj_req_tag),
        .inj_req_data  (stop0_inj_req_data),
        .inj_rsp_valid (stop0_inj_rsp_valid),
        .inj_rsp_ready (stop0_inj_rsp_ready),
        .inj_rsp_dest  (stop0_inj_rsp_dest),
        .inj_rsp_tag   (stop0_inj_rsp_tag),
        .inj_rsp_data  (stop0_inj_rsp_data),
        .rb_wen        (tile_write_enable[0]),
        .rb_waddr      (tile_write_address[0]),
        .rb_wdata      (tile_write_data[0]),
        .rb_ren        (tile_read_enable[0]),
        .rb_raddr      (tile_read_address[0]),
        .rb_rdata      (sram_read_data[0][271:0]),
        .ej_req_valid  (stop0_ej_req_valid),
        .ej_req_ready  (stop0_ej_req_ready),
        .ej_req_src    (stop0_ej_req_src),
        .ej_req_tag    (stop0_ej_req_tag),
        .ej_req_data   (stop0_ej_req_data),
        .ej_rsp_valid  (stop0_ej_rsp_valid),
        .ej_rsp_ready  (stop0_ej_rsp_ready),
        .ej_rsp_src    (stop0_ej_rsp_src),
        .ej_rsp_tag    (stop0_ej_rsp_tag),
        .ej_rsp_data   (stop0_ej_rsp_data),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_stop      (cfg_stop),
        .cfg_pool      (cfg_pool),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (tile_cfg_rdata[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[13:0]),
        .scan_out      (scan_out[13:0])
    );

    cayenne_collar u_collar0 (
        .clk                (core_clk),
        .reset_n            (collar_reset_n[0]),
        .mbist_busy         (mbist_busy),
        .mbist_read         (mbist_read),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_clear        (mbist_clear),
        .tile_write_enable  (tile_write_enable[0]),
        .tile_write_address (tile_write_address[0]),
        .tile_write_data    (tile_write_data[0]),
        .tile_read_enable   (tile_read_enable[0]),
        .tile_read_address  (tile_read_address[0]),
        .sram_write_enable  (sram_write_enable[0]),
        .sram_write_address (sram_write_address[0]),
        .sram_write_data    (sram_write_data[0]),
        .sram_read_enable   (sram_read_enable[0]),
        .sram_read_address  (sram_read_address[0]),
        .sram_read_data     (sram_read_data[0]),
        .fail               (mbist_fail[4:0])
    );

    cayenne_rb_sram u_rb0 (
        .clk           (core_clk),
        .write_enable  (sram_write_enable[0]),
        .write_address (sram_write_address[0]),
        .write_data    (sram_write_data[0]),
        .read_enable   (sram_read_enable[0]),
        .read_address  (sram_read_address[0]),
        .read_data     (sram_read_data[0])
    );

    // stop 1
    cayenne_tile u_stop1 (
        .clk           (core_clk),
        .rst_n         (tile_reset_n[1]),
        .stop_id       (3'd1),
        .ring_in_hdr   (ring_hdr[0]),
        .ring_in_data  (ring_data[0]),
        .ring_in_crd   (ring_crd[0]),
        .ring_out_hdr  (ring_hdr[1]),
        .ring_out_data (ring_data[1]),
        .ring_out_crd  (ring_crd[1]),
        .inj_req_valid (stop1_inj_req_valid),
        .inj_req_ready (stop1_inj_req_ready),
        .inj_req_dest  (stop1_inj_req_dest),
        .inj_req_tag   (stop1_inj_req_tag),
        .inj_req_data  (stop1_inj_req_data),
        .inj_rsp_valid (stop1_inj_rsp_valid),
        .inj_rsp_ready (stop1_inj_rsp_ready),
        .inj_rsp_dest  (stop1_inj_rsp_dest),
        .inj_rsp_tag   (stop1_inj_rsp_tag),
        .inj_rsp_data  (stop1_inj_rsp_data),
        .rb_wen        (tile_write_enable[1]),
        .rb_waddr      (tile_write_address[1]),
        .rb_wdata      (tile_write_data[1]),
        .rb_ren        (tile_read_enable[1]),
        .rb_raddr      (tile_read_address[1]),
        .rb_rdata      (sram_read_data[1][271:0]),
        .ej_req_valid  (stop1_ej_req_valid),
        .ej_req_ready  (stop1_ej_req_ready),
        .ej_req_src    (stop1_ej_req_src),
        .ej_req_tag    (stop1_ej_req_tag),
        .ej_req_data   (stop1_ej_req_data),
        .ej_rsp_valid  (stop1_ej_rsp_valid),
        .ej_rsp_ready  (stop1_ej_rsp_ready),
        .ej_rsp_src    (stop1_ej_rsp_src),
        .ej_rsp_tag    (stop1_ej_rsp_tag),
        .ej_rsp_data   (stop1_ej_rsp_data),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_stop      (cfg_stop),
        .cfg_pool      (cfg_pool),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (tile_cfg_rdata[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[27:14]),
        .scan_out      (scan_out[27:14])
    );

    cayenne_collar u_collar1 (
        .clk                (core_clk),
        .reset_n            (collar_reset_n[1]),
        .mbist_busy         (mbist_busy),
        .mbist_read         (mbist_read),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_clear        (mbist_clear),
        .tile_write_enable  (tile_write_enable[1]),
        .tile_write_address (tile_write_address[1]),
        .tile_write_data    (tile_write_data[1]),
        .tile_read_enable   (tile_read_enable[1]),
        .tile_read_address  (tile_read_address[1]),
        .sram_write_enable  (sram_write_enable[1]),
        .sram_write_address (sram_write_address[1]),
        .sram_write_data    (sram_write_data[1]),
        .sram_read_enable   (sram_read_enable[1]),
        .sram_read_address  (sram_read_address[1]),
        .sram_read_data     (sram_read_data[1]),
        .fail               (mbist_fail[9:5])
    );

    cayenne_rb_sram u_rb1 (
        .clk           (core_clk),
        .write_enable  (sram_write_enable[1]),
        .write_address (sram_write_address[1]),
        .write_data    (sram_write_data[1]),
        .read_enable   (sram_read_enable[1]),
        .read_address  (sram_read_address[1]),
        .read_data     (sram_read_data[1])
    );

    // stop 2
    cayenne_tile u_stop2 (
        .clk           (core_clk),
        .rst_n         (tile_reset_n[2]),
        .stop_id       (3'd2),
        .ring_in_hdr   (ring_hdr[1]),
        .ring_in_data  (ring_data[1]),
        .ring_in_crd   (ring_crd[1]),
        .ring_out_hdr  (ring_hdr[2]),
        .ring_out_data (ring_data[2]),
        .ring_out_crd  (ring_crd[2]),
        .inj_req_valid (stop2_inj_req_valid),
        .inj_req_ready (stop2_inj_req_ready),
        .inj_req_dest  (stop2_inj_req_dest),
        .inj_req_tag   (stop2_inj_req_tag),
        .inj_req_data  (stop2_inj_req_data),
        .inj_rsp_valid (stop2_inj_rsp_valid),
        .inj_rsp_ready (stop2_inj_rsp_ready),
        .inj_rsp_dest  (stop2_inj_rsp_dest),
        .inj_rsp_tag   (stop2_inj_rsp_tag),
        .inj_rsp_data  (stop2_inj_rsp_data),
        .rb_wen        (tile_write_enable[2]),
        .rb_waddr      (tile_write_address[2]),
        .rb_wdata      (tile_write_data[2]),
        .rb_ren        (tile_read_enable[2]),
        .rb_raddr      (tile_read_address[2]),
        .rb_rdata      (sram_read_data[2][271:0]),
        .ej_req_valid  (stop2_ej_req_valid),
        .ej_req_ready  (stop2_ej_req_ready),
        .ej_req_src    (stop2_ej_req_src),
        .ej_req_tag    (stop2_ej_req_tag),
        .ej_req_data   (stop2_ej_req_data),
        .ej_rsp_valid  (stop2_ej_rsp_valid),
        .ej_rsp_ready  (stop2_ej_rsp_ready),
        .ej_rsp_src    (stop2_ej_rsp_src),
        .ej_rsp_tag    (stop2_ej_rsp_tag),
        .ej_rsp_data   (stop2_ej_rsp_data),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_stop      (cfg_stop),
        .cfg_pool      (cfg_pool),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (tile_cfg_rdata[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[41:28]),
        .scan_out      (scan_out[41:28])
    );

    cayenne_collar u_collar2 (
        .clk                (core_clk),
        .reset_n            (collar_reset_n[2]),
        .mbist_busy         (mbist_busy),
        .mbist_read         (mbist_read),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_clear        (mbist_clear),
        .tile_write_enable  (tile_write_enable[2]),
        .tile_write_address (tile_write_address[2]),
        .tile_write_data    (tile_write_data[2]),
        .tile_read_enable   (tile_read_enable[2]),
        .tile_read_address  (tile_read_address[2]),
        .sram_write_enable  (sram_write_enable[2]),
        .sram_write_address (sram_write_address[2]),
        .sram_write_data    (sram_write_data[2]),
        .sram_read_enable   (sram_read_enable[2]),
        .sram_read_address  (sram_read_address[2]),
        .sram_read_data     (sram_read_data[2]),
        .fail               (mbist_fail[14:10])
    );

    cayenne_rb_sram u_rb2 (
        .clk           (core_clk),
        .write_enable  (sram_write_enable[2]),
        .write_address (sram_write_address[2]),
        .write_data    (sram_write_data[2]),
        .read_enable   (sram_read_enable[2]),
        .read_address  (sram_read_address[2]),
        .read_data     (sram_read_data[2])
    );

    // stop 3
    cayenne_tile u_stop3 (
        .clk           (core_clk),
        .rst_n         (tile_reset_n[3]),
        .stop_id       (3'd3),
        .ring_in_hdr   (ring_hdr[2]),
        .ring_in_data  (ring_data[2]),
        .ring_in_crd   (ring_crd[2]),
        .ring_out_hdr  (ring_hdr[3]),
        .ring_out_data (ring_data[3]),
        .ring_out_crd  (ring_crd[3]),
        .inj_req_valid (stop3_inj_req_valid),
        .inj_req_ready (stop3_inj_req_ready),
        .inj_req_dest  (stop3_inj_req_dest),
        .inj_req_tag   (stop3_inj_req_tag),
        .inj_req_data  (stop3_inj_req_data),
        .inj_rsp_valid (stop3_inj_rsp_valid),
        .inj_rsp_ready (stop3_inj_rsp_ready),
        .inj_rsp_dest  (stop3_inj_rsp_dest),
        .inj_rsp_tag   (stop3_inj_rsp_tag),
        .inj_rsp_data  (stop3_inj_rsp_data),
        .rb_wen        (tile_write_enable[3]),
        .rb_waddr      (tile_write_address[3]),
        .rb_wdata      (tile_write_data[3]),
        .rb_ren        (tile_read_enable[3]),
        .rb_raddr      (tile_read_address[3]),
        .rb_rdata      (sram_read_data[3][271:0]),
        .ej_req_valid  (stop3_ej_req_valid),
        .ej_req_ready  (stop3_ej_req_ready),
        .ej_req_src    (stop3_ej_req_src),
        .ej_req_tag    (stop3_ej_req_tag),
        .ej_req_data   (stop3_ej_req_data),
        .ej_rsp_valid  (stop3_ej_rsp_valid),
        .ej_rsp_ready  (stop3_ej_rsp_ready),
        .ej_rsp_src    (stop3_ej_rsp_src),
        .ej_rsp_tag    (stop3_ej_rsp_tag),
        .ej_rsp_data   (stop3_ej_rsp_data),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_stop      (cfg_stop),
        .cfg_pool      (cfg_pool),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (tile_cfg_rdata[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[55:42]),
        .scan_out      (scan_out[55:42])
    );

    cayenne_collar u_collar3 (
        .clk                (core_clk),
        .reset_n            (collar_reset_n[3]),
        .mbist_busy         (mbist_busy),
        .mbist_read         (mbist_read),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_clear        (mbist_clear),
        .tile_write_enable  (tile_write_enable[3]),
        .tile_write_address (tile_write_address[3]),
        .tile_write_data    (tile_write_data[3]),
        .tile_read_enable   (tile_read_enable[3]),
        .tile_read_address  (tile_read_address[3]),
        .sram_write_enable  (sram_write_enable[3]),
        .sram_write_address (sram_write_address[3]),
        .sram_write_data    (sram_write_data[3]),
        .sram_read_enable   (sram_read_enable[3]),
        .sram_read_address  (sram_read_address[3]),
        .sram_read_data     (sram_read_data[3]),
        .fail               (mbist_fail[19:15])
    );

    cayenne_rb_sram u_rb3 (
        .clk           (core_clk),
        .write_enable  (sram_write_enable[3]),
        .write_address (sram_write_address[3]),
        .write_data    (sram_write_data[3]),
        .read_enable   (sram_read_enable[3]),
        .read_address  (sram_read_address[3]),
        .read_data     (sram_read_data[3])
    );

    // stop 4, fed by the east wrap from stop 3
    cayenne_tile u_stop4 (
        .clk           (core_clk),
        .rst_n         (tile_reset_n[4]),
        .stop_id       (3'd4),
        .ring_in_hdr   (ring_hdr[3]),
        .ring_in_data  (ring_data[3]),
        .ring_in_crd   (ring_crd[3]),
        .ring_out_hdr  (ring_hdr[4]),
        .ring_out_data (ring_data[4]),
        .ring_out_crd  (ring_crd[4]),
        .inj_req_valid (stop4_inj_req_valid),
        .inj_req_ready (stop4_inj_req_ready),
        .inj_req_dest  (stop4_inj_req_dest),
        .inj_req_tag   (stop4_inj_req_tag),
        .inj_req_data  (stop4_inj_req_data),
        .inj_rsp_valid (stop4_inj_rsp_valid),
        .inj_rsp_ready (stop4_inj_rsp_ready),
        .inj_rsp_dest  (stop4_inj_rsp_dest),
        .inj_rsp_tag   (stop4_inj_rsp_tag),
        .inj_rsp_data  (stop4_inj_rsp_data),
        .rb_wen        (tile_write_enable[4]),
        .rb_waddr      (tile_write_address[4]),
        .rb_wdata      (tile_write_data[4]),
        .rb_ren        (tile_read_enable[4]),
        .rb_raddr      (tile_read_address[4]),
        .rb_rdata      (sram_read_data[4][271:0]),
        .ej_req_valid  (stop4_ej_req_valid),
        .ej_req_ready  (stop4_ej_req_ready),
        .ej_req_src    (stop4_ej_req_src),
        .ej_req_tag    (stop4_ej_req_tag),
        .ej_req_data   (stop4_ej_req_data),
        .ej_rsp_valid  (stop4_ej_rsp_valid),
        .ej_rsp_ready  (stop4_ej_rsp_ready),
        .ej_rsp_src    (stop4_ej_rsp_src),
        .ej_rsp_tag    (stop4_ej_rsp_tag),
        .ej_rsp_data   (stop4_ej_rsp_data),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_stop      (cfg_stop),
        .cfg_pool      (cfg_pool),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (tile_cfg_rdata[4]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[69:56]),
        .scan_out      (scan_out[69:56])
    );

    cayenne_collar u_collar4 (
        .clk                (core_clk),
        .reset_n            (collar_reset_n[4]),
        .mbist_busy         (mbist_busy),
        .mbist_read         (mbist_read),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_clear        (mbist_clear),
        .tile_write_enable  (tile_write_enable[4]),
        .tile_write_address (tile_write_address[4]),
        .tile_write_data    (tile_write_data[4]),
        .tile_read_enable   (tile_read_enable[4]),
        .tile_read_address  (tile_read_address[4]),
        .sram_write_enable  (sram_write_enable[4]),
        .sram_write_address (sram_write_address[4]),
        .sram_write_data    (sram_write_data[4]),
        .sram_read_enable   (sram_read_enable[4]),
        .sram_read_address  (sram_read_address[4]),
        .sram_read_data     (sram_read_data[4]),
        .fail               (mbist_fail[24:20])
    );

    cayenne_rb_sram u_rb4 (
        .clk           (core_clk),
        .write_enable  (sram_write_enable[4]),
        .write_address (sram_write_address[4]),
        .write_data    (sram_write_data[4]),
        .read_enable   (sram_read_enable[4]),
        .read_address  (sram_read_address[4]),
        .read_data     (sram_read_data[4])
    );

    // stop 5
    cayenne_tile u_stop5 (
        .clk           (core_clk),
        .rst_n         (tile_reset_n[5]),
        .stop_id       (3'd5),
        .ring_in_hdr   (ring_hdr[4]),
        .ring_in_data  (ring_data[4]),
        .ring_in_crd   (ring_crd[4]),
        .ring_out_hdr  (ring_hdr[5]),
        .ring_out_data (ring_data[5]),
        .ring_out_crd  (ring_crd[5]),
        .inj_req_valid (stop5_inj_req_valid),
        .inj_req_ready (stop5_inj_req_ready),
        .inj_req_dest  (stop5_inj_req_dest),
        .inj_req_tag   (stop5_inj_req_tag),
        .inj_req_data  (stop5_inj_req_data),
        .inj_rsp_valid (stop5_inj_rsp_valid),
        .inj_rsp_ready (stop5_inj_rsp_ready),
        .inj_rsp_dest  (stop5_inj_rsp_dest),
        .inj_rsp_tag   (stop5_inj_rsp_tag),
        .inj_rsp_data  (stop5_inj_rsp_data),
        .rb_wen        (tile_write_enable[5]),
        .rb_waddr      (tile_write_address[5]),
        .rb_wdata      (tile_write_data[5]),
        .rb_ren        (tile_read_enable[5]),
        .rb_raddr      (tile_read_address[5]),
        .rb_rdata      (sram_read_data[5][271:0]),
        .ej_req_valid  (stop5_ej_req_valid),
        .ej_req_ready  (stop5_ej_req_ready),
        .ej_req_src    (stop5_ej_req_src),
        .ej_req_tag    (stop5_ej_req_tag),
        .ej_req_data   (stop5_ej_req_data),
        .ej_rsp_valid  (stop5_ej_rsp_valid),
        .ej_rsp_ready  (stop5_ej_rsp_ready),
        .ej_rsp_src    (stop5_ej_rsp_src),
        .ej_rsp_tag    (stop5_ej_rsp_tag),
        .ej_rsp_data   (stop5_ej_rsp_data),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_stop      (cfg_stop),
        .cfg_pool      (cfg_pool),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (tile_cfg_rdata[5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[83:70]),
        .scan_out      (scan_out[83:70])
    );

    cayenne_collar u_collar5 (
        .clk                (core_clk),
        .reset_n            (collar_reset_n[5]),
        .mbist_busy         (mbist_busy),
        .mbist_read         (mbist_read),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_clear        (mbist_clear),
        .tile_write_enable  (tile_write_enable[5]),
        .tile_write_address (tile_write_address[5]),
        .tile_write_data    (tile_write_data[5]),
        .tile_read_enable   (tile_read_enable[5]),
        .tile_read_address  (tile_read_address[5]),
        .sram_write_enable  (sram_write_enable[5]),
        .sram_write_address (sram_write_address[5]),
        .sram_write_data    (sram_write_data[5]),
        .sram_read_enable   (sram_read_enable[5]),
        .sram_read_address  (sram_read_address[5]),
        .sram_read_data     (sram_read_data[5]),
        .fail               (mbist_fail[29:25])
    );

    cayenne_rb_sram u_rb5 (
        .clk           (core_clk),
        .write_enable  (sram_write_enable[5]),
        .write_address (sram_write_address[5]),
        .write_data    (sram_write_data[5]),
        .read_enable   (sram_read_enable[5]),
        .read_address  (sram_read_address[5]),
        .read_data     (sram_read_data[5])
    );

    // stop 6
    cayenne_tile u_stop6 (
        .clk           (core_clk),
        .rst_n         (tile_reset_n[6]),
        .stop_id       (3'd6),
        .ring_in_hdr   (ring_hdr[5]),
        .ring_in_data  (ring_data[5]),
        .ring_in_crd   (ring_crd[5]),
        .ring_out_hdr  (ring_hdr[6]),
        .ring_out_data (ring_data[6]),
        .ring_out_crd  (ring_crd[6]),
        .inj_req_valid (stop6_inj_req_valid),
        .inj_req_ready (stop6_inj_req_ready),
        .inj_req_dest  (stop6_inj_req_dest),
        .inj_req_tag   (stop6_inj_req_tag),
        .inj_req_data  (stop6_inj_req_data),
        .inj_rsp_valid (stop6_inj_rsp_valid),
        .inj_rsp_ready (stop6_inj_rsp_ready),
        .inj_rsp_dest  (stop6_inj_rsp_dest),
        .inj_rsp_tag   (stop6_inj_rsp_tag),
        .inj_rsp_data  (stop6_inj_rsp_data),
        .rb_wen        (tile_write_enable[6]),
        .rb_waddr      (tile_write_address[6]),
        .rb_wdata      (tile_write_data[6]),
        .rb_ren        (tile_read_enable[6]),
        .rb_raddr      (tile_read_address[6]),
        .rb_rdata      (sram_read_data[6][271:0]),
        .ej_req_valid  (stop6_ej_req_valid),
        .ej_req_ready  (stop6_ej_req_ready),
        .ej_req_src    (stop6_ej_req_src),
        .ej_req_tag    (stop6_ej_req_tag),
        .ej_req_data   (stop6_ej_req_data),
        .ej_rsp_valid  (stop6_ej_rsp_valid),
        .ej_rsp_ready  (stop6_ej_rsp_ready),
        .ej_rsp_src    (stop6_ej_rsp_src),
        .ej_rsp_tag    (stop6_ej_rsp_tag),
        .ej_rsp_data   (stop6_ej_rsp_data),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_stop      (cfg_stop),
        .cfg_pool      (cfg_pool),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (tile_cfg_rdata[6]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[97:84]),
        .scan_out      (scan_out[97:84])
    );

    cayenne_collar u_collar6 (
        .clk                (core_clk),
        .reset_n            (collar_reset_n[6]),
        .mbist_busy         (mbist_busy),
        .mbist_read         (mbist_read),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_clear        (mbist_clear),
        .tile_write_enable  (tile_write_enable[6]),
        .tile_write_address (tile_write_address[6]),
        .tile_write_data    (tile_write_data[6]),
        .tile_read_enable   (tile_read_enable[6]),
        .tile_read_address  (tile_read_address[6]),
        .sram_write_enable  (sram_write_enable[6]),
        .sram_write_address (sram_write_address[6]),
        .sram_write_data    (sram_write_data[6]),
        .sram_read_enable   (sram_read_enable[6]),
        .sram_read_address  (sram_read_address[6]),
        .sram_read_data     (sram_read_data[6]),
        .fail               (mbist_fail[34:30])
    );

    cayenne_rb_sram u_rb6 (
        .clk           (core_clk),
        .write_enable  (sram_write_enable[6]),
        .write_address (sram_write_address[6]),
        .write_data    (sram_write_data[6]),
        .read_enable   (sram_read_enable[6]),
        .read_address  (sram_read_address[6]),
        .read_data     (sram_read_data[6])
    );

    // stop 7
    cayenne_tile u_stop7 (
        .clk           (core_clk),
        .rst_n         (tile_reset_n[7]),
        .stop_id       (3'd7),
        .ring_in_hdr   (ring_hdr[6]),
        .ring_in_data  (ring_data[6]),
        .ring_in_crd   (ring_crd[6]),
        .ring_out_hdr  (ring_hdr[7]),
        .ring_out_data (ring_data[7]),
        .ring_out_crd  (ring_crd[7]),
        .inj_req_valid (stop7_inj_req_valid),
        .inj_req_ready (stop7_inj_req_ready),
        .inj_req_dest  (stop7_inj_req_dest),
        .inj_req_tag   (stop7_inj_req_tag),
        .inj_req_data  (stop7_inj_req_data),
        .inj_rsp_valid (stop7_inj_rsp_valid),
        .inj_rsp_ready (stop7_inj_rsp_ready),
        .inj_rsp_dest  (stop7_inj_rsp_dest),
        .inj_rsp_tag   (stop7_inj_rsp_tag),
        .inj_rsp_data  (stop7_inj_rsp_data),
        .rb_wen        (tile_write_enable[7]),
        .rb_waddr      (tile_write_address[7]),
        .rb_wdata      (tile_write_data[7]),
        .rb_ren        (tile_read_enable[7]),
        .rb_raddr      (tile_read_address[7]),
        .rb_rdata      (sram_read_data[7][271:0]),
        .ej_req_valid  (stop7_ej_req_valid),
        .ej_req_ready  (stop7_ej_req_ready),
        .ej_req_src    (stop7_ej_req_src),
        .ej_req_tag    (stop7_ej_req_tag),
        .ej_req_data   (stop7_ej_req_data),
        .ej_rsp_valid  (stop7_ej_rsp_valid),
        .ej_rsp_ready  (stop7_ej_rsp_ready),
        .ej_rsp_src    (stop7_ej_rsp_src),
        .ej_rsp_tag    (stop7_ej_rsp_tag),
        .ej_rsp_data   (stop7_ej_rsp_data),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_stop      (cfg_stop),
        .cfg_pool      (cfg_pool),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (tile_cfg_rdata[7]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[111:98]),
        .scan_out      (scan_out[111:98])
    );

    cayenne_collar u_collar7 (
        .clk                (core_clk),
        .reset_n            (collar_reset_n[7]),
        .mbist_busy         (mbist_busy),
        .mbist_read         (mbist_read),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_pattern      (mbist_pattern),
        .mbist_clear        (mbist_clear),
        .tile_write_enable  (tile_write_enable[7]),
        .tile_write_address (tile_write_address[7]),
        .tile_write_data    (tile_write_data[7]),
        .tile_read_enable   (tile_read_enable[7]),
        .tile_read_address  (tile_read_address[7]),
        .sram_write_enable  (sram_write_enable[7]),
        .sram_write_address (sram_write_address[7]),
        .sram_write_data    (sram_write_data[7]),
        .sram_read_enable   (sram_read_enable[7]),
        .sram_read_address  (sram_read_address[7]),
        .sram_read_data     (sram_read_data[7]),
        .fail               (mbist_fail[39:35])
    );

    cayenne_rb_sram u_rb7 (
        .clk           (core_clk),
        .write_enable  (sram_write_enable[7]),
        .write_address (sram_write_address[7]),
        .write_data    (sram_write_data[7]),
        .read_enable   (sram_read_enable[7]),
        .read_address  (sram_read_address[7]),
        .read_data     (sram_read_data[7])
    );

    // top chains, stitched by the flow
    assign scan_out[115:112] = 4'd0;

    // tiles drive cfg_rdata only for their own stop
    assign cfg_rdata = tile_cfg_rdata[0] | tile_cfg_rdata[1] | tile_cfg_rdata[2] | tile_cfg_rdata[3] | tile_cfg_rdata[4] | tile_cfg_rdata[5] | tile_cfg_rdata[6] | tile_cfg_rdata[7];

    cayenne_mbist u_mbist (
        .clk          (core_clk),
        .reset_n      (core_base_reset_n),
        .run_request  (mbist_run_request),
        .busy         (mbist_busy),
        .done         (mbist_done),
        .sram_read    (mbist_read),
        .sram_write   (mbist_write),
        .sram_address (mbist_address),
        .sram_pattern (mbist_pattern),
        .fail_clear   (mbist_clear)
    );

    cayenne_tap u_tap (
        .tck         (tap_tck),
        .trst_n      (tap_trst_n),
        .tms         (tap_tms),
        .tdi         (tap_tdi),
        .tdo         (tap_tdo),
        .run_request (mbist_run_request),
        .mbist_done  (mbist_done),
        .mbist_busy  (mbist_busy),
        .mbist_fail  (mbist_fail)
    );

    cayenne_apb u_apb (
        .clk              (apb_clk),
        .reset_n          (apb_reset_n),
        .core_reset_n     (core_reset_n),
        .psel             (apb_psel),
        .penable          (apb_penable),
        .pwrite           (apb_pwrite),
        .paddr            (apb_paddr),
        .pwdata           (apb_pwdata),
        .prdata           (apb_prdata),
        .pready           (apb_pready),
        .pslverr          (apb_pslverr),
        .request          (request),
        .request_write    (request_write),
        .request_register (request_register),
        .request_stop     (request_stop),
        .request_pool     (request_pool),
        .request_data     (request_data),
        .ack              (ack),
        .answer_data      (answer_data),
        .answer_error     (answer_error)
    );

    cayenne_cfg u_cfg (
        .clk              (core_clk),
        .reset_n          (core_reset_n),
        .request          (request),
        .request_write    (request_write),
        .request_register (request_register),
        .request_stop     (request_stop),
        .request_pool     (request_pool),
        .request_data     (request_data),
        .ack              (ack),
        .answer_data      (answer_data),
        .answer_error     (answer_error),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_stop         (cfg_stop),
        .cfg_pool         (cfg_pool),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata)
    );

endmodule
