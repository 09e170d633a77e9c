// The tile's configuration and credit pools as the tile joins them, with a second pool input
module pool_path (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  stop_id,
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [2:0]  cfg_stop,
  input  wire [3:0]  cfg_pool,
  input  wire [3:0]  other_pool,
  input  wire [6:0]  cfg_wdata,
  output wire [15:0] cfg_rdata,
  input  wire        take_request,
  input  wire        take_response,
  input  wire [2:0]  request_dest,
  input  wire [2:0]  response_dest,
  input  wire        consume,
  input  wire [2:0]  consume_owner,
  input  wire        consume_class,
  input  wire [3:0]  consume_count,
  input  wire        self_return,
  input  wire        self_return_class,
  output wire [15:0] has_credit,
  output wire [15:0] has_two
);

`ifdef POOL_REPLACED
  wire [3:0] pool_seen = cfg_valid ? cfg_pool : other_pool;
`elsif POOL_OTHER
  wire [3:0] pool_seen = other_pool;
`else
  wire [3:0] pool_seen = cfg_pool;
`endif

  wire        size_write;
  wire [3:0]  config_pool;
  wire [6:0]  size_value;
  wire [15:0] config_state;

  cayenne_tile_config u_tile_config (
    .clk        (clk),
    .rst_n      (rst_n),
    .stop_id    (stop_id),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_stop   (cfg_stop),
    .cfg_pool   (pool_seen),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .size_write (size_write),
    .pool       (config_pool),
    .size_value (size_value),
    .pool_state (config_state)
  );

  cayenne_credit_pools u_credit_pools (
    .clk               (clk),
    .rst_n             (rst_n),
    .stop_id           (stop_id),
    .take_request      (take_request),
    .take_response     (take_response),
    .request_dest      (request_dest),
    .response_dest     (response_dest),
    .consume           (consume),
    .consume_owner     (consume_owner),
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

endmodule
