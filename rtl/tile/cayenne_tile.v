// Cayenne-RS ring stop
module cayenne_tile #(
  parameter INJ_DEPTH = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   stop_id,

  input  wire [15:0]  ring_in_hdr,
  input  wire [255:0] ring_in_data,
  input  wire [7:0]   ring_in_crd,
  output wire [15:0]  ring_out_hdr,
  output wire [255:0] ring_out_data,
  output wire [7:0]   ring_out_crd,

  input  wire         inj_req_valid,
  output wire         inj_req_ready,
  input  wire [2:0]   inj_req_dest,
  input  wire [7:0]   inj_req_tag,
  input  wire [255:0] inj_req_data,
  input  wire         inj_rsp_valid,
  output wire         inj_rsp_ready,
  input  wire [2:0]   inj_rsp_dest,
  input  wire [7:0]   inj_rsp_tag,
  input  wire [255:0] inj_rsp_data,

  output wire         rb_wen,
  output wire [5:0]   rb_waddr,
  output wire [271:0] rb_wdata,
  output wire         rb_ren,
  output wire [5:0]   rb_raddr,
  input  wire [271:0] rb_rdata,

  output wire         ej_req_valid,
  input  wire         ej_req_ready,
  output wire [2:0]   ej_req_src,
  output wire [7:0]   ej_req_tag,
  output wire [255:0] ej_req_data,
  output wire         ej_rsp_valid,
  input  wire         ej_rsp_ready,
  output wire [2:0]   ej_rsp_src,
  output wire [7:0]   ej_rsp_tag,
  output wire [255:0] ej_rsp_data,

  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [2:0]   cfg_stop,
  input  wire [3:0]   cfg_pool,
  input  wire [6:0]   cfg_wdata,
  output wire [15:0]  cfg_rdata,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The flow stitches the chains onto these ports
  input  wire [13:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [13:0]  scan_out
);

  assign scan_out = 14'd0;

  // Slot timing
  wire [2:0] stop;
  wire [2:0] owner_s1;
  wire       own_s1;
  wire       own_s2;
  wire [2:0] next_owner_distance;

  cayenne_slot_counter u_slot_counter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stop_id             (stop_id),
    .stop                (stop),
    .owner_s1            (owner_s1),
    .own_s1              (own_s1),
    .own_s2              (own_s2),
    .next_owner_distance (next_owner_distance)
  );

  // Inject queues
  wire         take_request;
  wire         take_response;
  wire         request_head_valid;
  wire [2:0]   request_head_dest;
  wire [7:0]   request_head_tag;
  wire [255:0] request_head_data;
  wire         request_front_valid;
  wire [2:0]   request_front_dest;
  wire         response_head_valid;
  wire [2:0]   response_head_dest;
  wire [7:0]   response_head_tag;
  wire [255:0] response_head_data;
  wire         response_front_valid;
  wire [2:0]   response_front_dest;

  cayenne_inject_queue #(
    .INJ_DEPTH (INJ_DEPTH)
  ) u_inj_req (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .inj_valid   (inj_req_valid),
    .inj_ready   (inj_req_ready),
    .inj_dest    (inj_req_dest),
    .inj_tag     (inj_req_tag),
    .inj_data    (inj_req_data),
    .take        (take_request),
    .head_valid  (request_head_valid),
    .head_dest   (request_head_dest),
    .head_tag    (request_head_tag),
    .head_data   (request_head_data),
    .front_valid (request_front_valid),
    .front_dest  (request_front_dest)
  );

  cayenne_inject_queue #(
    .INJ_DEPTH (INJ_DEPTH)
  ) u_inj_rsp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .inj_valid   (inj_rsp_valid),
    .inj_ready   (inj_rsp_ready),
    .inj_dest    (inj_rsp_dest),
    .inj_tag     (inj_rsp_tag),
    .inj_data    (inj_rsp_data),
    .take        (take_response),
    .head_valid  (response_head_valid),
    .head_dest   (response_head_dest),
    .head_tag    (response_head_tag),
    .head_data   (response_head_data),
    .front_valid (response_front_valid),
    .front_dest  (response_front_dest)
  );

  // Insert control
  wire [15:0] has_credit;
  wire [15:0] has_two;
  wire        s1_free;
  wire        s1_reserved;
  wire [1:0]  open_next;
  wire [1:0]  reserved_ok_next;
  wire        prefer_next;
  wire        reserve_slot;

  cayenne_insert_ctrl u_insert_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stop_id              (stop),
    .request_head_valid   (request_head_valid),
    .request_head_dest    (request_head_dest),
    .request_front_valid  (request_front_valid),
    .request_front_dest   (request_front_dest),
    .response_head_valid  (response_head_valid),
    .response_head_dest   (response_head_dest),
    .response_front_valid (response_front_valid),
    .response_front_dest  (response_front_dest),
    .has_credit           (has_credit),
    .has_two              (has_two),
    .s1_free              (s1_free),
    .s1_reserved          (s1_reserved),
    .next_owner_distance  (next_owner_distance),
    .own_s2               (own_s2),
    .take_request         (take_request),
    .take_response        (take_response),
    .open_next            (open_next),
    .reserved_ok_next     (reserved_ok_next),
    .prefer_next          (prefer_next),
    .reserve_slot         (reserve_slot)
  );

  // Slot pipe
  wire [15:0]  s1_hdr;
  wire [255:0] s1_data;
  wire         s1_eject;
  wire         consume;
  wire         consume_class;
  wire [3:0]   consume_count;
  wire [7:0]   return_field;

  cayenne_slot_pipe u_slot_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop_id          (stop),
    .ring_in_hdr      (ring_in_hdr),
    .ring_in_data     (ring_in_data),
    .ring_in_crd      (ring_in_crd),
    .ring_out_hdr     (ring_out_hdr),
    .ring_out_data    (ring_out_data),
    .ring_out_crd     (ring_out_crd),
    .s1_hdr           (s1_hdr),
    .s1_data          (s1_data),
    .s1_eject         (s1_eject),
    .s1_free          (s1_free),
    .s1_reserved      (s1_reserved),
    .consume          (consume),
    .consume_class    (consume_class),
    .consume_count    (consume_count),
    .open_next        (open_next),
    .reserved_ok_next (reserved_ok_next),
    .prefer_next      (prefer_next),
    .take_request     (take_request),
    .take_response    (take_response),
    .request_dest     (request_head_dest),
    .request_tag      (request_head_tag),
    .request_data     (request_head_data),
    .response_dest    (response_head_dest),
    .response_tag     (response_head_tag),
    .response_data    (response_head_data),
    .own_s1           (own_s1),
    .own_s2           (own_s2),
    .reserve_slot     (reserve_slot),
    .return_field     (return_field)
  );

  // Configuration
  wire        size_write;
  wire [3:0]  config_pool;
  wire [6:0]  size_value;
  wire [15:0] config_state;

  cayenne_tile_config u_tile_config (
    .clk        (clk),
    .rst_n      (rst_n),
    .stop_id    (stop),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_stop   (cfg_stop),
    .cfg_pool   (cfg_pool),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .size_write (size_write),
    .pool       (config_pool),
    .size_value (size_value),
    .pool_state (config_state)
  );

  // Credit pools
  wire self_return;
  wire self_return_class;

  cayenne_credit_pools u_credit_pools (
    .clk               (clk),
    .rst_n             (rst_n),
    .stop_id           (stop),
    .take_request      (take_request),
    .take_response     (take_response),
    .request_dest      (request_head_dest),
    .response_dest     (response_head_dest),
    .consume           (consume),
    .consume_owner     (owner_s1),
    .consume_class     (consume_class),
    .consume_count     (consume_count),
    .self_return       (self_return),
    .self_return_class (self_return_class),
    .size_write        (size_write),
    .config_pool       (config_pool),
    .size_value        (size_value),
    .config_state      (config_state),
    .has_credit        (has_credit),
    .has_two           (has_two)
  );

  // Return accumulators
  wire       credit;
  wire [3:0] credit_index;

  cayenne_return_acc u_return_acc (
    .clk          (clk),
    .rst_n        (rst_n),
    .credit       (credit),
    .credit_index (credit_index),
    .own_s2       (own_s2),
    .reserve_slot (reserve_slot),
    .return_field (return_field)
  );

  // Eject buffer control
  wire request_room;
  wire response_room;
  wire issue_request;
  wire issue_response;
  wire arrive_request;
  wire arrive_response;

  cayenne_eject_ctrl u_eject_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stop_id           (stop),
    .s1_eject          (s1_eject),
    .s1_hdr            (s1_hdr),
    .s1_data           (s1_data),
    .rb_wen            (rb_wen),
    .rb_waddr          (rb_waddr),
    .rb_wdata          (rb_wdata),
    .rb_ren            (rb_ren),
    .rb_raddr          (rb_raddr),
    .read_data_check   ({rb_rdata[271:268], rb_rdata[264]}),
    .request_room      (request_room),
    .response_room     (response_room),
    .issue_request     (issue_request),
    .issue_response    (issue_response),
    .arrive_request    (arrive_request),
    .arrive_response   (arrive_response),
    .credit            (credit),
    .credit_index      (credit_index),
    .self_return       (self_return),
    .self_return_class (self_return_class)
  );

  // Eject ports, fed straight from the SRAM read data
  cayenne_eject_port u_ej_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (issue_request),
    .room      (request_room),
    .arrive    (arrive_request),
    .read_src  (rb_rdata[267:265]),
    .read_tag  (rb_rdata[263:256]),
    .read_data (rb_rdata[255:0]),
    .ej_valid  (ej_req_valid),
    .ej_ready  (ej_req_ready),
    .ej_src    (ej_req_src),
    .ej_tag    (ej_req_tag),
    .ej_data   (ej_req_data)
  );

  cayenne_eject_port u_ej_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (issue_response),
    .room      (response_room),
    .arrive    (arrive_response),
    .read_src  (rb_rdata[267:265]),
    .read_tag  (rb_rdata[263:256]),
    .read_data (rb_rdata[255:0]),
    .ej_valid  (ej_rsp_valid),
    .ej_ready  (ej_rsp_ready),
    .ej_src    (ej_rsp_src),
    .ej_tag    (ej_rsp_tag),
    .ej_data   (ej_rsp_data)
  );

endmodule
