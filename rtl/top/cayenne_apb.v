// APB side of the register crossing.
// The address is decoded and a size write range-checked here, so a refused access never
// crosses. An accepted access is held in flops and announced by a level request; the core
// side answers with a level acknowledge. A synchronized copy of the core reset (taken after
// the MBIST hold) ends an access with an error while the core is in reset.

module cayenne_apb (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        core_reset_n,

    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    // the register map ignores address bits 1:0 and write data bits 31:7
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    output reg         request,
    output reg         request_write,
    output reg  [1:0]  request_register,
    output reg  [2:0]  request_stop,
    output reg  [3:0]  request_pool,
    output reg  [6:0]  request_data,
    input  wire        ack,
    input  wire [31:0] answer_data,
    input  wire        answer_error
);

    localparam [1:0] REGISTER_ID = 2'd0;
    localparam [1:0] REGISTER_STATUS = 2'd1;
    localparam [1:0] REGISTER_SIZE = 2'd2;
    localparam [1:0] REGISTER_OUTSTANDING = 2'd3;

    wire       core_up;
    wire       ack_sync;
    wire       access;
    wire       address_id;
    wire       address_status;
    wire       address_size;
    wire       address_outstanding;
    wire       size_too_large;
    wire       refused;
    reg  [1:0] register_select;

    cayenne_sync u_core_reset_sync (
        .clk     (clk),
        .clear_n (1'b1),
        .d       (core_reset_n),
        .q       (core_up)
    );

    cayenne_sync u_ack_sync (
        .clk     (clk),
        .clear_n (1'b1),
        .d       (ack),
        .q       (ack_sync)
    );

    // address decode
    assign address_id = (paddr[11:2] == 10'h000);
    assign address_status = (paddr[11:2] == 10'h001);
    assign address_size = (paddr[11:9] == 3'b010);
    assign address_outstanding = (paddr[11:9] == 3'b100);
    assign size_too_large = pwrite & address_size & (pwdata > 32'd64);
    assign refused = ~(address_id | address_status | address_size | address_outstanding) | size_too_large;

    always @(*) begin
        if (address_size) begin
            register_select = REGISTER_SIZE;
        end else if (address_outstanding) begin
            register_select = REGISTER_OUTSTANDING;
        end else if (address_status) begin
            register_select = REGISTER_STATUS;
        end else begin
            register_select = REGISTER_ID;
        end
    end

    // an access phase not yet answered
    assign access = psel & penable & ~pready & ~request;

    // transfer
    always @(posedge clk) begin
        if (!reset_n) begin
            request <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else if (request) begin
            if (!core_up) begin
                request <= 1'b0;
                pready <= 1'b1;
                pslverr <= 1'b1;
                prdata <= 32'd0;
            end else if (ack_sync) begin
                request <= 1'b0;
                pready <= 1'b1;
                pslverr <= answer_error;
                prdata <= answer_data;
            end
        end else if (access && (refused || !core_up)) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
        end else if (access && !ack_sync) begin
            request <= 1'b1;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end
    end

    // held for the core side while the request is up
    always @(posedge clk) begin
        if (access && !ack_sync) begin
            request_write <= pwrite;
            request_register <= register_select;
            request_stop <= paddr[8:6];
            request_pool <= paddr[5:2];
            request_data <= pwdata[6:0];
        end
    end

endmodule
