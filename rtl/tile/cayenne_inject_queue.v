// Inject queue of one class: the registered port stage, a FIFO of INJ_DEPTH entries and
// the head register that feeds the insert mux. A flit in the port stage moves on in the
// next cycle, straight to the head when the queue is empty and into the FIFO otherwise.
// Ready is a flop, so it must allow for a flit arriving in the same cycle it is computed.
module cayenne_inject_queue #(
  parameter INJ_DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         inj_valid,
  output reg          inj_ready,
  input  wire [2:0]   inj_dest,
  input  wire [7:0]   inj_tag,
  input  wire [255:0] inj_data,
  input  wire         take,
  output reg          head_valid,
  output reg  [2:0]   head_dest,
  output reg  [7:0]   head_tag,
  output reg  [255:0] head_data,
  output wire         front_valid,
  output wire [2:0]   front_dest
);

  localparam WIDTH = 3 + 8 + 256;
  localparam [3:0] DEPTH = INJ_DEPTH[3:0];
  localparam [2:0] LAST = DEPTH[2:0] - 3'd1;

  // Port stage
  reg             port_valid;
  reg [WIDTH-1:0] port_flit;

  always @(posedge clk) begin
    port_valid <= rst_n & inj_valid & inj_ready;
    port_flit <= {inj_dest, inj_tag, inj_data};
  end

  // Queue moves
  reg  [2:0] write_pointer;
  reg  [2:0] read_pointer;
  reg  [2:0] count;
  wire       fifo_empty = count == 3'd0;
  wire       head_free = ~head_valid | take;
  wire       load_head = head_free & (~fifo_empty | port_valid);
  wire       fifo_read = head_free & ~fifo_empty;
  wire       fifo_write = port_valid & ~(head_free & fifo_empty);
  wire [2:0] write_next = (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
  wire [2:0] read_next = (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_next;
      end
      if (fifo_read) begin
        read_pointer <= read_next;
      end
      count <= count + {2'd0, fifo_write} - {2'd0, fifo_read};
      head_valid <= load_head | (head_valid & ~take);
    end
  end

  // Ready counts the flit that may arrive this cycle, as nothing from the port reaches it
  wire [3:0] demand = {1'b0, count} + {3'd0, head_valid} + {3'd0, port_valid} + {3'd0, inj_ready};
  wire [3:0] capacity = DEPTH + 4'd1;

  always @(posedge clk) begin
    inj_ready <= rst_n & (demand < capacity + {3'd0, take});
  end

  // FIFO entries
  wire [INJ_DEPTH*WIDTH-1:0] entry_all;

  genvar e;
  generate
    for (e = 0; e < INJ_DEPTH; e = e + 1) begin : entry
      wire            entry_clk;
      reg [WIDTH-1:0] flit;

      cayenne_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_write & (write_pointer == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        flit <= port_flit;
      end

      assign entry_all[e*WIDTH +: WIDTH] = flit;
    end
  endgenerate

  wire [WIDTH-1:0] front_flit = entry_all[read_pointer*WIDTH +: WIDTH];

  assign front_valid = ~fifo_empty;
  assign front_dest = front_flit[WIDTH-1 -: 3];

  // Head register
  wire head_clk;

  cayenne_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (fifo_empty) begin
      {head_dest, head_tag, head_data} <= port_flit;
    end else begin
      {head_dest, head_tag, head_data} <= front_flit;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!take || head_valid);
      assert (!fifo_write || fifo_read || {1'b0, count} < DEPTH);
    end
  end

endmodule
