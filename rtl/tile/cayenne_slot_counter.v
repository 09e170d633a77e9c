// Cycle count and the owners of the slots in S1 and S2
module cayenne_slot_counter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [2:0] stop_id,
  output reg  [2:0] owner_s1,
  output reg        own_s1,
  output reg        own_s2,
  output reg  [2:0] next_owner_distance
);

  reg  [2:0] cycle;
  wire [2:0] cycle_next = rst_n ? cycle + 3'd1 : 3'd0;

  // 5 * stop_id mod 8, the same as -3 * stop_id mod 8
  wire [2:0] owner_offset = {stop_id[2] ^ stop_id[0], stop_id[1], stop_id[0]};
  wire [2:0] owner_next = cycle_next + owner_offset;

  // Distance from this stop to the owner of the slot that reaches S1 next cycle
  wire [2:0] distance_next = owner_next + 3'd1 - stop_id;

  always @(posedge clk) begin
    cycle <= cycle_next;
    owner_s1 <= owner_next;
    own_s1 <= owner_next == stop_id;
    own_s2 <= rst_n & own_s1;
    next_owner_distance <= distance_next;
  end

endmodule
