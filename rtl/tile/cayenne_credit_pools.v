// Credit pools, one size and outstanding count per (destination, class).
// An insert raises the outstanding count of its pool in the cycle it happens. Returns
// taken from the ring are registered here first and subtracted a cycle later, and self
// returns arrive registered from the eject control, so the subtraction starts from flops
// and only the late insert bit meets the adder output. The insert control reads the
// per-pool compare results (one credit left, two credits left) to build its flags.
module cayenne_credit_pools (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  stop_id,
  input  wire        take_request,
  input  wire        take_response,
  input  wire [2:0]  request_dest,
  input  wire [2:0]  response_dest,
  input  wire        consume,
  input  wire [2:0]  consume_owner,
  input  wire        consume_class,
  input  wire [3:0]  consume_count,
  input  wire        self_return,
  input  wire        self_return_class,
  input  wire        size_write,
  input  wire [3:0]  config_pool,
  input  wire [6:0]  size_value,
  output wire [15:0] config_state,
  output wire [15:0] has_credit,
  output wire [15:0] has_two
);

  // Ring returns, registered
  reg       returned;
  reg [3:0] returned_pool;
  reg [3:0] returned_count;

  always @(posedge clk) begin
    returned <= rst_n & consume;
    returned_pool <= {consume_owner, consume_class};
    returned_count <= consume_count;
  end

  wire [3:0] self_pool = {stop_id, self_return_class};

  wire [16*7-1:0] size_all;
  wire [16*7-1:0] outstanding_all;

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : pool
      reg [6:0] size;
      reg [6:0] outstanding;

      // Insert into this pool
      localparam [3:0] POOL = p;
      wire insert;
      if (p % 2 == 0) begin : request_pool
        assign insert = take_request & (request_dest == POOL[3:1]);
      end else begin : response_pool
        assign insert = take_response & (response_dest == POOL[3:1]);
      end

      // Return into this pool (a ring return never targets the own pool)
      wire ring_hit = returned & (returned_pool == p);
      wire self_hit = self_return & (self_pool == p);
      wire [3:0] decrement = ring_hit ? returned_count : {3'd0, self_hit};

      // Both sums start from flops, and the late insert picks one
      wire [6:0] lowered = outstanding - {3'd0, decrement};
      wire [6:0] raised = outstanding + 7'd1 - {3'd0, decrement};

      always @(posedge clk) begin
        if (!rst_n) begin
          size <= 7'd4;
          outstanding <= 7'd0;
        end else begin
          if (size_write && config_pool == p) begin
            size <= size_value;
          end
          if (insert) begin
            outstanding <= raised;
          end else begin
            outstanding <= lowered;
          end
        end
      end

      assign has_credit[p] = outstanding < size;
      assign has_two[p] = {1'b0, outstanding} + 8'd1 < {1'b0, size};
      assign size_all[p*7 +: 7] = size;
      assign outstanding_all[p*7 +: 7] = outstanding;

      // Invariants. A size lowered last cycle can still see one insert that was
      // checked against the old size.
      reg resized;

      always @(posedge clk) begin
        resized <= size_write && config_pool == p;
      end

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(ring_hit && self_hit));
          assert (!insert || outstanding < size || resized);
          assert ({3'd0, decrement} <= outstanding);
        end
      end
    end
  endgenerate

  assign config_state = {1'b0, outstanding_all[config_pool*7 +: 7], 1'b0, size_all[config_pool*7 +: 7]};

endmodule
