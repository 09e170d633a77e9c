// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST instructions.
// tap_trst_n resets the controller and releases it without a synchronizer, so the first TCK
// edge after release already follows TMS. TDO is launched on the falling edge. MBIST done and
// busy are synchronized into TCK, and the fail bits are captured only while the synchronized
// done is 1. They are stable then: a core reset leaves them as they are, and only a run start
// clears them, while a capture of MBIST_STATUS can follow the write of MBIST_RUN that starts a
// run only after a new instruction is loaded, when the synchronized done has fallen.

module cayenne_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output reg         run_request,
    input  wire        mbist_done,
    input  wire        mbist_busy,
    input  wire [39:0] mbist_fail
);

    localparam [3:0] STATE_EXIT2_DR = 4'h0;
    localparam [3:0] STATE_EXIT1_DR = 4'h1;
    localparam [3:0] STATE_SHIFT_DR = 4'h2;
    localparam [3:0] STATE_PAUSE_DR = 4'h3;
    localparam [3:0] STATE_SELECT_IR = 4'h4;
    localparam [3:0] STATE_UPDATE_DR = 4'h5;
    localparam [3:0] STATE_CAPTURE_DR = 4'h6;
    localparam [3:0] STATE_SELECT_DR = 4'h7;
    localparam [3:0] STATE_EXIT2_IR = 4'h8;
    localparam [3:0] STATE_EXIT1_IR = 4'h9;
    localparam [3:0] STATE_SHIFT_IR = 4'hA;
    localparam [3:0] STATE_PAUSE_IR = 4'hB;
    localparam [3:0] STATE_IDLE = 4'hC;
    localparam [3:0] STATE_UPDATE_IR = 4'hD;
    localparam [3:0] STATE_CAPTURE_IR = 4'hE;
    localparam [3:0] STATE_RESET = 4'hF;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_MBIST_RUN = 4'b1000;
    localparam [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam [3:0] IR_CAPTURE = 4'b0101;
    localparam [31:0] IDCODE = 32'h1CA75001;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  ir_shift;
    reg  [41:0] dr_shift;
    wire        done_sync;
    wire        busy_sync;

    cayenne_sync #(
        .WIDTH (2)
    ) u_status_sync (
        .clk     (tck),
        .clear_n (1'b1),
        .d       ({mbist_busy, mbist_done}),
        .q       ({busy_sync, done_sync})
    );

    // controller
    always @(*) begin
        case (state)
            STATE_RESET: next_state = tms ? STATE_RESET : STATE_IDLE;
            STATE_IDLE: next_state = tms ? STATE_SELECT_DR : STATE_IDLE;
            STATE_SELECT_DR: next_state = tms ? STATE_SELECT_IR : STATE_CAPTURE_DR;
            STATE_CAPTURE_DR: next_state = tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
            STATE_SHIFT_DR: next_state = tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
            STATE_EXIT1_DR: next_state = tms ? STATE_UPDATE_DR : STATE_PAUSE_DR;
            STATE_PAUSE_DR: next_state = tms ? STATE_EXIT2_DR : STATE_PAUSE_DR;
            STATE_EXIT2_DR: next_state = tms ? STATE_UPDATE_DR : STATE_SHIFT_DR;
            STATE_UPDATE_DR: next_state = tms ? STATE_SELECT_DR : STATE_IDLE;
            STATE_SELECT_IR: next_state = tms ? STATE_RESET : STATE_CAPTURE_IR;
            STATE_CAPTURE_IR: next_state = tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
            STATE_SHIFT_IR: next_state = tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
            STATE_EXIT1_IR: next_state = tms ? STATE_UPDATE_IR : STATE_PAUSE_IR;
            STATE_PAUSE_IR: next_state = tms ? STATE_EXIT2_IR : STATE_PAUSE_IR;
            STATE_EXIT2_IR: next_state = tms ? STATE_UPDATE_IR : STATE_SHIFT_IR;
            STATE_UPDATE_IR: next_state = tms ? STATE_SELECT_DR : STATE_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= STATE_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    always @(posedge tck) begin
        if (state == STATE_CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == STATE_SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Update-IR and Update-DR act on the falling edge, as IEEE 1149.1 requires
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IR_IDCODE;
        end else if (state == STATE_RESET) begin
            instruction <= IR_IDCODE;
        end else if (state == STATE_UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // data registers share one shift path, entered at the selected register's length
    always @(posedge tck) begin
        if (state == STATE_CAPTURE_DR) begin
            case (instruction)
                IR_IDCODE: dr_shift <= {10'd0, IDCODE};
                IR_MBIST_RUN: dr_shift <= {41'd0, run_request};
                IR_MBIST_STATUS: dr_shift <= {mbist_fail & {40{done_sync}}, busy_sync, done_sync};
                default: dr_shift <= 42'd0;
            endcase
        end else if (state == STATE_SHIFT_DR) begin
            case (instruction)
                IR_IDCODE: dr_shift <= {10'd0, tdi, dr_shift[31:1]};
                IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[41:1]};
                default: dr_shift <= {41'd0, tdi};
            endcase
        end
    end

    // MBIST run request, a level
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            run_request <= 1'b0;
        end else if (state == STATE_RESET) begin
            run_request <= 1'b0;
        end else if (state == STATE_UPDATE_DR && instruction == IR_MBIST_RUN) begin
            run_request <= dr_shift[0];
        end
    end

    // TDO on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == STATE_SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == STATE_SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
