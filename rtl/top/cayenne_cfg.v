// Core side of the register crossing, and master of the cfg bus to the eight tiles.
// An access is performed once, on the rise of the synchronized request, and its answer is
// held in flops while ack is up. After its own reset the core side waits to see the request
// low before it takes one, so a request held over a core reset is never performed. It also
// keeps STATUS.SIZES_RESET, which every core reset sets and which blocks size writes.

module cayenne_cfg (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        request,
    input  wire        request_write,
    input  wire [1:0]  request_register,
    input  wire [2:0]  request_stop,
    input  wire [3:0]  request_pool,
    input  wire [6:0]  request_data,
    output reg         ack,
    output reg  [31:0] answer_data,
    output reg         answer_error,

    output reg         cfg_valid,
    output reg         cfg_write,
    output reg  [2:0]  cfg_stop,
    output reg  [3:0]  cfg_pool,
    output reg  [6:0]  cfg_wdata,
    // bits 15 and 7 of the readback are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] cfg_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam [1:0] REGISTER_STATUS = 2'd1;
    localparam [1:0] REGISTER_SIZE = 2'd2;
    localparam [1:0] REGISTER_OUTSTANDING = 2'd3;

    localparam [2:0] STATE_WAIT_LOW = 3'd0;
    localparam [2:0] STATE_IDLE = 3'd1;
    localparam [2:0] STATE_READ_STROBE = 3'd2;
    localparam [2:0] STATE_READ_WAIT = 3'd3;
    localparam [2:0] STATE_READ_TAKE = 3'd4;

    localparam [31:0] BLOCK_ID = 32'h43520001;

    wire      request_sync;
    wire      pool_access;
    reg [2:0] state;
    reg       sizes_reset;
    reg       read_outstanding;

    cayenne_sync u_request_sync (
        .clk     (clk),
        .clear_n (1'b1),
        .d       (request),
        .q       (request_sync)
    );

    assign pool_access = (request_register == REGISTER_SIZE) | (request_register == REGISTER_OUTSTANDING);

    // handshake and access
    always @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_WAIT_LOW;
            ack <= 1'b0;
            cfg_valid <= 1'b0;
            sizes_reset <= 1'b1;
        end else begin
            cfg_valid <= 1'b0;
            case (state)
                STATE_WAIT_LOW: begin
                    if (!request_sync) begin
                        state <= STATE_IDLE;
                        ack <= 1'b0;
                    end
                end
                STATE_IDLE: begin
                    if (request_sync && pool_access && !request_write) begin
                        state <= STATE_READ_STROBE;
                        cfg_valid <= 1'b1;
                    end else if (request_sync) begin
                        state <= STATE_WAIT_LOW;
                        ack <= 1'b1;
                        if (request_write && request_register == REGISTER_SIZE && !sizes_reset) begin
                            cfg_valid <= 1'b1;
                        end
                        if (request_write && request_register == REGISTER_STATUS && request_data[0]) begin
                            sizes_reset <= 1'b0;
                        end
                    end
                end
                STATE_READ_STROBE: begin
                    state <= STATE_READ_WAIT;
                end
                STATE_READ_WAIT: begin
                    state <= STATE_READ_TAKE;
                end
                default: begin
                    state <= STATE_WAIT_LOW;
                    ack <= 1'b1;
                end
            endcase
        end
    end

    // bus fields, qualified by cfg_valid, and the readback field
    always @(posedge clk) begin
        if (state == STATE_IDLE && request_sync) begin
            cfg_write <= request_write;
            cfg_stop <= request_stop;
            cfg_pool <= request_pool;
            cfg_wdata <= request_data;
            read_outstanding <= (request_register == REGISTER_OUTSTANDING);
        end
    end

    // answer, held while ack is up
    always @(posedge clk) begin
        if (state == STATE_READ_TAKE) begin
            answer_data <= {25'd0, read_outstanding ? cfg_rdata[14:8] : cfg_rdata[6:0]};
        end else if (state == STATE_IDLE && request_sync) begin
            answer_error <= request_write && request_register == REGISTER_SIZE && sizes_reset;
            if (request_write) begin
                answer_data <= 32'd0;
            end else if (request_register == REGISTER_STATUS) begin
                answer_data <= {31'd0, sizes_reset};
            end else begin
                answer_data <= BLOCK_ID;
            end
        end
    end

endmodule
