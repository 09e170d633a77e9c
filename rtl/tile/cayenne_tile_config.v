// Configuration bus edge registers and pool readback
module cayenne_tile_config (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  stop_id,
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [2:0]  cfg_stop,
  input  wire [3:0]  cfg_pool,
  input  wire [6:0]  cfg_wdata,
  output reg  [15:0] cfg_rdata,
  output wire        size_write,
  output reg  [3:0]  pool,
  output reg  [6:0]  size_value,
  input  wire [15:0] pool_state
);

  reg       strobe;
  reg       write;
  reg [2:0] stop;

  // Edge registers
  always @(posedge clk) begin
    strobe <= rst_n & cfg_valid;
    write <= cfg_write;
    stop <= cfg_stop;
    pool <= cfg_pool;
    size_value <= cfg_wdata;
  end

  wire selected = rst_n & strobe & (stop == stop_id);
  wire read = selected & ~write;

  assign size_write = selected & write;

  // Readback, zero when not addressed so the top can OR the tiles
  always @(posedge clk) begin
    if (read) begin
      cfg_rdata <= pool_state;
    end else begin
      cfg_rdata <= 16'd0;
    end
  end

endmodule
