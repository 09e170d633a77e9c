// Eject port of one class: read staging and the output register. Read data lands in a
// staging entry straight from the SRAM, and the output register takes the oldest entry
// whenever it is empty or the agent takes its flit. Ready drives that load directly, so
// the port moves one flit per cycle. Reads are issued only against free places, counting
// the reads in flight, the staging entries and the output register.
module cayenne_eject_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         issue,
  output wire         room,
  input  wire         arrive,
  input  wire [2:0]   read_src,
  input  wire [7:0]   read_tag,
  input  wire [255:0] read_data,
  output reg          ej_valid,
  input  wire         ej_ready,
  output reg  [2:0]   ej_src,
  output reg  [7:0]   ej_tag,
  output reg  [255:0] ej_data
);

  localparam WIDTH = 3 + 8 + 256;

  // Two SRAM cycles in flight, four staging entries and the output register cover the
  // loop from an issue to the free place it sees, so ready held high gives full rate.
  localparam STAGING = 4;
  localparam PLACES = STAGING + 1;

  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] count;
  reg [2:0] used;

  wire staged = count != 3'd0;
  wire load_output = ej_ready | ~ej_valid;
  wire move = load_output & staged;
  wire taken = ej_valid & ej_ready;

  assign room = used < PLACES;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      used <= 3'd0;
      ej_valid <= 1'b0;
    end else begin
      if (arrive) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (move) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, arrive} - {2'd0, move};
      used <= used + {2'd0, issue} - {2'd0, taken};
      if (load_output) begin
        ej_valid <= staged;
      end
    end
  end

  // Staging entries
  wire [STAGING*WIDTH-1:0] entry_all;

  genvar e;
  generate
    for (e = 0; e < STAGING; e = e + 1) begin : entry
      wire            entry_clk;
      reg [WIDTH-1:0] flit;

      cayenne_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrive & (write_pointer == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        flit <= {read_src, read_tag, read_data};
      end

      assign entry_all[e*WIDTH +: WIDTH] = flit;
    end
  endgenerate

  // Output register
  wire output_clk;

  cayenne_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  wire [WIDTH-1:0] oldest = entry_all[read_pointer*WIDTH +: WIDTH];

  always @(posedge output_clk) begin
    ej_data <= oldest[255:0];
  end

  // Source and tag are reset so that no agent-side control decode sees X after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      ej_src <= 3'd0;
      ej_tag <= 8'd0;
    end else if (move) begin
      ej_src <= oldest[WIDTH-1 -: 3];
      ej_tag <= oldest[WIDTH-4 -: 8];
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!issue || room);
      assert (!arrive || move || count < STAGING);
      assert (used >= count + {2'd0, ej_valid});
    end
  end

endmodule
