// Insert control: picks the class that goes into the slot in S1, and keeps the flags behind
// that choice one cycle ahead. For each class, head_ok (the pool has a credit) and rule_ok
// (the flit leaves the ring at or before the owner of the next slot) are worked out twice,
// once for the present head and once for the entry behind it with its pool raised by one
// when it shares the head's pool, and this cycle's insert picks one at the flop input.
// The same flags are also loaded into the per-lane copies in the slot pipe. A head that
// holds a credit and keeps missing slots makes the stop starve and reserve owned slots.
module cayenne_insert_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  stop_id,
  input  wire        request_head_valid,
  input  wire [2:0]  request_head_dest,
  input  wire        request_front_valid,
  input  wire [2:0]  request_front_dest,
  input  wire        response_head_valid,
  input  wire [2:0]  response_head_dest,
  input  wire        response_front_valid,
  input  wire [2:0]  response_front_dest,
  input  wire [15:0] has_credit,
  input  wire [15:0] has_two,
  input  wire        s1_free,
  input  wire        s1_reserved,
  input  wire [2:0]  next_owner_distance,
  input  wire        own_s2,
  output wire        take_request,
  output wire        take_response,
  output wire [1:0]  open_next,
  output wire [1:0]  reserved_ok_next,
  output wire        prefer_next,
  output wire        reserve_slot
);

  // Control copy of the lane flags
  reg [1:0] open;
  reg [1:0] reserved_ok;
  reg       prefer;

  wire [1:0] eligible = s1_reserved ? reserved_ok : open;

  assign take_request = s1_free & eligible[0] & (~eligible[1] | ~prefer);
  assign take_response = s1_free & eligible[1] & (~eligible[0] | prefer);

  wire own_next = next_owner_distance == 3'd0;

  // Flags for both classes
  wire [1:0] take = {take_response, take_request};
  wire [1:0] head_valid = {response_head_valid, request_head_valid};
  wire [5:0] head_dest = {response_head_dest, request_head_dest};
  wire [1:0] front_valid = {response_front_valid, request_front_valid};
  wire [5:0] front_dest = {response_front_dest, request_front_dest};

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : class_flags
      localparam [0:0] CLASS = c;
      wire [2:0] present_dest = head_dest[c*3 +: 3];
      wire [2:0] behind_dest = front_dest[c*3 +: 3];
      wire [3:0] present_pool = {present_dest, CLASS};
      wire [3:0] behind_pool = {behind_dest, CLASS};

      // Credit, for the present head and for the one behind it
      wire present_credit = head_valid[c] & has_credit[present_pool];
      wire shared_pool = behind_dest == present_dest;
      wire behind_credit = front_valid[c] & (shared_pool ? has_two[behind_pool] : has_credit[behind_pool]);

      // Ring distance, a stop's own distance counting as 8
      wire [2:0] present_distance = present_dest - stop_id;
      wire [2:0] behind_distance = behind_dest - stop_id;
      wire present_rule = (present_distance != 3'd0) & (present_distance <= next_owner_distance);
      wire behind_rule = (behind_distance != 3'd0) & (behind_distance <= next_owner_distance);

      wire head_ok = take[c] ? behind_credit : present_credit;
      wire rule_ok = take[c] ? behind_rule : present_rule;

      assign open_next[c] = head_ok;
      assign reserved_ok_next[c] = head_ok & (rule_ok | own_next);
    end
  endgenerate

  assign prefer_next = take_request | (prefer & ~take_response);

  // Kept apart from the lane copies in the slot pipe
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 2'b00;
      reserved_ok <= 2'b00;
      prefer <= 1'b0;
    end else begin
      open <= open_next;
      reserved_ok <= reserved_ok_next;
      prefer <= prefer_next;
    end
  end

  // Starvation timers, counting cycles a head with a credit is not inserted
  reg [4:0] request_wait;
  reg [4:0] response_wait;
  reg       reserve_turn;

  wire request_starving = request_wait[4] & request_wait[3];
  wire response_starving = response_wait[4] & response_wait[3];
  wire starving = request_starving | response_starving;

  always @(posedge clk) begin
    if (!rst_n || take_request) begin
      request_wait <= 5'd0;
    end else if (open[0] && !request_starving) begin
      request_wait <= request_wait + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || take_response) begin
      response_wait <= 5'd0;
    end else if (open[1] && !response_starving) begin
      response_wait <= response_wait + 5'd1;
    end
  end

  // Every second owned slot while starving. The toggle changes only at owned slots: it is set
  // at one where the stop is not starving and flips at one where it is, so the first owned slot
  // at which the stop is starving, after one at which it was not, carries a reservation.
  always @(posedge clk) begin
    if (!rst_n) begin
      reserve_turn <= 1'b1;
    end else if (own_s2) begin
      reserve_turn <= ~starving | ~reserve_turn;
    end
  end

  assign reserve_slot = starving & reserve_turn;

endmodule
