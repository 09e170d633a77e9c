// March C- controller for all 40 receive-buffer SRAMs, which are tested in parallel.
// A run starts on a rise of the TAP request, clears done and the collars' fail bits, and
// steps through w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0. Each element that reads
// and writes spends two cycles per address, reading first, so no edge reads and writes one
// word. busy holds the tiles in reset, and done stays set until the next run or a core reset.
// A core reset leaves the collars' fail bits as they are; only the next run's start clears them.

module cayenne_mbist (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       run_request,
    output reg        busy,
    output reg        done,
    output reg        sram_read,
    output reg        sram_write,
    output reg  [5:0] sram_address,
    output reg        sram_pattern,
    output reg        fail_clear
);

    localparam [2:0] ELEMENT_W0 = 3'd0;
    localparam [2:0] ELEMENT_UP_R1W0 = 3'd2;
    localparam [2:0] ELEMENT_DOWN_R0W1 = 3'd3;
    localparam [2:0] ELEMENT_DOWN_R1W0 = 3'd4;
    localparam [2:0] ELEMENT_R0 = 3'd5;
    localparam [2:0] ELEMENT_DRAIN = 3'd6;

    wire run_sync;
    reg  run_previous;
    wire start;

    reg [2:0] element;
    reg [5:0] address;
    reg       write_phase;
    reg [2:0] drain_count;

    wire       going_down;
    wire [5:0] last_address;
    wire [5:0] next_address;
    wire [5:0] first_of_next;
    wire       element_end;

    cayenne_sync u_run_sync (
        .clk     (clk),
        .clear_n (1'b1),
        .d       (run_request),
        .q       (run_sync)
    );

    // A request that rises while the core is in reset is not taken, because the previous
    // value keeps following the request through reset.
    always @(posedge clk) begin
        run_previous <= run_sync;
    end

    assign start = run_sync & ~run_previous & ~busy;

    // address order of the element
    assign going_down = (element == ELEMENT_DOWN_R0W1) | (element == ELEMENT_DOWN_R1W0);
    assign last_address = going_down ? 6'd0 : 6'd63;
    assign next_address = going_down ? address - 6'd1 : address + 6'd1;
    assign first_of_next = (element == ELEMENT_UP_R1W0 || element == ELEMENT_DOWN_R0W1) ? 6'd63 : 6'd0;
    assign element_end = (address == last_address);

    // sequencer
    always @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            element <= ELEMENT_W0;
            write_phase <= 1'b0;
            drain_count <= 3'd0;
        end else if (busy) begin
            if (element == ELEMENT_DRAIN) begin
                drain_count <= drain_count + 3'd1;
                if (drain_count == 3'd5) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end else if (element == ELEMENT_W0 || element == ELEMENT_R0 || write_phase) begin
                write_phase <= 1'b0;
                if (element_end) begin
                    element <= element + 3'd1;
                end
            end else begin
                write_phase <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            address <= 6'd0;
        end else if (busy && (element == ELEMENT_W0 || element == ELEMENT_R0 || write_phase)) begin
            address <= element_end ? first_of_next : next_address;
        end
    end

    // operation issued to the collars
    always @(posedge clk) begin
        if (!reset_n) begin
            sram_read <= 1'b0;
            sram_write <= 1'b0;
            fail_clear <= 1'b0;
        end else begin
            sram_read <= busy & (element != ELEMENT_DRAIN) & (element != ELEMENT_W0) & ~write_phase;
            sram_write <= busy & ((element == ELEMENT_W0) | write_phase);
            fail_clear <= start;
        end
    end

    // reads expect 1 in elements 2 and 4, writes store 1 in elements 1 and 3
    always @(posedge clk) begin
        sram_address <= address;
        sram_pattern <= element[0] ^ ~((element == ELEMENT_W0) | write_phase);
    end

endmodule
