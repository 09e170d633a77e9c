// Return accumulators, one per (source, class), and the choice of the next return field.
// A pipelined tournament keeps the fullest accumulator (lowest index among equals) at most
// four cycles old, and a rotating search keeps the round-robin candidate. Every cycle the
// field for the next owned slot is prepared from the live value of the chosen accumulator,
// and when the owned slot takes it in S2 the count leaves the accumulator.
module cayenne_return_acc (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       credit,
  input  wire [3:0] credit_index,
  input  wire       own_s2,
  input  wire       reserve_slot,
  output wire [7:0] return_field
);

  function [3:0] lowest_index;
    input [15:0] bits;
    integer i;
    begin
      lowest_index = 4'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (bits[i]) begin
          lowest_index = i[3:0];
        end
      end
    end
  endfunction

  // Prepared field
  reg  [3:0] prepared_index;
  reg  [3:0] prepared_count;
  reg        prepared_round_robin;
  wire       take = own_s2 & ~reserve_slot & (prepared_count != 4'd0);

  // Accumulators
  wire [16*7-1:0] value_all;
  wire [15:0]     nonempty;

  genvar a;
  generate
    for (a = 0; a < 16; a = a + 1) begin : accumulator
      reg  [6:0] value;
      wire       grow = credit & (credit_index == a);
      wire       drain = take & (prepared_index == a);
      wire [6:0] drained = drain ? {3'd0, prepared_count} : 7'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          value <= 7'd0;
        end else begin
          value <= value + {6'd0, grow} - drained;
        end
      end

      assign value_all[a*7 +: 7] = value;
      assign nonempty[a] = value != 7'd0;

      always @(posedge clk) begin
        if (rst_n) begin
          assert (drained <= value);
          assert (!grow || value != 7'h7f);
        end
      end
    end
  endgenerate

  // Fullest, first round of the tournament
  reg [8*7-1:0] round1_value;
  reg [7:0]     round1_index;

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : round1
      wire [6:0] left = value_all[(2*w)*7 +: 7];
      wire [6:0] right = value_all[(2*w+1)*7 +: 7];
      wire       pick_right = right > left;

      always @(posedge clk) begin
        if (!rst_n) begin
          round1_value[w*7 +: 7] <= 7'd0;
          round1_index[w] <= 1'b0;
        end else begin
          round1_value[w*7 +: 7] <= pick_right ? right : left;
          round1_index[w] <= pick_right;
        end
      end
    end
  endgenerate

  // Second round
  reg [4*7-1:0] round2_value;
  reg [4*2-1:0] round2_index;

  generate
    for (w = 0; w < 4; w = w + 1) begin : round2
      wire [6:0] left = round1_value[(2*w)*7 +: 7];
      wire [6:0] right = round1_value[(2*w+1)*7 +: 7];
      wire       pick_right = right > left;

      always @(posedge clk) begin
        if (!rst_n) begin
          round2_value[w*7 +: 7] <= 7'd0;
          round2_index[w*2 +: 2] <= 2'd0;
        end else begin
          round2_value[w*7 +: 7] <= pick_right ? right : left;
          round2_index[w*2 +: 2] <= pick_right ? {1'b1, round1_index[2*w+1]} : {1'b0, round1_index[2*w]};
        end
      end
    end
  endgenerate

  // Third round
  reg [2*7-1:0] round3_value;
  reg [2*3-1:0] round3_index;

  generate
    for (w = 0; w < 2; w = w + 1) begin : round3
      wire [6:0] left = round2_value[(2*w)*7 +: 7];
      wire [6:0] right = round2_value[(2*w+1)*7 +: 7];
      wire       pick_right = right > left;

      always @(posedge clk) begin
        if (!rst_n) begin
          round3_value[w*7 +: 7] <= 7'd0;
          round3_index[w*3 +: 3] <= 3'd0;
        end else begin
          round3_value[w*7 +: 7] <= pick_right ? right : left;
          round3_index[w*3 +: 3] <= pick_right ? {1'b1, round2_index[(2*w+1)*2 +: 2]} : {1'b0, round2_index[(2*w)*2 +: 2]};
        end
      end
    end
  endgenerate

  // Final round
  reg  [3:0] fullest_index;
  wire       final_right = round3_value[13:7] > round3_value[6:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      fullest_index <= 4'd0;
    end else begin
      fullest_index <= final_right ? {1'b1, round3_index[5:3]} : {1'b0, round3_index[2:0]};
    end
  end

  // Round-robin candidate, the first non-empty accumulator after the last one served
  reg  [3:0]  round_robin_last;
  reg  [3:0]  round_robin_index;
  reg         round_robin_found;
  wire [15:0] after_last = ~((16'd2 << round_robin_last) - 16'd1);
  wire [15:0] waiting_after = nonempty & after_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      round_robin_index <= 4'd0;
      round_robin_found <= 1'b0;
    end else begin
      round_robin_found <= nonempty != 16'd0;
      if (waiting_after != 16'd0) begin
        round_robin_index <= lowest_index(waiting_after);
      end else begin
        round_robin_index <= lowest_index(nonempty);
      end
    end
  end

  // Every fourth return field goes round-robin, the others to the fullest
  reg  [1:0] return_number;
  wire       round_robin_turn = (return_number == 2'd3) & round_robin_found;
  wire [3:0] chosen = round_robin_turn ? round_robin_index : fullest_index;
  wire [6:0] chosen_value = value_all[chosen*7 +: 7];
  wire [3:0] chosen_count = chosen_value > 7'd15 ? 4'd15 : chosen_value[3:0];

  always @(posedge clk) begin
    prepared_index <= chosen;
    prepared_round_robin <= round_robin_turn;
    if (!rst_n) begin
      prepared_count <= 4'd0;
    end else begin
      prepared_count <= chosen_count;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      return_number <= 2'd0;
      round_robin_last <= 4'd15;
    end else if (take) begin
      return_number <= return_number + 2'd1;
      if (prepared_round_robin) begin
        round_robin_last <= prepared_index;
      end
    end
  end

  // Class, target (the source) and count
  assign return_field = take ? {prepared_index[0], prepared_index[3:1], prepared_count} : 8'd0;

endmodule
