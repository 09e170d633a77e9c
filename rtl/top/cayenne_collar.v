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

    output wire [4:0]   fail
);

    reg        control_select;
    reg        read_stage;
    reg        write_stage;
    reg [5:0]  address_stage;
    reg        clear_stage;
    reg        check_stage;
    wire [319:0] functional_data;

    // controller inputs
    always @(posedge clk) begin
        if (!reset_n) begin
            control_select <= 1'b0;
            read_stage <= 1'b0;
            write_stage <= 1'b0;
            clear_stage <= 1'b0;
            check_stage <= 1'b0;
        end else begin
            control_select <= mbist_busy;
            read_stage <= mbist_read;
            write_stage <= mbist_write;
            clear_stage <= mbist_clear;
            check_stage <= read_stage;
        end
    end

    always @(posedge clk) begin
        address_stage <= mbist_address;
    end

    // enable and address muxes, shared by the five SRAMs
    assign sram_write_enable = control_select ? write_stage : tile_write_enable;
    assign sram_write_address = control_select ? address_stage : tile_write_address;
    assign sram_read_enable = control_select ? read_stage : tile_read_enable;
    assign sram_read_address = control_select ? address_stage : tile_read_address;

    assign functional_data = {48'd0, tile_write_data};

    // One lane per SRAM, with its own copies of select, pattern and expect so that each
    // drives only that macro's 64 data muxes or comparators.
    genvar sram;
    generate
        for (sram = 0; sram < 5; sram = sram + 1) begin : lane
            reg       select_stage;
            reg       pattern_stage;
            reg       expect_stage;
            reg [3:0] mismatch;
            reg       fail_bit;
            integer   quarter;

            always @(posedge clk) begin
                if (!reset_n) begin
                    select_stage <= 1'b0;
                end else begin
                    select_stage <= mbist_busy;
                end
            end

            always @(posedge clk) begin
                pattern_stage <= mbist_pattern;
                expect_stage <= pattern_stage;
            end

            assign sram_write_data[64*sram +: 64] = select_stage ? {64{pattern_stage}} : functional_data[64*sram +: 64];

            // read data is valid in the cycle after the read edge
            always @(posedge clk) begin
                for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                    mismatch[quarter] <= check_stage & (|(sram_read_data[64*sram+16*quarter +: 16] ^ {16{expect_stage}}));
                end
            end

            // Cleared only when a run starts: a core reset leaves the bit as the last run left it,
            // since the TAP's synchronized done can still read 1 for two TCK edges after the reset.
            always @(posedge clk) begin
                if (clear_stage) begin
                    fail_bit <= 1'b0;
                end else begin
                    fail_bit <= fail_bit | (|mismatch);
                end
            end

            assign fail[sram] = fail_bit;
        end
    endgenerate

endmodule
