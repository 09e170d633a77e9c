// MBIST collar of one stop's receive buffer.
// While the controller is busy the five SRAMs take their inputs from the collar's own
// registers instead of the tile, and every read is compared with the expected background.
// The compare is split over two edges (16-bit partial mismatches, then the sticky fail bit)
// because the SRAM clock-to-output leaves too little of the cycle for a 64-bit reduction.

module cayenne_collar (
    input  wire         clk,
    input  wire         reset_n,

    input  wire         mbist_busy,
    input  wire         mbist_read,
    input  wire         mbist_write,
    input  wire [5:0]   mbist_address,
    input  wire         mbist_pattern,
    input  wire         mbist_clear,

    input  wire         tile_write_enable,
    input  wire [5:0]   tile_write_address,
    input  wire [271:0] tile_write_data,
    input  wire         tile_read_enable,
    input  wire [5:0]   tile_read_address,

    output wire         sram_write_enable,
    output wire [5:0]   sram_write_address,
    output wire [319:0] sram_write_data,
    output wire         sram_read_enable,
    output wire [5:0]   sram_read_address,
    input  wire [319:0] sram_read_data,

    output reg  [4:0]   fail
);

    reg [4:0]  select_stage;
    reg        read_stage;
    reg        write_stage;
    reg [5:0]  address_stage;
    reg [4:0]  pattern_stage;
    reg        clear_stage;
    reg        check_stage;
    reg [4:0]  expect_stage;
    reg [19:0] mismatch;

    integer index;

    // Controller inputs. select, pattern and expect are kept once per SRAM, so each copy
    // drives only its own macro's 64 data bits.
    always @(posedge clk) begin
        if (!reset_n) begin
            select_stage <= 5'd0;
            read_stage <= 1'b0;
            write_stage <= 1'b0;
            clear_stage <= 1'b0;
        end else begin
            select_stage <= {5{mbist_busy}};
            read_stage <= mbist_read;
            write_stage <= mbist_write;
            clear_stage <= mbist_clear;
        end
    end

    always @(posedge clk) begin
        address_stage <= mbist_address;
        pattern_stage <= {5{mbist_pattern}};
    end

    // SRAM input muxes
    assign sram_write_enable = select_stage[0] ? write_stage : tile_write_enable;
    assign sram_write_address = select_stage[0] ? address_stage : tile_write_address;
    assign sram_read_enable = select_stage[0] ? read_stage : tile_read_enable;
    assign sram_read_address = select_stage[0] ? address_stage : tile_read_address;
    assign sram_write_data[63:0] = select_stage[0] ? {64{pattern_stage[0]}} : tile_write_data[63:0];
    assign sram_write_data[127:64] = select_stage[1] ? {64{pattern_stage[1]}} : tile_write_data[127:64];
    assign sram_write_data[191:128] = select_stage[2] ? {64{pattern_stage[2]}} : tile_write_data[191:128];
    assign sram_write_data[255:192] = select_stage[3] ? {64{pattern_stage[3]}} : tile_write_data[255:192];
    assign sram_write_data[319:256] = select_stage[4] ? {64{pattern_stage[4]}} : {48'd0, tile_write_data[271:256]};

    // read data is valid in the cycle after the read edge
    always @(posedge clk) begin
        if (!reset_n) begin
            check_stage <= 1'b0;
        end else begin
            check_stage <= read_stage;
        end
    end

    always @(posedge clk) begin
        expect_stage <= pattern_stage;
    end

    // partial compare
    always @(posedge clk) begin
        for (index = 0; index < 20; index = index + 1) begin
            mismatch[index] <= check_stage & (|(sram_read_data[16*index +: 16] ^ {16{expect_stage[index/4]}}));
        end
    end

    // sticky fail bits
    always @(posedge clk) begin
        for (index = 0; index < 5; index = index + 1) begin
            if (!reset_n || clear_stage) begin
                fail[index] <= 1'b0;
            end else begin
                fail[index] <= fail[index] | (|mismatch[4*index +: 4]);
            end
        end
    end

    // the SRAM output is undefined for a read of the address written on the same edge
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(sram_write_enable && sram_read_enable && sram_write_address == sram_read_address));
        end
    end

endmodule
