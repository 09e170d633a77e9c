// The register crossing with the cfg_pool flops of the original and of mutant 94 side by side
module cfg_pool_crossing #(
  parameter int CORE_EDGES = 3
) (
  (* gclk *) input wire global_clock,
  input  wire        apb_clk,
  input  wire        core_reset_n,
  input  wire        apb_reset_n,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  input  wire [15:0] cfg_rdata
);

  // Clocks
  // core_clk toggles on every step of the global clock. apb_clk is free, except that it rises
  // only after CORE_EDGES rising edges of core_clk since its last rise (11 at the specified
  // periods of 888.888 ps and 10 ns).
  reg core_clk = 1'b0;
  reg apb_clk_before = 1'b0;
  reg [3:0] core_edges = 4'd0;
  reg [3:0] steps = 4'd0;

  always @(posedge global_clock) begin
    core_clk <= !core_clk;
    apb_clk_before <= apb_clk;
    if (apb_clk && !apb_clk_before) begin
      core_edges <= 4'd0;
    end else if (!core_clk && core_edges != 4'hf) begin
      core_edges <= core_edges + 4'd1;
    end
    if (steps != 4'hf) steps <= steps + 4'd1;
  end

  wire apb_rise = apb_clk && !apb_clk_before;
  wire starting = steps < 4'd8;

  always @(*) begin
    if (apb_rise) assume (core_edges >= CORE_EDGES);
    if (starting) assume (!core_reset_n && !apb_reset_n);
  end

  // Design
  wire        request;
  wire        request_write;
  wire [1:0]  request_register;
  wire [2:0]  request_stop;
  wire [3:0]  request_pool;
  wire [6:0]  request_data;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  wire        ack;
  wire [31:0] answer_data;
  wire        answer_error;
  wire        cfg_valid;
  wire        cfg_write;
  wire [2:0]  cfg_stop;
  wire [3:0]  cfg_pool;
  wire [3:0]  cfg_pool_mutant;
  wire [6:0]  cfg_wdata;

  cayenne_apb u_apb (
    .clk              (apb_clk),
    .reset_n          (apb_reset_n),
    .core_reset_n     (core_reset_n),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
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

  cayenne_cfg_pair u_cfg (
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
    .cfg_pool_mutant  (cfg_pool_mutant),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata)
  );

  // Both flops start alike, and the mutant's may differ only while cfg_valid is low
  always @(*) begin
    if (steps == 4'd0) assume (cfg_pool_mutant == cfg_pool);
    if (!starting) assert (!cfg_valid || cfg_pool_mutant == cfg_pool);
  end

  // Not vacuous: a write to a pool reaches the tiles after an APB edge has moved request_pool
  reg [3:0] first_pool = 4'd0;
  reg       pool_moved = 1'b0;

  always @(posedge global_clock) begin
    if (starting) first_pool <= request_pool;
    else if (request_pool != first_pool) pool_moved <= 1'b1;
  end

  always @(*) begin
    if (!starting) cover (cfg_valid && cfg_write && pool_moved && cfg_pool != first_pool);
  end

endmodule
