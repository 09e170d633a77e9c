// Eject buffer control: the free list, one linked list per class over the 64 receive buffer
// entries, the SRAM write and read ports and the freeing of credits. An ejected flit takes
// a free entry, is written through the registered write port and joins its class list,
// from which it can be read from the next cycle on. One read is issued per cycle, taking
// turns between classes whose eject port has room, and the entry and its credit are freed
// when the read issues. Entries never used since reset come from a counter, so the next
// pointers need no reset.
module cayenne_eject_ctrl (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [2:0]   stop_id,
  input  wire         s1_eject,
  input  wire [15:0]  s1_hdr,
  input  wire [255:0] s1_data,
  output reg          rb_wen,
  output reg  [5:0]   rb_waddr,
  output reg  [271:0] rb_wdata,
  output reg          rb_ren,
  output reg  [5:0]   rb_raddr,
  input  wire [4:0]   read_data_check,
  input  wire         request_room,
  input  wire         response_room,
  output wire         issue_request,
  output wire         issue_response,
  output wire         arrive_request,
  output wire         arrive_response,
  output reg          credit,
  output reg  [3:0]   credit_index,
  output reg          self_return,
  output reg          self_return_class
);

  // Entry links and sources
  wire [64*6-1:0] next_all;
  wire [64*3-1:0] src_all;

  // Allocation
  reg  [5:0] fresh_index;
  reg        fresh_done;
  reg  [5:0] free_head;
  reg  [5:0] free_tail;
  reg  [6:0] free_count;
  wire       alloc = s1_eject;
  wire       alloc_class = s1_hdr[8];
  wire [5:0] alloc_entry = fresh_done ? free_head : fresh_index;
  wire       pop_free = alloc & fresh_done;

  // Class lists
  reg  [5:0] request_head;
  reg  [5:0] request_tail;
  reg  [6:0] request_count;
  reg  [5:0] response_head;
  reg  [5:0] response_tail;
  reg  [6:0] response_count;

  // Read arbitration
  reg        read_prefer;
  wire       request_ready = (request_count != 7'd0) & request_room;
  wire       response_ready = (response_count != 7'd0) & response_room;
  wire       read = request_ready | response_ready;
  wire       read_class = response_ready & (~request_ready | read_prefer);
  wire [5:0] read_entry = read_class ? response_head : request_head;
  wire [5:0] read_next = next_all[read_entry*6 +: 6];
  wire [2:0] read_src = src_all[read_entry*3 +: 3];

  assign issue_request = read & ~read_class;
  assign issue_response = read & read_class;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_prefer <= 1'b0;
    end else if (read) begin
      read_prefer <= ~read_class;
    end
  end

  // Fresh entries
  always @(posedge clk) begin
    if (!rst_n) begin
      fresh_index <= 6'd0;
      fresh_done <= 1'b0;
    end else if (alloc && !fresh_done) begin
      fresh_index <= fresh_index + 6'd1;
      fresh_done <= fresh_index == 6'd63;
    end
  end

  // Free list, popped by an allocation and pushed by a read
  wire free_empty_after = free_count == {6'd0, pop_free};
  wire free_link = read & ~free_empty_after;
  wire [5:0] free_next = next_all[free_head*6 +: 6];

  always @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'd0;
    end else begin
      free_count <= free_count - {6'd0, pop_free} + {6'd0, read};
    end
  end

  always @(posedge clk) begin
    if (read && free_empty_after) begin
      free_head <= read_entry;
    end else if (pop_free) begin
      free_head <= free_next;
    end
    if (read) begin
      free_tail <= read_entry;
    end
  end

  // Request list
  wire request_push = alloc & ~alloc_class;
  wire request_pop = read & ~read_class;
  wire request_empty_after = request_count == {6'd0, request_pop};
  wire request_link = request_push & ~request_empty_after;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_count <= 7'd0;
    end else begin
      request_count <= request_count + {6'd0, request_push} - {6'd0, request_pop};
    end
  end

  always @(posedge clk) begin
    if (request_push && request_empty_after) begin
      request_head <= alloc_entry;
    end else if (request_pop) begin
      request_head <= read_next;
    end
    if (request_push) begin
      request_tail <= alloc_entry;
    end
  end

  // Response list
  wire response_push = alloc & alloc_class;
  wire response_pop = read & read_class;
  wire response_empty_after = response_count == {6'd0, response_pop};
  wire response_link = response_push & ~response_empty_after;

  always @(posedge clk) begin
    if (!rst_n) begin
      response_count <= 7'd0;
    end else begin
      response_count <= response_count + {6'd0, response_push} - {6'd0, response_pop};
    end
  end

  always @(posedge clk) begin
    if (response_push && response_empty_after) begin
      response_head <= alloc_entry;
    end else if (response_pop) begin
      response_head <= read_next;
    end
    if (response_push) begin
      response_tail <= alloc_entry;
    end
  end

  // Entries. The free list and a class list never link the same entry in one cycle,
  // because an entry is in exactly one list.
  wire       list_link = request_link | response_link;
  wire [5:0] list_tail = alloc_class ? response_tail : request_tail;

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : entry
      reg [5:0] next;
      reg [2:0] src;
      wire      link_free = free_link & (free_tail == i);
      wire      link_list = list_link & (list_tail == i);

      always @(posedge clk) begin
        if (link_free) begin
          next <= read_entry;
        end else if (link_list) begin
          next <= alloc_entry;
        end
        if (alloc && alloc_entry == i) begin
          src <= s1_hdr[11:9];
        end
      end

      assign next_all[i*6 +: 6] = next;
      assign src_all[i*3 +: 3] = src;

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(link_free && link_list));
        end
      end
    end
  endgenerate

  // SRAM write port
  wire write_clk;

  cayenne_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    rb_wdata <= {s1_hdr, s1_data};
  end

  always @(posedge clk) begin
    rb_wen <= rst_n & alloc;
    if (!rst_n) begin
      rb_waddr <= 6'd0;
    end else if (alloc) begin
      rb_waddr <= alloc_entry;
    end
  end

  // SRAM read port and the class of each read in flight
  reg read_issued_class;
  reg arrive_valid;
  reg arrive_class;

  always @(posedge clk) begin
    rb_ren <= rst_n & read;
    if (!rst_n) begin
      rb_raddr <= 6'd0;
    end else if (read) begin
      rb_raddr <= read_entry;
    end
    read_issued_class <= read_class;
    arrive_valid <= rst_n & rb_ren;
    arrive_class <= read_issued_class;
  end

  assign arrive_request = arrive_valid & ~arrive_class;
  assign arrive_response = arrive_valid & arrive_class;

  // Freed credit, to the accumulator of its source or to the own pool
  always @(posedge clk) begin
    credit <= rst_n & read & (read_src != stop_id);
    credit_index <= {read_src, read_class};
    self_return <= rst_n & read & (read_src == stop_id);
    self_return_class <= read_class;
  end

  // Invariants
  wire [6:0] fresh_left = fresh_done ? 7'd0 : 7'd64 - {1'b0, fresh_index};

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc || !fresh_done || free_count != 7'd0);
      assert (!(alloc && read) || alloc_entry != read_entry);
      assert (!arrive_valid || read_data_check == {1'b1, stop_id, arrive_class});
      assert (fresh_left + free_count + request_count + response_count == 7'd64);
    end
  end

endmodule
