// Simulation model of the ASAP7 fakeregfile_64x64 two-port register file, with its Liberty pin names

module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0]    memory [0:63];
    reg [63:0]    fault_mask;
    reg [8*128:1] instance_path;
    reg [8*128:1] fault_suffix;
    reg           suffix_matches;
    integer       index;

    // +sram_fault=<path suffix> makes bit 5 of word 17 stuck at 1 in the matching instance.
    // Both strings are right-justified, so the suffix is compared from the last character.
    initial begin
        fault_mask = 64'd0;
        fault_suffix = 0;
        $sformat(instance_path, "%m");
        if ($value$plusargs("sram_fault=%s", fault_suffix)) begin
            suffix_matches = (fault_suffix != 0);
            for (index = 0; index < 128; index = index + 1) begin
                if (fault_suffix[8*index+1 +: 8] != 8'd0 && fault_suffix[8*index+1 +: 8] != instance_path[8*index+1 +: 8]) begin
                    suffix_matches = 1'b0;
                end
            end
            if (suffix_matches) begin
                fault_mask = 64'd1 << 5;
            end
        end
    end

    // write, an unknown enable or address spoils every word
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (index = 0; index < 64; index = index + 1) begin
                memory[index] <= {64{1'bx}};
            end
        end
    end

    // read, undefined for the word written on the same edge
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
            if (wen_in !== 1'b0 && (waddr_in === raddr_in || ^waddr_in === 1'bx)) begin
                rdata_out <= {64{1'bx}};
            end else if (raddr_in == 6'd17) begin
                rdata_out <= memory[raddr_in] | fault_mask;
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
