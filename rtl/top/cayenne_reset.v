// Reset synchronizers and the core reset pipeline.
// core_rst_n and apb_rst_n clear their own synchronizers asynchronously and are released
// through them. The core synchronizer output is ANDed with the MBIST hold and then passes
// two flops on every branch, one branch per tile and one for the top, so all eight stops
// leave reset on the same edge. Each MBIST collar takes the output from before the hold
// through one flop of its own, placed beside its SRAM group. In test_mode both
// synchronizers are bypassed.

module cayenne_reset (
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       apb_clk,
    input  wire       apb_rst_n,
    input  wire       test_mode,
    input  wire       mbist_busy,
    output wire       core_base_reset_n,
    output wire [7:0] tile_reset_n,
    output wire [7:0] collar_reset_n,
    output wire       core_reset_n,
    output wire       apb_reset_n
);

    wire core_sync_n;
    wire apb_sync_n;
    wire core_held_n;

    reg top_first;
    reg top_second;

    // synchronizers
    cayenne_sync u_core_sync (
        .clk     (core_clk),
        .clear_n (core_rst_n),
        .d       (1'b1),
        .q       (core_sync_n)
    );

    cayenne_sync u_apb_sync (
        .clk     (apb_clk),
        .clear_n (apb_rst_n),
        .d       (1'b1),
        .q       (apb_sync_n)
    );

    assign core_base_reset_n = test_mode ? core_rst_n : core_sync_n;
    assign apb_reset_n = test_mode ? apb_rst_n : apb_sync_n;

    // Collar branches
    // The synchronizer sits in the west column and the collars up to 500 um away, so each
    // collar gets its own flop and the long wire has a whole cycle with no logic on it.
    genvar collar;
    generate
        for (collar = 0; collar < 8; collar = collar + 1) begin : collar_branch
            reg stage;

            always @(posedge core_clk) begin
                stage <= core_base_reset_n;
            end

            assign collar_reset_n[collar] = stage;
        end
    endgenerate

    // MBIST hold joins here
    assign core_held_n = core_base_reset_n & ~mbist_busy;

    // Equal-depth pipeline. Every branch has its own flops, placed beside the logic it
    // resets, and they must not be merged.
    genvar stop;
    generate
        for (stop = 0; stop < 8; stop = stop + 1) begin : tile_branch
            reg first;
            reg second;

            always @(posedge core_clk) begin
                first <= core_held_n;
                second <= first;
            end

            assign tile_reset_n[stop] = second;
        end
    endgenerate

    always @(posedge core_clk) begin
        top_first <= core_held_n;
        top_second <= top_first;
    end

    assign core_reset_n = top_second;

endmodule
