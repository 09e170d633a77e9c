// Stop number, cycle count and the owners of the slots in S1 and S2
module cayenne_slot_counter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [2:0] stop_id,
  output reg  [2:0] stop,
  output reg  [2:0] owner_s1,
  output reg        own_s1,
  output reg        own_s2,
  output reg  [2:0] next_owner_distance
);

  // stop_id is tied at the top but reaches the tile with the channel budget, so we take
  // it into a flop and the eject match and ownership logic start from there.
  always @(posedge clk) begin
    stop <= stop_id;
  end

  // 5 * stop mod 8, the same as -3 * stop mod 8
  wire [2:0] owner_offset = {stop[2] ^ stop[0], stop[1], stop[0]};

  reg  [2:0] cycle;
  wire [2:0] cycle_next = cycle + 3'd1;
  wire [2:0] owner_next = cycle_next + owner_offset;

  // Distance from this stop to the owner of the slot that reaches S1 next cycle
  wire [2:0] distance_next = owner_next + 3'd1 - stop;
  wire [2:0] distance_first = owner_offset + 3'd1 - stop;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 3'd0;
      owner_s1 <= owner_offset;
      own_s1 <= owner_offset == stop;
      own_s2 <= 1'b0;
      next_owner_distance <= distance_first;
    end else begin
      cycle <= cycle_next;
      owner_s1 <= owner_next;
      own_s1 <= owner_next == stop;
      own_s2 <= own_s1;
      next_owner_distance <= distance_next;
    end
  end

endmodule
