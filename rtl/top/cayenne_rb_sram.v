// Receive buffer of one stop, five 64x64 register files

module cayenne_rb_sram (
    input  wire         clk,
    input  wire         write_enable,
    input  wire [5:0]   write_address,
    input  wire [319:0] write_data,
    input  wire         read_enable,
    input  wire [5:0]   read_address,
    output wire [319:0] read_data
);

    // payload bits 63:0
    fakeregfile_64x64 u_ram0 (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data[63:0]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data[63:0])
    );

    // payload bits 127:64
    fakeregfile_64x64 u_ram1 (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data[127:64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data[127:64])
    );

    // payload bits 191:128
    fakeregfile_64x64 u_ram2 (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data[191:128]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data[191:128])
    );

    // payload bits 255:192
    fakeregfile_64x64 u_ram3 (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data[255:192]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data[255:192])
    );

    // header in bits 15:0, the rest written as zero by the collar
    fakeregfile_64x64 u_ram4 (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data[319:256]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data[319:256])
    );

endmodule
