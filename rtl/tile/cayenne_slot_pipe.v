// Slot pipe: S1 takes the slot from the west edge, S2 holds it after the eject and insert,
// and S3 drives it out of the east edge with the credit field written for owned slots.
// The insert mux select is rebuilt in every byte lane from its own copy of the insert
// flags, so no single select net fans out across the 272 bits.
module cayenne_slot_pipe (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   stop_id,
  input  wire [15:0]  ring_in_hdr,
  input  wire [255:0] ring_in_data,
  input  wire [7:0]   ring_in_crd,
  output reg  [15:0]  ring_out_hdr,
  output reg  [255:0] ring_out_data,
  output reg  [7:0]   ring_out_crd,
  output reg  [15:0]  s1_hdr,
  output reg  [255:0] s1_data,
  output wire         s1_eject,
  output wire         s1_free,
  output wire         s1_reserved,
  output wire         consume,
  output wire         consume_class,
  output wire [3:0]   consume_count,
  input  wire [1:0]   open_next,
  input  wire [1:0]   reserved_ok_next,
  input  wire         prefer_next,
  input  wire         take_request,
  input  wire         take_response,
  input  wire [2:0]   request_dest,
  input  wire [7:0]   request_tag,
  input  wire [255:0] request_data,
  input  wire [2:0]   response_dest,
  input  wire [7:0]   response_tag,
  input  wire [255:0] response_data,
  input  wire         own_s1,
  input  wire         own_s2,
  input  wire         reserve_slot,
  input  wire [7:0]   return_field
);

  localparam LANES = 34;

  // S1
  reg [7:0] s1_crd;

  always @(posedge clk) begin
    s1_hdr <= {rst_n & ring_in_hdr[15], ring_in_hdr[14:0]};
    s1_data <= ring_in_data;
    if (!rst_n) begin
      s1_crd <= 8'd0;
    end else begin
      s1_crd <= ring_in_crd;
    end
  end

  assign s1_eject = s1_hdr[15] & (s1_hdr[14:12] == stop_id);
  assign s1_free = ~s1_hdr[15] | s1_eject;
  assign s1_reserved = s1_crd == 8'h80;
  assign consume = (s1_crd[3:0] != 4'd0) & (s1_crd[6:4] == stop_id);
  assign consume_class = s1_crd[7];
  assign consume_count = s1_crd[3:0];

  // Insert mux inputs, header above payload
  wire [271:0] pass_bits = {s1_hdr[15] & ~s1_eject, s1_hdr[14:0], s1_data};
  wire [271:0] request_bits = {1'b1, request_dest, stop_id, 1'b0, request_tag, request_data};
  wire [271:0] response_bits = {1'b1, response_dest, stop_id, 1'b1, response_tag, response_data};
  wire [271:0] s2_next;
  wire [LANES-1:0] lane_request;
  wire [LANES-1:0] lane_response;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      reg [1:0] open;
      reg [1:0] reserved_ok;
      reg       prefer;

      // Kept apart so that synthesis does not merge the copies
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

      wire [1:0] eligible = s1_reserved ? reserved_ok : open;
      wire       pick_request = s1_free & eligible[0] & (~eligible[1] | ~prefer);
      wire       pick_response = s1_free & eligible[1] & (~eligible[0] | prefer);

      assign s2_next[l*8 +: 8] = pick_request ? request_bits[l*8 +: 8] : pick_response ? response_bits[l*8 +: 8] : pass_bits[l*8 +: 8];
      assign lane_request[l] = pick_request;
      assign lane_response[l] = pick_response;
    end
  endgenerate

  // S2
  reg [15:0]  s2_hdr;
  reg [255:0] s2_data;
  reg [7:0]   s2_crd;

  always @(posedge clk) begin
    s2_hdr <= {rst_n & s2_next[271], s2_next[270:256]};
    s2_data <= s2_next[255:0];
    if (!rst_n || consume) begin
      s2_crd <= 8'd0;
    end else begin
      s2_crd <= s1_crd;
    end
  end

  // S3, the credit field of an owned slot rewritten
  always @(posedge clk) begin
    ring_out_hdr <= {rst_n & s2_hdr[15], s2_hdr[14:0]};
    ring_out_data <= s2_data;
    if (!rst_n) begin
      ring_out_crd <= 8'd0;
    end else if (own_s2 && reserve_slot) begin
      ring_out_crd <= 8'h80;
    end else if (own_s2) begin
      ring_out_crd <= return_field;
    end else begin
      ring_out_crd <= s2_crd;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!own_s1 || s1_crd == 8'h00 || s1_crd == 8'h80);
      assert (!(own_s1 && s1_reserved) || s1_free);
      assert (lane_request == {LANES{take_request}});
      assert (lane_response == {LANES{take_response}});
    end
  end

endmodule
