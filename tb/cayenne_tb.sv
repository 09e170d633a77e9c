// Self-checking top-level bench of cayenne_top, written from the interface and specification
`timescale 1ns/1ps

module cayenne_tb;
  import cayenne_ref_pkg::*;

  localparam int READY_ON = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_OFF = 3;

  // A source queue holds its port stage, a FIFO of at most six entries and
  // the head register. An eject port holds four staging entries, which count
  // the reads in flight, and the output register.
  localparam int QUEUE_MAX = 8;
  localparam int STAGE_MAX = 5;

  localparam real RESET_NS = 40.0;

  // Clocks

  logic core_clk = 0;
  logic apb_clk = 0;
  logic tap_tck = 0;
  real  core_period = 0.8889;

  // Edges are placed on absolute times so that rounding to 1 ps does not
  // accumulate over a long run.
  initial begin : core_clock
    longint half;
    void'($value$plusargs("period_ns=%f", core_period));
    half = 0;
    forever begin
      half++;
      #(half * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    #1.3;
    forever #5 apb_clk = ~apb_clk;
  end

  initial begin : tap_clock
    #3.7;
    forever #10 tap_tck = ~tap_tck;
  end

  // Design ports

  logic         core_rst_n;
  logic         apb_rst_n;
  logic         tap_trst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         test_mode;
  logic         scan_en;
  logic [115:0] scan_in;
  logic [115:0] scan_out;

  logic         inj_valid [8][2];
  logic         inj_ready [8][2];
  logic [2:0]   inj_dest [8][2];
  logic [7:0]   inj_tag [8][2];
  logic [255:0] inj_data [8][2];
  logic         ej_valid [8][2];
  logic         ej_ready [8][2];
  logic [2:0]   ej_src [8][2];
  logic [7:0]   ej_tag [8][2];
  logic [255:0] ej_data [8][2];

`define CAYENNE_STOP(n) \
    .stop``n``_inj_req_valid (inj_valid[n][0]), \
    .stop``n``_inj_req_ready (inj_ready[n][0]), \
    .stop``n``_inj_req_dest  (inj_dest[n][0]), \
    .stop``n``_inj_req_tag   (inj_tag[n][0]), \
    .stop``n``_inj_req_data  (inj_data[n][0]), \
    .stop``n``_inj_rsp_valid (inj_valid[n][1]), \
    .stop``n``_inj_rsp_ready (inj_ready[n][1]), \
    .stop``n``_inj_rsp_dest  (inj_dest[n][1]), \
    .stop``n``_inj_rsp_tag   (inj_tag[n][1]), \
    .stop``n``_inj_rsp_data  (inj_data[n][1]), \
    .stop``n``_ej_req_valid  (ej_valid[n][0]), \
    .stop``n``_ej_req_ready  (ej_ready[n][0]), \
    .stop``n``_ej_req_src    (ej_src[n][0]), \
    .stop``n``_ej_req_tag    (ej_tag[n][0]), \
    .stop``n``_ej_req_data   (ej_data[n][0]), \
    .stop``n``_ej_rsp_valid  (ej_valid[n][1]), \
    .stop``n``_ej_rsp_ready  (ej_ready[n][1]), \
    .stop``n``_ej_rsp_src    (ej_src[n][1]), \
    .stop``n``_ej_rsp_tag    (ej_tag[n][1]), \
    .stop``n``_ej_rsp_data   (ej_data[n][1])

  cayenne_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `CAYENNE_STOP(0),
    `CAYENNE_STOP(1),
    `CAYENNE_STOP(2),
    `CAYENNE_STOP(3),
    `CAYENNE_STOP(4),
    `CAYENNE_STOP(5),
    `CAYENNE_STOP(6),
    `CAYENNE_STOP(7)
  );

`undef CAYENNE_STOP

  // Bench state

  cayenne_ref scoreboard = new();

  bit     judge;
  longint cycle;

  int         offer_percent [8][2];
  logic [7:0] dest_mask [8][2];
  int         ready_mode [8][2];
  int         ready_percent [8][2];
  bit         offer_pause;
  bit         one_shot [8][2];
  int         burst_left [8][2];
  int         script [8][2][$];
  int         watch_src;
  int         watch_dest;
  int         watch_cls;
  longint     watch_times [$];
  longint     last_latency [8][2];
  logic [7:0] next_tag [8][2];

  int     ejected_at [8];
  int     flow_ejected [8][8][2];
  longint last_eject [8][8][2];
  longint max_gap [8][8][2];

  bit     held_valid [8][2];
  logic [2:0]   held_src [8][2];
  logic [7:0]   held_tag [8][2];
  logic [255:0] held_data [8][2];

  int     core_low_edges;
  int     core_release_edges;
  int     quiet_run;
  bit     hold_watch;
  int     programmed_dest;
  int     most_refusals;
  bit     hold_seen;
  int     hold_length;

  function automatic void fail(string text);
    scoreboard.fail(text);
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [2:0] pick_dest(logic [7:0] mask);
    int count;
    int chosen;
    count = $countones(mask);
    if (count == 0)
      return 3'd0;
    chosen = $urandom_range(count - 1, 0);
    for (int d = 0; d < 8; d++)
      if (mask[d]) begin
        if (chosen == 0)
          return 3'(d);
        chosen--;
      end
    return 3'd0;
  endfunction

  function automatic bit ports_active();
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 2; c++)
        if (inj_ready[s][c] || ej_valid[s][c])
          return 1;
    return 0;
  endfunction

  // Agents and monitor

  always @(posedge core_clk) begin : agents
    bit quiet_needed;

    cycle++;

    // core reset windows
    if (!core_rst_n) begin
      core_low_edges++;
      core_release_edges = 0;
    end else if (core_low_edges > 0) begin
      core_release_edges++;
      if (core_release_edges > 2)
        core_low_edges = 0;
    end
    quiet_needed = (!core_rst_n && core_low_edges >= 5) || (core_rst_n && core_low_edges > 0);
    if (judge && quiet_needed)
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 2; c++) begin
          if (inj_ready[s][c])
            fail($sformatf("stop %0d class %0d inject ready high during core reset", s, c));
          if (ej_valid[s][c])
            fail($sformatf("stop %0d class %0d eject valid high during core reset", s, c));
        end

    // an MBIST run shows as a long stretch with every port idle
    if (!ports_active()) begin
      quiet_run++;
    end else begin
      if (hold_watch && quiet_run >= 100) begin
        hold_seen = 1;
        hold_length = quiet_run;
        hold_watch = 0;
        scoreboard.restart();
      end
      quiet_run = 0;
    end

    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 2; c++) begin
        bit taken;

        // inject
        if (judge && inj_valid[s][c] && inj_ready[s][c])
          scoreboard.accept(s, int'(inj_dest[s][c]), c, inj_tag[s][c], inj_data[s][c], cycle);
        if (!inj_valid[s][c] || inj_ready[s][c]) begin
          if (judge && !offer_pause && script[s][c].size() > 0) begin
            inj_valid[s][c] <= 1'b1;
            inj_dest[s][c] <= 3'(script[s][c].pop_front());
            inj_tag[s][c] <= next_tag[s][c];
            inj_data[s][c] <= random_data();
            next_tag[s][c] = next_tag[s][c] + 8'd1;
          end else if (judge && !offer_pause && (one_shot[s][c] || burst_left[s][c] > 0
                                        || $urandom_range(99, 0) < offer_percent[s][c])) begin
            one_shot[s][c] = 0;
            if (burst_left[s][c] > 0)
              burst_left[s][c]--;
            inj_valid[s][c] <= 1'b1;
            inj_dest[s][c] <= pick_dest(dest_mask[s][c]);
            inj_tag[s][c] <= next_tag[s][c];
            inj_data[s][c] <= random_data();
            next_tag[s][c] = next_tag[s][c] + 8'd1;
          end else begin
            inj_valid[s][c] <= 1'b0;
          end
        end

        // eject
        taken = judge && ej_valid[s][c] && ej_ready[s][c];
        if (judge && held_valid[s][c] && !scoreboard.discarding && core_rst_n && core_low_edges == 0)
          if (!ej_valid[s][c] || ej_src[s][c] != held_src[s][c] || ej_tag[s][c] != held_tag[s][c]
              || ej_data[s][c] != held_data[s][c])
            fail($sformatf("stop %0d class %0d eject flit withdrawn or changed before it was taken",
                           s, c));
        held_valid[s][c] = judge && ej_valid[s][c] && !ej_ready[s][c];
        held_src[s][c] = ej_src[s][c];
        held_tag[s][c] = ej_tag[s][c];
        held_data[s][c] = ej_data[s][c];
        if (taken) begin
          int src;
          longint gap;
          src = int'(ej_src[s][c]);
          last_latency[s][c] = cycle - scoreboard.eject(s, c, src, ej_tag[s][c], ej_data[s][c]);
          ejected_at[s]++;
          flow_ejected[src][s][c]++;
          gap = cycle - last_eject[src][s][c];
          if (gap > max_gap[src][s][c])
            max_gap[src][s][c] = gap;
          last_eject[src][s][c] = cycle;
          if (src == watch_src && s == watch_dest && (c == watch_cls || watch_cls == 2))
            watch_times.push_back(cycle);
          // any destination: the time the flit would have left on an idle ring
          if (src == watch_src && watch_dest == 8)
            watch_times.push_back(cycle - 3 * (((s + 7 - src) % 8) + 1));
        end
        case (ready_mode[s][c])
          READY_ON: ej_ready[s][c] <= judge;
          READY_TOGGLE: ej_ready[s][c] <= judge && !ej_ready[s][c];
          READY_RANDOM: ej_ready[s][c] <= judge && $urandom_range(99, 0) < ready_percent[s][c];
          default: ej_ready[s][c] <= 1'b0;
        endcase
      end

    if (judge)
      scoreboard.check_flight(QUEUE_MAX, STAGE_MAX);
    if (scoreboard.errors > 40)
      finish_run();
  end

  // APB and TAP port monitors

  int apb_low_edges;

  always @(posedge apb_clk) begin : apb_monitor
    if (!apb_rst_n)
      apb_low_edges++;
    else
      apb_low_edges = 0;
    if (judge && apb_low_edges >= 3 && apb_pready)
      fail("apb_pready high during APB reset");
  end

  typedef enum int {
    TLR, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  bit         tap_reset_seen;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TLR:        return tms ? TLR : IDLE;
      IDLE:       return tms ? SELECT_DR : IDLE;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : IDLE;
      SELECT_IR:  return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : IDLE;
    endcase
  endfunction

  always @(negedge tap_tck) begin : tap_reset_watch
    tap_reset_seen = !tap_trst_n;
  end

  always @(posedge tap_tck) begin : tap_monitor
    logic tdo_at_edge;
    tdo_at_edge = tap_tdo;
    if (judge && tap_trst_n && !tap_reset_seen && tap_state != SHIFT_DR && tap_state != SHIFT_IR
        && tap_tdo !== 1'b0)
      fail($sformatf("tap_tdo is %b outside the shift states", tap_tdo));
    if (judge && !tap_trst_n && tap_reset_seen && tap_tdo !== 1'b0)
      fail("tap_tdo not 0 during TAP reset");
    if (!tap_trst_n)
      tap_state = TLR;
    else
      tap_state = tap_next(tap_state, tap_tms);
    #1;
    if (judge && tap_trst_n && tap_tdo !== tdo_at_edge)
      fail("tap_tdo changed on the rising edge of tap_tck");
  end

  // Core cycles

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Snapshots are taken on the falling edge, after every rising-edge process has run.
  task automatic settle();
    @(negedge core_clk);
  endtask

  // Resets

  task automatic core_reset_pulse(real hold_ns);
    core_rst_n = 1'b0;
    scoreboard.doom();
    #(hold_ns);
    core_rst_n = 1'b1;
    scoreboard.restart();
  endtask

  // A reset aborts the transfer in progress on its port. A TAP scan then
  // returns at once, step by step, until the reset is released.
  bit apb_abort;
  bit tap_abort;
  bit tap_was_aborted;

  task automatic apb_reset_pulse(real hold_ns);
    apb_rst_n = 1'b0;
    apb_abort = 1'b1;
    #(hold_ns);
    apb_rst_n = 1'b1;
    apb_abort = 1'b0;
  endtask

  task automatic tap_reset_pulse(real hold_ns);
    tap_trst_n = 1'b0;
    tap_abort = 1'b1;
    #(hold_ns);
    tap_trst_n = 1'b1;
    tap_abort = 1'b0;
    tap_was_aborted = 0;
  endtask

  task automatic all_reset_pulse(real hold_ns);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    apb_abort = 1'b1;
    tap_abort = 1'b1;
    scoreboard.doom();
    #(hold_ns);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    apb_abort = 1'b0;
    tap_abort = 1'b0;
    tap_was_aborted = 0;
    scoreboard.restart();
  endtask

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    done = 0;
    rdata = 'x;
    error = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_abort)
        break;
      if (apb_pready) begin
        done = 1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB transfer to %03h never ended", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit done;
    apb_access(0, address, 32'd0, value, error, done);
    if (!done || error)
      fail($sformatf("APB read of %03h ended with pslverr %0d", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit done;
    apb_access(1, address, value, unused, error, done);
    if (!done || error)
      fail($sformatf("APB write of %03h ended with pslverr %0d", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: read %08h from %03h, expected %08h", what, value, address, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address,
                                  input logic [31:0] wdata, input string what);
    logic [31:0] unused;
    bit error;
    bit done;
    apb_access(write, address, wdata, unused, error, done);
    if (!done || !error)
      fail($sformatf("%s: %s of %03h did not end with pslverr", what, write ? "write" : "read",
                     address));
  endtask

  function automatic logic [11:0] size_address(int src, int dest, int cls);
    return 12'(32'h400 + 32'h40 * src + 8 * dest + 4 * cls);
  endfunction

  function automatic logic [11:0] outstanding_address(int src, int dest, int cls);
    return 12'(32'h800 + 32'h40 * src + 8 * dest + 4 * cls);
  endfunction

  task automatic clear_sizes_reset();
    apb_write(12'h004, 32'd1);
    scoreboard.sizes_reset = 0;
  endtask

  task automatic size_write(int src, int dest, int cls, int value);
    logic [31:0] unused;
    bit error;
    bit done;
    bit refused;
    refused = scoreboard.size_refused(value);
    apb_access(1, size_address(src, dest, cls), 32'(value), unused, error, done);
    if (!done || error != refused)
      fail($sformatf("SIZE write of %0d to pool %0d/%0d/%0d: pslverr %0d, expected %0d", value, src,
                     dest, cls, error, refused));
    if (done && !error)
      scoreboard.size_written(src, dest, cls, value);
  endtask

  task automatic outstanding_read(int src, int dest, int cls, output int value);
    logic [31:0] data;
    apb_read(outstanding_address(src, dest, cls), data);
    value = int'(data[6:0]);
    if (data[31:7] != 0)
      fail($sformatf("OUTSTANDING %0d/%0d/%0d reads %08h, upper bits set", src, dest, cls, data));
    scoreboard.outstanding_read(src, dest, cls, value);
  endtask

  // Lowers first, then raises, so that no destination is ever over its
  // budget. A lowered pool that carried traffic is read until its
  // outstanding count is within the new size before anything is raised.
  int target [8][8][2];

  task automatic apply_sizes();
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 2; c++)
          if (target[s][d][c] < scoreboard.size[s][d][c])
            size_write(s, d, c, target[s][d][c]);
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 2; c++)
          if (scoreboard.claim[s][d][c] > scoreboard.size[s][d][c])
            wait_pool_within(s, d, c);
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 2; c++)
          if (target[s][d][c] > scoreboard.size[s][d][c])
            size_write(s, d, c, target[s][d][c]);
    end
  endtask

  task automatic wait_pool_within(int src, int dest, int cls);
    int value;
    int previous;
    previous = 128;
    for (int tries = 0; tries < 60; tries++) begin
      outstanding_read(src, dest, cls, value);
      if (value <= scoreboard.size[src][dest][cls])
        return;
      // no new flit leaves a pool that is over its lowered size
      if (value > previous)
        fail($sformatf("pool %0d/%0d/%0d over its size %0d rose from %0d to %0d", src, dest, cls,
                       scoreboard.size[src][dest][cls], previous, value));
      previous = value;
    end
    fail($sformatf("pool %0d/%0d/%0d outstanding stays at %0d above size %0d", src, dest, cls,
                   value, scoreboard.size[src][dest][cls]));
  endtask

  task automatic move_credits(int dest, int from_src, int from_cls, int to_src, int to_cls,
                              int count);
    size_write(from_src, dest, from_cls, scoreboard.size[from_src][dest][from_cls] - count);
    wait_pool_within(from_src, dest, from_cls);
    size_write(to_src, dest, to_cls, scoreboard.size[to_src][dest][to_cls] + count);
  endtask

  // TAP driver

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tdo = 1'b0;
    if (tap_was_aborted)
      return;
    @(negedge tap_tck);
    if (tap_abort) begin
      tap_was_aborted = 1;
      return;
    end
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    if (tap_abort)
      tap_was_aborted = 1;
  endtask

  task automatic tap_to_idle();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. Returns early when a TAP
  // reset aborts the scan.
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    captured = 'x;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  bit mbist_go;
  real mbist_update_ns;

  task automatic tap_dr(input int bits, input logic [63:0] shifted_in, output logic [63:0] shifted_out);
    bit tdo;
    shifted_out = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, shifted_in[i], tdo);
      shifted_out[i] = tdo;
    end
    tap_step(1, 0, tdo);
    // In Update-DR now: the new MBIST_RUN value is taken on the coming
    // falling edge, so traffic is marked for discard before it can cross.
    if (mbist_go && !tap_was_aborted) begin
      mbist_update_ns = $realtime + 10.0;
      scoreboard.doom();
      offer_pause = 1;
      hold_watch = 1;
      hold_seen = 0;
      mbist_go = 0;
    end
    tap_step(0, 0, tdo);
  endtask

  // A scan of the selected data register from Run-Test/Idle, after idle more cycles there,
  // shifting in zeros; back in Run-Test/Idle at the end
  task automatic tap_dr_read(input int idle, input int bits, output logic [63:0] shifted_out);
    bit tdo;
    shifted_out = '0;
    repeat (idle) tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, 0, tdo);
      shifted_out[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  task automatic tap_expect_ir_capture(input logic [3:0] code, input string what);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0101)
      fail($sformatf("%s: IR captured %b, expected 0101", what, captured));
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] out;
    tap_dr(32, 64'd0, out);
    if (out[31:0] !== 32'h1CA75001)
      fail($sformatf("%s: IDCODE read %08h", what, out[31:0]));
  endtask

  task automatic mbist_start();
    logic [3:0] unused;
    logic [63:0] out;
    tap_ir(4'b1000, unused);
    tap_dr(1, 64'd0, out);
    mbist_go = 1;
    tap_dr(1, 64'd1, out);
    mbist_go = 0;
  endtask

  task automatic mbist_status(output bit done, output bit busy, output logic [39:0] failed);
    logic [3:0] unused;
    logic [63:0] out;
    tap_ir(4'b1001, unused);
    tap_dr(42, 64'd0, out);
    done = out[0];
    busy = out[1];
    failed = out[41:2];
  endtask

  task automatic mbist_wait(output logic [39:0] failed);
    bit done;
    bit busy;
    for (int polls = 0; polls < 20; polls++) begin
      mbist_status(done, busy, failed);
      if (done && !busy)
        return;
    end
    fail("MBIST never reported done");
  endtask

  // Traffic set-ups

  task automatic traffic_off();
    foreach (offer_percent[s, c]) begin
      offer_percent[s][c] = 0;
      dest_mask[s][c] = 8'h00;
      ready_mode[s][c] = READY_ON;
      ready_percent[s][c] = 100;
    end
  endtask

  task automatic traffic_random(int offer_low, int offer_high, int ready_low);
    foreach (offer_percent[s, c]) begin
      offer_percent[s][c] = $urandom_range(offer_high, offer_low);
      dest_mask[s][c] = 8'($urandom_range(255, 1));
      ready_percent[s][c] = $urandom_range(100, ready_low);
      ready_mode[s][c] = ($urandom_range(3, 0) == 0) ? READY_TOGGLE : READY_RANDOM;
    end
  endtask

  task automatic stream(int src, int dest, int cls, int percent);
    offer_percent[src][cls] = percent;
    dest_mask[src][cls] = 8'(1 << dest);
  endtask

  // Every pending offer completes and every accepted flit comes out.
  task automatic drain(int limit, string when);
    offer_pause = 1;
    foreach (ready_mode[s, c])
      ready_mode[s][c] = READY_ON;
    for (int waited = 0; waited < limit; waited += 64) begin
      bit offering;
      offering = 0;
      foreach (inj_valid[s, c])
        if (inj_valid[s][c])
          offering = 1;
      if (!offering && scoreboard.waiting_total() == 0)
        break;
      cycles(64);
    end
    settle();
    scoreboard.check_drained(when);
    offer_pause = 0;
    traffic_off();
  endtask

  // A non-empty accumulator waits at most 56 return fields, one every eight
  // cycles, and the field then rides at most seven stops.
  localparam int RETURN_CYCLES = 56 * 8 + 24;

  task automatic expect_pools_empty(int dest_list [], string when);
    int value;
    cycles(RETURN_CYCLES + 64);
    foreach (dest_list[i])
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 2; c++)
          if (scoreboard.used[s][dest_list[i]][c]) begin
            outstanding_read(s, dest_list[i], c, value);
            if (value != 0)
              fail($sformatf("%s: pool %0d/%0d/%0d keeps %0d credits after the ring drained", when,
                             s, dest_list[i], c, value));
          end
  endtask

  task automatic window_start();
    settle();
    foreach (flow_ejected[s, d, c]) begin
      flow_ejected[s][d][c] = 0;
      max_gap[s][d][c] = 0;
      last_eject[s][d][c] = cycle;
    end
    foreach (ejected_at[s])
      ejected_at[s] = 0;
  endtask

  function automatic longint flow_gap(int src, int dest, int cls);
    longint open;
    open = cycle - last_eject[src][dest][cls];
    return (open > max_gap[src][dest][cls]) ? open : max_gap[src][dest][cls];
  endfunction

  // Start of every run

  task automatic start_up();
    // The RTL's assertions hold from the first reset on. In a gate-level run of the top the
    // reset pipeline's flops start at random or all ones, so the tiles' models can see rst_n
    // high with arbitrary state before the pipeline clears; the assertions wait for it.
    $assertoff;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (inj_valid[s, c]) begin
      inj_valid[s][c] = 1'b0;
      inj_dest[s][c] = '0;
      inj_tag[s][c] = '0;
      inj_data[s][c] = '0;
      ej_ready[s][c] = 1'b0;
      next_tag[s][c] = 8'(16 * s + 8 * c);
    end
    traffic_off();

    // Gate-level runs fill the bench's own variables at random too.
    watch_src = -1;
    watch_dest = -1;
    watch_cls = -1;
    watch_times.delete();
    foreach (one_shot[s, c]) begin
      one_shot[s][c] = 0;
      burst_left[s][c] = 0;
      script[s][c].delete();
      held_valid[s][c] = 0;
      last_latency[s][c] = 0;
    end
    foreach (flow_ejected[s, d, c]) begin
      flow_ejected[s][d][c] = 0;
      max_gap[s][d][c] = 0;
      last_eject[s][d][c] = 0;
    end
    foreach (ejected_at[s])
      ejected_at[s] = 0;
    core_low_edges = 0;
    core_release_edges = 0;
    quiet_run = 0;
    hold_length = 0;
    apb_low_edges = 0;
    tap_reset_seen = 1;
    tap_state = TLR;
    tap_was_aborted = 0;
    programmed_dest = 0;
    most_refusals = 0;

    #(RESET_NS + 10.0);
    $asserton;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    scoreboard.restart();
    cycles(4);
    judge = 1;
    cycles(4);
    tap_to_idle();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("flits accepted %0d, ejected %0d, discarded by reset or MBIST %0d", scoreboard.accepted,
             scoreboard.ejected, scoreboard.discarded);
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d error(s)", scoreboard.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Peak-load workload

  task automatic test_workload();
    int window;
    int lowest;
    real start_ns;
    real end_ns;
    real gbps;
    int neighbours [];

    clear_sizes_reset();
    foreach (target[s, d, c])
      target[s][d][c] = (s == (d + 7) % 8 && c == 0) ? 48 : 1;
    apply_sizes();

    for (int s = 0; s < 8; s++)
      stream(s, (s + 1) % 8, 0, 100);
    cycles(1000);

    window = 3000;
    window_start();
    start_ns = $realtime;
    cycles(window);
    settle();
    end_ns = $realtime;
    lowest = window;
    for (int s = 0; s < 8; s++)
      if (ejected_at[s] < lowest)
        lowest = ejected_at[s];
    for (int s = 0; s < 8; s++)
      if (ejected_at[s] < window)
        fail($sformatf("stop %0d ejected %0d flits in %0d cycles of peak load", s, ejected_at[s],
                       window));
    // The period is given to four digits (0.8889 ns), so a full-rate link
    // reads 287.996 Gb/s here. One decimal is all that figure supports.
    gbps = lowest * 256.0 / (end_ns - start_ns);
    $display("FIGURE link_gbps %.1f", gbps);
    $display("FIGURE peak_start_ns %.3f", start_ns);
    $display("FIGURE peak_end_ns %.3f", end_ns);

    // A stop that holds its eject port leaves every other flow at full rate.
    ready_mode[5][0] = READY_OFF;
    cycles(800);
    window_start();
    cycles(1000);
    settle();
    for (int s = 0; s < 8; s++)
      if (s != 5 && ejected_at[s] < 1000)
        fail($sformatf("stop %0d ejected %0d flits in 1000 cycles while stop 5 held its port", s,
                       ejected_at[s]));
    if (ejected_at[5] != 0)
      fail("stop 5 ejected with its ready low");
    ready_mode[5][0] = READY_ON;
    cycles(200);

    // O3 at every stop: beside each neighbour stream, a response flow from
    // four stops back on a pool of 1, which waits on the round-robin return
    // fields (512 cycles as derived in the review run).
    for (int s = 0; s < 8; s++)
      stream(s, (s + 5) % 8, 1, 100);
    cycles(600);
    window_start();
    cycles(2000);
    settle();
    for (int s = 0; s < 8; s++) begin
      if (flow_ejected[s][(s + 1) % 8][0] < 1750)
        fail($sformatf("heavy flow %0d to %0d moved %0d flits in 2000 cycles beside a light one", s,
                       (s + 1) % 8, flow_ejected[s][(s + 1) % 8][0]));
      if (flow_gap(s, (s + 5) % 8, 1) > 512)
        fail($sformatf("light flow %0d to %0d starved for %0d cycles", s, (s + 5) % 8,
                       flow_gap(s, (s + 5) % 8, 1)));
      // The heavy accumulator takes a credit nearly every cycle, so the
      // round-robin fields alternate between it and the light one, and the
      // light flow gets one field in 64 cycles.
      if (flow_ejected[s][(s + 5) % 8][1] > 2000 / 64 + 2)
        fail($sformatf("light flow %0d to %0d moved %0d flits in 2000 cycles, more than its round-robin fields carry",
                       s, (s + 5) % 8, flow_ejected[s][(s + 5) % 8][1]));
    end

    drain(20000, "workload");
    neighbours = '{0, 1, 2, 3, 4, 5, 6, 7};
    expect_pools_empty(neighbours, "workload");
  endtask

  // Random traffic

  task automatic test_random();
    int value;
    int dests [];

    clear_sizes_reset();
    for (int phase = 0; phase < 6; phase++) begin
      int dest;
      int from_src;
      int from_cls;
      int to_src;
      int to_cls;

      traffic_random(10, 90, 20);
      if (phase == 2)
        foreach (ready_mode[s, c])
          ready_mode[s][c] = READY_TOGGLE;
      cycles(1500);

      // move credits between two pools of one destination, under traffic
      dest = $urandom_range(7, 0);
      // A pool left at 0 would hold its queue head for good, so one credit stays.
      do begin
        from_src = $urandom_range(7, 0);
        from_cls = $urandom_range(1, 0);
      end while (scoreboard.size[from_src][dest][from_cls] < 2);
      do begin
        to_src = $urandom_range(7, 0);
        to_cls = $urandom_range(1, 0);
      end while (to_src == from_src && to_cls == from_cls);
      move_credits(dest, from_src, from_cls, to_src, to_cls,
                   $urandom_range(scoreboard.size[from_src][dest][from_cls] - 1, 1));

      repeat (4)
        outstanding_read($urandom_range(7, 0), $urandom_range(7, 0), $urandom_range(1, 0), value);
      cycles(1000);
    end

    drain(40000, "random traffic");
    dests = '{0, 1, 2, 3, 4, 5, 6, 7};
    expect_pools_empty(dests, "random traffic");
  endtask

  // Design review cases

  task automatic send_one(int src, int dest, int cls, output longint latency);
    dest_mask[src][cls] = 8'(1 << dest);
    one_shot[src][cls] = 1;
    latency = -1;
    for (int waited = 0; waited < 400; waited++) begin
      settle();
      if (!one_shot[src][cls] && !inj_valid[src][cls] && scoreboard.waiting_total() == 0) begin
        latency = last_latency[dest][cls];
        return;
      end
    end
    fail($sformatf("single flit from stop %0d to stop %0d class %0d never arrived", src, dest, cls));
  endtask

  // One flit on a port that no other flow shares at its destination: the
  // cycles it took beyond the given idle-ring latency
  task automatic one_flit_wait(int src, int dest, int cls, longint idle, output longint extra);
    int ejected_before;
    ejected_before = flow_ejected[src][dest][cls];
    dest_mask[src][cls] = 8'(1 << dest);
    one_shot[src][cls] = 1;
    extra = -1;
    for (int waited = 0; waited < 400; waited++) begin
      settle();
      if (flow_ejected[src][dest][cls] > ejected_before) begin
        extra = last_latency[dest][cls] - idle;
        return;
      end
    end
    fail($sformatf("flit from stop %0d to stop %0d class %0d never arrived", src, dest, cls));
  endtask

  // R3 with one or two flows into every stop, at reset sizes. With two
  // non-empty accumulators each is served within two round-robin fields (64
  // cycles), and with the field's ride and the credit loop a flow of 4
  // credits never stops for more than 128 cycles.
  task automatic return_few_flows();
    longint worst;
    worst = 0;
    for (int k = 1; k < 8; k++)
      for (int mode = 0; mode < 3; mode++) begin
        int distance [2];
        distance[0] = (mode == 1) ? 0 : k;
        distance[1] = (mode == 0) ? 0 : (mode == 1) ? k : k % 7 + 1;
        for (int s = 0; s < 8; s++)
          for (int c = 0; c < 2; c++)
            if (distance[c] != 0)
              stream(s, (s + distance[c]) % 8, c, 100);
        cycles(100);
        window_start();
        cycles(300);
        settle();
        for (int s = 0; s < 8; s++)
          for (int c = 0; c < 2; c++)
            if (distance[c] != 0) begin
              longint gap;
              gap = flow_gap(s, (s + distance[c]) % 8, c);
              if (gap > worst)
                worst = gap;
              if (gap > 128)
                fail($sformatf("flow %0d to %0d class %0d stopped for %0d cycles beside %0s", s,
                               (s + distance[c]) % 8, c, gap,
                               (mode == 2) ? "one other flow" : "no other flow"));
            end
        traffic_off();
        cycles(60);
      end
    $display("one or two flows into every stop: longest gap %0d cycles", worst);
  endtask

  // R3 with a light flow on a pool of 4 beside two heavy flows of lower
  // accumulator index. A heavy accumulator is the fullest at nearly every
  // field, or ties with the light one and wins on its index, so the light
  // flow lives on the round-robin fields and must still be served within
  // the 56-field bound.
  task automatic return_light_four();
    longint worst;
    foreach (target[s, d, c])
      target[s][d][c] = 1;
    for (int d = 0; d < 8; d++) begin
      target[(d + 3) % 8][d][0] = 23;
      target[(d + 4) % 8][d][0] = 23;
      target[(d + 7) % 8][d][0] = 4;
    end
    apply_sizes();
    worst = 0;
    for (int pair = 0; pair < 4; pair++) begin
      for (int half = 0; half < 2; half++) begin
        int d;
        d = (pair % 2) + 4 * (pair / 2) + 2 * half;
        stream((d + 3) % 8, d, 0, 100);
        stream((d + 4) % 8, d, 0, 100);
        stream((d + 7) % 8, d, 0, 100);
      end
      cycles(400);
      window_start();
      cycles(1200);
      settle();
      for (int half = 0; half < 2; half++) begin
        int d;
        d = (pair % 2) + 4 * (pair / 2) + 2 * half;
        if (flow_gap((d + 7) % 8, d, 0) > worst)
          worst = flow_gap((d + 7) % 8, d, 0);
        if (flow_gap((d + 7) % 8, d, 0) > 512)
          fail($sformatf("light flow %0d to %0d on a pool of 4 starved for %0d cycles", (d + 7) % 8, d,
                         flow_gap((d + 7) % 8, d, 0)));
      end
      traffic_off();
      cycles(300);
    end
    $display("light flows of 4 credits beside two heavy ones: longest gap %0d cycles", worst);
  endtask

  // R3 with the light pool's four credits freed back to back. Stop d holds
  // both eject ports while stop d+3 fills its buffer with 30 requests and
  // 30 responses on pools of 30, and stop d+7 adds four requests on a pool
  // of 4 behind them, with a fifth waiting for a credit. Once the ports
  // open, the reads alternate between the classes, so both heavy
  // accumulators keep growing and the light one, which holds exactly 4,
  // is left to the round-robin fields. Each release also checks the turns
  // of the two classes (below).
  // Bound on the fifth flit, counted from the release: the light entries
  // are read within 70 cycles (34 requests alternating with responses),
  // the light accumulator waits at most 12 fields (three non-empty
  // accumulators, every fourth field round-robin), 104 cycles with the
  // first, and the field reaches stop d+7 in 23. The fifth flit then needs
  // at most 54 cycles beyond the idle 11 for a slot through the heavy
  // stream, and 60 behind the heavy requests in the buffer: 322 in all.
  localparam int LIGHT_HELD_CYCLES = 322;
  // The same release checks that the classes take turns at the buffer's
  // read port (specification, Eject buffer). Each port holds five flits
  // when it opens (its five places), and each class list holds about 30
  // entries, more than the 20 reads it gets in the window. Taking turns,
  // each class is read in every second cycle, so after the five held flits
  // and a read's four cycles to the output register each port passes one
  // flit per two cycles: at least 5 + (40 - 9) / 2 = 20 in the first 40
  // cycles. A class passed over while the other is read gets only its five
  // held flits until the other list runs empty.
  localparam int TURN_WINDOW = 40;
  localparam int TURN_LEAST = 20;

  task automatic return_light_held();
    longint worst;
    int fewest;
    worst = 0;
    fewest = TURN_WINDOW;
    foreach (target[s, d, c])
      target[s][d][c] = 0;
    for (int d = 0; d < 8; d++) begin
      target[(d + 3) % 8][d][0] = 30;
      target[(d + 3) % 8][d][1] = 30;
      target[(d + 7) % 8][d][0] = 4;
    end
    apply_sizes();
    for (int d = 0; d < 8; d++) begin
      int heavy;
      int light;
      int ejected_first;
      int class_first [2];
      int class_window [2];
      longint released;
      longint waited;
      heavy = (d + 3) % 8;
      light = (d + 7) % 8;
      ready_mode[d][0] = READY_OFF;
      ready_mode[d][1] = READY_OFF;
      stream(heavy, d, 0, 100);
      stream(heavy, d, 1, 100);
      cycles(100);
      repeat (5)
        script[light][0].push_back(d);
      cycles(250);
      settle();
      ejected_first = flow_ejected[light][d][0];
      class_first[0] = flow_ejected[heavy][d][0] + flow_ejected[light][d][0];
      class_first[1] = flow_ejected[heavy][d][1];
      released = cycle;
      ready_mode[d][0] = READY_ON;
      ready_mode[d][1] = READY_ON;
      waited = -1;
      class_window = '{-1, -1};
      for (int i = 0; i < 1000; i++) begin
        settle();
        if (i == TURN_WINDOW - 1) begin
          class_window[0] = flow_ejected[heavy][d][0] + flow_ejected[light][d][0] - class_first[0];
          class_window[1] = flow_ejected[heavy][d][1] - class_first[1];
        end
        if (flow_ejected[light][d][0] >= ejected_first + 5) begin
          waited = cycle - released;
          break;
        end
      end
      if (waited < 0 || waited > LIGHT_HELD_CYCLES)
        fail($sformatf("light pool %0d/%0d/0 held behind two heavy accumulators: %0d of 5 flits in %0d cycles, bound %0d",
                       light, d, flow_ejected[light][d][0] - ejected_first, waited < 0 ? 1000 : waited,
                       LIGHT_HELD_CYCLES));
      if (waited > worst)
        worst = waited;
      for (int c = 0; c < 2; c++) begin
        if (class_window[c] < 0)
          fail($sformatf("stop %0d class %0d ejects not counted in the first %0d cycles after the release",
                         d, c, TURN_WINDOW));
        else if (class_window[c] < fewest)
          fewest = class_window[c];
      end
      if (class_window[0] >= 0 && class_window[1] >= 0 &&
          (class_window[0] < TURN_LEAST || class_window[1] < TURN_LEAST))
        fail($sformatf("stop %0d passed %0d requests and %0d responses in the first %0d cycles after the release, at least %0d each with the classes taking turns",
                       d, class_window[0], class_window[1], TURN_WINDOW, TURN_LEAST));
      traffic_off();
      cycles(300);
    end
    $display("light pool of 4 freed at once beside two heavy accumulators: fifth flit after %0d cycles at most",
             worst);
    $display("both classes held, then released: at least %0d flits of each class in the first %0d cycles",
             fewest, TURN_WINDOW);
  endtask

  // Starvation under a flood. Stop v+3 streams responses to stop v+2 on a
  // pool of 43, which fills every slot that passes stop v except the ones
  // stop v reserves, because those flits would pass stop v. Stop v sends
  // its requests to stop v+5.
  // Stop v starts starving only after its head has held a credit for 24
  // cycles, and its reservation takes one revolution, so a lone flit waits
  // between 47 and 54 cycles longer than on an idle ring.
  // Counterexample D: a response head for a farther stop starves, and a
  // request head arrives shortly before the reserved slot comes back and may
  // take it. The response must still leave within 70 cycles.
  // Last, stop v+4 adds self-addressed requests. It starves too, and may not
  // take stop v's reserved slots, because its flits would pass stop v. Stop
  // v may not take the reserved slots of stop v+4 either, because its
  // requests pass that stop.
  task automatic floods();
    longint idle [2];
    longint near_idle [2];
    longint quickest [2];
    longint ride_worst;
    longint extra;
    longint response_extra;
    longint request_extra;
    longint onset_low;
    longint onset_high;
    longint worst_response;
    int request_first;

    foreach (target[s, d, c])
      target[s][d][c] = (c == 1 && s == (d + 1) % 8) ? 43 : (c == 0 && (s == d || s == (d + 3) % 8)) ? 4 : 1;
    apply_sizes();
    one_flit_wait(0, 5, 0, 0, idle[0]);
    one_flit_wait(0, 3, 1, 0, idle[1]);
    one_flit_wait(0, 1, 0, 0, near_idle[0]);
    one_flit_wait(0, 1, 1, 0, near_idle[1]);
    cycles(100);
    onset_low = 1000;
    onset_high = 0;
    worst_response = 0;
    request_first = 0;
    ride_worst = 0;

    for (int v = 0; v < 8; v++) begin
      int flooder;
      int self_sender;
      flooder = (v + 3) % 8;
      self_sender = (v + 4) % 8;
      stream(flooder, (v + 2) % 8, 1, 100);
      stream(v, (v + 5) % 8, 0, 100);
      cycles(200);
      window_start();
      cycles(800);
      settle();
      if (flow_gap(v, (v + 5) % 8, 0) > 54)
        fail($sformatf("stop %0d under a flood from stop %0d waited %0d cycles, bound 54", v, flooder,
                       flow_gap(v, (v + 5) % 8, 0)));
      if (flow_ejected[flooder][(v + 2) % 8][1] < 700)
        fail($sformatf("flood from stop %0d moved %0d flits in 800 cycles", flooder,
                       flow_ejected[flooder][(v + 2) % 8][1]));
      offer_percent[v][0] = 0;
      for (int waited = 0; waited < 1000 && (inj_valid[v][0] || scoreboard.pending[v][(v + 5) % 8][0].size() > 0);
           waited++)
        settle();

      // lone flits, the response last so that round-robin favours the request
      for (int trial = 0; trial < 4; trial++) begin
        int cls;
        cls = trial % 2;
        cycles(100 + 3 * trial + v);
        one_flit_wait(v, (v + 5 - 2 * cls) % 8, cls, idle[cls], extra);
        if (extra < onset_low)
          onset_low = extra;
        if (extra > onset_high)
          onset_high = extra;
        if (extra < 47 || extra > 54)
          fail($sformatf("lone class %0d flit of flooded stop %0d waited %0d cycles, expected 47 to 54",
                         cls, v, extra));
      end

      // Stop v+6 streams requests to the flooder and starves, so its
      // reserved slots are the only free ones that pass stop v+4. A flit
      // from v+4 to v+5 leaves the ring before their owner and may take
      // them. A flit that waited for its own reservation would take 47
      // cycles at least, as above, so the quickest of four must be faster.
      stream((v + 6) % 8, (v + 3) % 8, 0, 100);
      cycles(150);
      for (int cls = 0; cls < 2; cls++)
        quickest[cls] = 1000;
      for (int trial = 0; trial < 8; trial++) begin
        int cls;
        cls = trial % 2;
        cycles(40 + 7 * trial);
        one_flit_wait((v + 4) % 8, (v + 5) % 8, cls, near_idle[cls], extra);
        if (extra < quickest[cls])
          quickest[cls] = extra;
        if (extra > 54)
          fail($sformatf("class %0d flit from stop %0d to %0d beside starving stop %0d waited %0d cycles, bound 54",
                         cls, (v + 4) % 8, (v + 5) % 8, (v + 6) % 8, extra));
      end
      for (int cls = 0; cls < 2; cls++) begin
        if (quickest[cls] >= 47)
          fail($sformatf("class %0d flits from stop %0d to %0d never took a slot reserved by stop %0d: quickest waited %0d cycles",
                         cls, (v + 4) % 8, (v + 5) % 8, (v + 6) % 8, quickest[cls]));
        if (quickest[cls] > ride_worst)
          ride_worst = quickest[cls];
      end
      offer_percent[(v + 6) % 8][0] = 0;
      for (int waited = 0; waited < 1000 && (inj_valid[(v + 6) % 8][0]
                                          || scoreboard.pending[(v + 6) % 8][(v + 3) % 8][0].size() > 0); waited++)
        settle();

      for (int trial = 0; trial < 6; trial++) begin
        int delay;
        delay = 26 + 5 * trial + v % 5;
        cycles(100);
        fork
          one_flit_wait(v, (v + 3) % 8, 1, idle[1], response_extra);
          begin
            cycles(delay);
            one_flit_wait(v, (v + 5) % 8, 0, idle[0], request_extra);
          end
        join
        if (response_extra > worst_response)
          worst_response = response_extra;
        if (request_extra + delay < response_extra)
          request_first++;
        if (response_extra > 70 || request_extra > 70)
          fail($sformatf("flooded stop %0d, request offered %0d cycles after the response: waits %0d and %0d, bound 70",
                         v, delay, request_extra, response_extra));
      end

      stream(self_sender, self_sender, 0, 100);
      stream(v, (v + 5) % 8, 0, 100);
      cycles(200);
      window_start();
      cycles(800);
      settle();
      if (flow_gap(v, (v + 5) % 8, 0) > 54 || flow_gap(self_sender, self_sender, 0) > 54)
        fail($sformatf("flooded stops %0d and %0d, the second sending to itself, waited %0d and %0d cycles, bound 54",
                       v, self_sender, flow_gap(v, (v + 5) % 8, 0), flow_gap(self_sender, self_sender, 0)));
      traffic_off();
      cycles(200);
    end
    $display("floods: lone flits waited %0d to %0d cycles, response behind a late request %0d at most, request first in %0d of 48",
             onset_low, onset_high, worst_response, request_first);
    $display("floods: the quickest of four flits beside a starving stop waited %0d cycles at most", ride_worst);
    drain(20000, "review, floods");
  endtask

  // A starving stop whose head then loses its credit stays starving, because
  // its timer clears only on an insert, and it goes on reserving every second
  // slot it owns. Stop v+7 streams requests to v+1 on a pool of 48 and fills
  // every slot that passes stop v, except v's reserved ones, which its flits
  // may not take because they pass v. Stop v offers one request for v+5, and
  // its pool is lowered to 0 after that head has started starving and before
  // its reservation comes back. The stream then loses exactly one slot in 16.
  // A write that lands before the onset or after the insert leaves it every
  // slot, so the next offset is tried. Counting the offset from the offer to
  // the start of the write, it lands in time from -12 to 20 cycles at every
  // stop.
  localparam int STARVE_WINDOW = 800;

  task automatic starving_without_credit();
    int write_after [3] = '{4, -8, 16};
    int tries;

    foreach (target[s, d, c])
      target[s][d][c] = 0;
    for (int d = 0; d < 8; d++) begin
      target[(d + 6) % 8][d][0] = 48;
      target[(d + 3) % 8][d][0] = 4;
    end
    apply_sizes();

    tries = 0;
    for (int v = 0; v < 8; v++) begin
      int upstream;
      int far;
      bit starved;
      bit wrong;
      upstream = (v + 7) % 8;
      far = (v + 5) % 8;
      stream(upstream, (v + 1) % 8, 0, 100);
      cycles(200);
      starved = 0;
      wrong = 0;
      for (int trial = 0; trial < 3 && !starved && !wrong; trial++) begin
        int passed;
        tries++;

        // offer and lower the pool, the write first for a negative offset
        dest_mask[v][0] = 8'(1 << far);
        if (write_after[trial] < 0)
          fork
            size_write(v, far, 0, 0);
            begin
              cycles(-write_after[trial]);
              one_shot[v][0] = 1;
            end
          join
        else begin
          one_shot[v][0] = 1;
          cycles(write_after[trial]);
          size_write(v, far, 0, 0);
        end
        cycles(100);

        window_start();
        cycles(STARVE_WINDOW);
        settle();
        passed = flow_ejected[upstream][(v + 1) % 8][0];
        if (passed >= STARVE_WINDOW * 15 / 16 - 2 && passed <= STARVE_WINDOW * 15 / 16 + 2)
          starved = 1;
        else if (passed < STARVE_WINDOW - 2) begin
          wrong = 1;
          fail($sformatf("stream %0d to %0d past stop %0d, starving with its pool at 0, took %0d of %0d slots: expected %0d (every second owned slot reserved) or %0d",
                         upstream, (v + 1) % 8, v, passed, STARVE_WINDOW, STARVE_WINDOW * 15 / 16,
                         STARVE_WINDOW));
        end

        // the held request leaves on its own reservation
        size_write(v, far, 0, 4);
        for (int waited = 0; waited < 1000 && (inj_valid[v][0] || scoreboard.waiting(v, far, 0) > 0); waited++)
          settle();
      end
      if (!starved && !wrong)
        fail($sformatf("stop %0d never starved with its pool lowered to 0 in 3 tries", v));
      traffic_off();
      cycles(200);
    end
    $display("starving without a credit: %0d tries over 8 stops", tries);
    drain(20000, "review, starving without a credit");
  endtask

  // Credit loop against a pool of 1 on an idle ring: from stop 2 to every distance, its own stop
  // included, two requests back to back after a random wait, four times each. The second waits
  // for the first one's credit, so the gap between their ejects is one loop, 28 to 41 cycles
  // (specification, Main sizes and margins).
  task automatic credit_loop_pool_one();
    longint gap;
    longint loop_low;
    longint loop_high;
    int size_before [8];
    loop_low = 1000;
    loop_high = 0;
    for (int d = 0; d < 8; d++) begin
      size_before[d] = scoreboard.size[2][d][0];
      size_write(2, d, 0, 1);
    end
    for (int distance = 1; distance <= 8; distance++)
      for (int trial = 0; trial < 4; trial++) begin
        watch_src = 2;
        watch_dest = (2 + distance) % 8;
        watch_cls = 0;
        watch_times.delete();
        dest_mask[2][0] = 8'(1 << watch_dest);
        cycles($urandom_range(7, 0));
        burst_left[2][0] = 2;
        for (int waited = 0; waited < 300 && watch_times.size() < 2; waited++)
          settle();
        if (watch_times.size() < 2) begin
          fail($sformatf("two flits from stop 2 to stop %0d against a pool of 1: %0d arrived", watch_dest,
                         watch_times.size()));
        end else begin
          gap = watch_times[1] - watch_times[0];
          if (gap < loop_low)
            loop_low = gap;
          if (gap > loop_high)
            loop_high = gap;
          if (gap < 28 || gap > 41)
            fail($sformatf("credit loop from stop 2 to stop %0d against a pool of 1 took %0d cycles",
                           watch_dest, gap));
        end
        cycles(60);
      end
    watch_src = -1;
    for (int d = 0; d < 8; d++)
      size_write(2, d, 0, size_before[d]);
    $display("credit loop against a pool of 1: %0d to %0d cycles", loop_low, loop_high);
  endtask

  task automatic test_review();
    longint base_latency;
    longint worst_gap;
    int value;
    longint gap;
    int dests [];

    clear_sizes_reset();

    // L1 at every stop and class: five flits back to back to the next stop
    // on an idle ring, against a pool of 4. The first four leave on
    // consecutive cycles, and the fifth waits for the first one's credit.
    // Its loop to the next stop takes 28 to 35 cycles, and up to 8 more
    // because the return field may be chosen from accumulator values up to
    // eight cycles old.
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 2; c++) begin
        watch_src = s;
        watch_dest = (s + 1) % 8;
        watch_cls = c;
        watch_times.delete();
        dest_mask[s][c] = 8'(1 << watch_dest);
        burst_left[s][c] = 5;
        for (int waited = 0; waited < 300 && watch_times.size() < 5; waited++)
          settle();
        if (watch_times.size() < 5)
          fail($sformatf("burst from stop %0d class %0d: %0d of 5 flits arrived", s, c,
                         watch_times.size()));
        else if (watch_times[3] - watch_times[0] != 3 || watch_times[4] - watch_times[0] < 28
                 || watch_times[4] - watch_times[0] > 43)
          fail($sformatf("burst from stop %0d class %0d ejected at %0d %0d %0d %0d %0d", s, c,
                         watch_times[0], watch_times[1], watch_times[2], watch_times[3],
                         watch_times[4]));
      end
    watch_src = -1;
    cycles(100);

    // O2 at every stop, with the pools at reset size: the three stops before
    // stop v fill every slot that passes it, both classes, and stop v sends
    // both classes to the four stops beyond, so that it never waits for a
    // credit. Its flits are timed at the eject less three cycles a stop, which
    // on these otherwise idle destinations is the time they left stop v.
    // With both classes sending, a head waits at most 70 cycles.
    worst_gap = 0;
    for (int v = 0; v < 8; v++) begin
      int flood;
      longint start;
      for (int back = 1; back <= 3; back++)
        for (int c = 0; c < 2; c++) begin
          offer_percent[(v + 8 - back) % 8][c] = 100;
          dest_mask[(v + 8 - back) % 8][c] = 8'(((1 << ((v + 1) % 8)) | (1 << ((v + 2) % 8))
                                                 | (1 << ((v + 3) % 8))));
        end
      for (int c = 0; c < 2; c++) begin
        offer_percent[v][c] = 100;
        dest_mask[v][c] = 8'(8'hF0 << v | 8'hF0 >> (8 - v));
      end
      cycles(300);
      window_start();
      start = cycle;
      watch_src = v;
      watch_dest = 8;
      watch_times.delete();
      cycles(1000);
      settle();
      watch_times.push_back(start);
      watch_times.push_back(cycle);
      watch_times.sort();
      gap = 0;
      for (int i = 1; i < watch_times.size(); i++)
        if (watch_times[i] - watch_times[i - 1] > gap)
          gap = watch_times[i] - watch_times[i - 1];
      watch_src = -1;
      flood = 0;
      for (int back = 1; back <= 3; back++)
        for (int ahead = 1; ahead <= 3; ahead++)
          for (int c = 0; c < 2; c++)
            flood += flow_ejected[(v + 8 - back) % 8][(v + ahead) % 8][c];
      if (gap > 70)
        fail($sformatf("starving stop %0d waited %0d cycles between flits, bound 70", v, gap));
      if (flood < 800)
        fail($sformatf("flood past stop %0d moved only %0d flits in 1000 cycles", v, flood));
      if (gap > worst_gap)
        worst_gap = gap;
      traffic_off();
      cycles(300);
    end
    $display("starving stops with pools of 4: longest gap %0d cycles", worst_gap);

    return_few_flows();

    // Pools: big pools for the far streams and the heavy flow, the rest kept
    // within each destination's 64 entries.
    foreach (target[s, d, c])
      target[s][d][c] = scoreboard.size[s][d][c];
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 2; c++) begin
        target[s][5][c] = 1;
        target[s][6][c] = 1;
        target[s][7][c] = 1;
        target[s][4][c] = 1;
        target[s][0][c] = 3;
      end
    target[3][5][1] = 48;
    target[2][6][0] = 48;
    target[1][7][0] = 48;
    target[4][0][0] = 16;
    target[3][4][0] = 47;
    target[1][4][0] = 2;
    target[6][4][1] = 2;
    target[5][2][0] = 1;
    target[5][2][1] = 7;
    apply_sizes();

    // Idle ring: every tile passes a slot in exactly three cycles and the
    // links add none, so each stop of distance adds exactly three cycles
    // from port to port, at every stop.
    for (int s = 0; s < 8; s++)
      for (int distance = 1; distance <= 8; distance++) begin
        longint latency;
        send_one(s, (s + distance) % 8, 0, latency);
        if (s == 0 && distance == 1)
          base_latency = latency;
        if (latency != base_latency + 3 * (distance - 1))
          fail($sformatf("stop %0d to stop %0d on an idle ring took %0d cycles, expected %0d", s,
                         (s + distance) % 8, latency, base_latency + 3 * (distance - 1)));
      end
    $display("idle ring, port to port: %0d cycles to the next stop", base_latency);

    // O2: a lone stream from stop 2 to stop 6 takes every slot
    stream(2, 6, 0, 100);
    cycles(400);
    window_start();
    cycles(1000);
    settle();
    if (flow_ejected[2][6][0] < 1000)
      fail($sformatf("lone stream 2 to 6 moved %0d flits in 1000 cycles", flow_ejected[2][6][0]));
    $display("lone stream 2 to 6: %0d flits in 1000 cycles", flow_ejected[2][6][0]);

    // O2: stops 1 to 3 flood every slot that passes stop 4, which sends
    // requests only to stop 0 on a pool of 16. With one class sending, a head
    // that holds a credit waits at most 54 cycles, and the flits eject at that
    // spacing because stop 0 is otherwise idle.
    stream(1, 7, 0, 100);
    stream(3, 5, 1, 100);
    stream(4, 0, 0, 100);
    cycles(400);
    window_start();
    cycles(3000);
    settle();
    gap = flow_gap(4, 0, 0);
    $display("starving stop 4: %0d flits in 3000 cycles, longest gap %0d cycles, flood %0d/%0d/%0d",
             flow_ejected[4][0][0], gap, flow_ejected[1][7][0], flow_ejected[2][6][0],
             flow_ejected[3][5][1]);
    if (gap > 54)
      fail($sformatf("starving stop 4 waited %0d cycles between flits, bound 54", gap));
    if (flow_ejected[1][7][0] + flow_ejected[2][6][0] + flow_ejected[3][5][1] < 2500)
      fail("the flood did not fill the ring past stop 4");
    traffic_off();
    cycles(300);

    // Both class heads of stop 3 are eligible in every cycle on an idle
    // ring, and take turns.
    stream(3, 4, 0, 100);
    stream(3, 5, 1, 100);
    cycles(400);
    window_start();
    cycles(1000);
    settle();
    if (flow_ejected[3][4][0] < 450 || flow_ejected[3][5][1] < 450)
      fail($sformatf("classes of stop 3 did not take turns: %0d request and %0d response flits in 1000 cycles",
                     flow_ejected[3][4][0], flow_ejected[3][5][1]));
    traffic_off();
    cycles(300);

    // O3: one heavy and two light flows into stop 4. Stop 4 reads one flit a
    // cycle over both classes, so the light pools hold 2 credits, and the
    // light accumulators are never the fullest. A non-empty accumulator waits
    // at most 56 return fields (448 cycles), so with the ride back and the
    // ports a light flow ejects at least once every 512 cycles.
    stream(3, 4, 0, 100);
    stream(1, 4, 0, 100);
    stream(6, 4, 1, 100);
    cycles(600);
    window_start();
    cycles(2000);
    settle();
    $display("heavy 3 to 4: %0d flits in 2000 cycles, light %0d and %0d, longest light gaps %0d and %0d",
             flow_ejected[3][4][0], flow_ejected[1][4][0], flow_ejected[6][4][1],
             flow_gap(1, 4, 0), flow_gap(6, 4, 1));
    if (flow_ejected[3][4][0] < 1750)
      fail($sformatf("heavy flow 3 to 4 moved %0d flits in 2000 cycles, needs 1750",
                     flow_ejected[3][4][0]));
    if (flow_gap(1, 4, 0) > 512 || flow_gap(6, 4, 1) > 512)
      fail("a light flow into stop 4 starved");
    // The lights get only the round-robin fields, one field in 32 cycles
    // carrying at most a light pool of 2, so the heavy flow keeps the rest.
    if (flow_ejected[1][4][0] + flow_ejected[6][4][1] > 2 * 2000 / 32 + 4)
      fail($sformatf("light flows into stop 4 moved %0d flits in 2000 cycles, more than the round-robin fields carry",
                     flow_ejected[1][4][0] + flow_ejected[6][4][1]));
    traffic_off();
    cycles(300);

    // O4: self-addressed flows on pools of 4 keep running
    for (int s = 1; s <= 3; s++)
      for (int c = 0; c < 2; c++)
        stream(s, s, c, 100);
    cycles(300);
    window_start();
    cycles(3000);
    settle();
    for (int s = 1; s <= 3; s++)
      for (int c = 0; c < 2; c++)
        if (flow_gap(s, s, c) > 128)
          fail($sformatf("self-addressed flow of stop %0d class %0d stopped for %0d cycles", s, c,
                         flow_gap(s, s, c)));
    traffic_off();
    drain(20000, "review, flows");
    dests = '{1, 2, 3};
    expect_pools_empty(dests, "review, self-addressed");

    // L1: stop 2 holds both eject ports, every source keeps offering flits
    // for it, and stop 6 mixes heads for stop 2 and stop 7. Each pool must
    // fill exactly to its size and never beyond it.
    ready_mode[2][0] = READY_OFF;
    ready_mode[2][1] = READY_OFF;
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 2; c++)
        stream(s, 2, c, 100);
    dest_mask[6][0] = 8'b1000_0100;
    for (int i = 0; i < 6; i++)
      outstanding_read(5, 2, i % 2, value);
    cycles(600);
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 2; c++) begin
        outstanding_read(s, 2, c, value);
        if (value != scoreboard.size[s][2][c])
          fail($sformatf("pool %0d/2/%0d holds %0d credits with its source stalled, size %0d", s,
                         c, value, scoreboard.size[s][2][c]));
      end
    ready_mode[2][0] = READY_ON;
    ready_mode[2][1] = READY_ON;
    drain(20000, "review, L1");
    dests = '{2, 7};
    expect_pools_empty(dests, "review, L1");
    scoreboard.settled();

    // O2 and O3 at every stop. Each destination gets a request pool of 42
    // from five stops back, one of 8 from its upstream neighbour and 1 in
    // every other pool. Stop x streams to x+5 at full rate, so stop x+1,
    // sending requests to x+2, starves and must get a slot within 54 cycles.
    // Two light flows into x+5, one per class on pools of 1, must not wait
    // more than 512 cycles beside the heavy one.
    foreach (target[s, d, c])
      target[s][d][c] = (c == 1) ? 1 : (s == (d + 3) % 8) ? 42 : (s == (d + 7) % 8) ? 8 : 1;
    apply_sizes();
    for (int x = 0; x < 8; x++) begin
      int far;
      int victim;
      far = (x + 5) % 8;
      victim = (x + 1) % 8;
      stream(x, far, 0, 100);
      stream(victim, (x + 2) % 8, 0, 100);
      stream((x + 3) % 8, far, 0, 100);
      stream((x + 4) % 8, far, 1, 100);
      cycles(400);
      window_start();
      cycles(1500);
      settle();
      if (flow_gap(victim, (x + 2) % 8, 0) > 54)
        fail($sformatf("stop %0d starving behind stop %0d waited %0d cycles between flits, bound 54",
                       victim, x, flow_gap(victim, (x + 2) % 8, 0)));
      if (flow_ejected[x][far][0] < 1313)
        fail($sformatf("heavy flow %0d to %0d moved %0d flits in 1500 cycles", x, far,
                       flow_ejected[x][far][0]));
      if (flow_gap((x + 3) % 8, far, 0) > 512 || flow_gap((x + 4) % 8, far, 1) > 512)
        fail($sformatf("a light flow into stop %0d starved: gaps %0d and %0d", far,
                       flow_gap((x + 3) % 8, far, 0), flow_gap((x + 4) % 8, far, 1)));
      if (x == 0)
        $display("far stream 0 to 5: %0d flits in 1500 cycles, stop 1 longest gap %0d, light gaps %0d and %0d",
                 flow_ejected[0][5][0], flow_gap(1, 2, 0), flow_gap(3, 5, 0), flow_gap(4, 5, 1));
      traffic_off();
      cycles(300);
    end
    drain(20000, "review, every stop");

    return_light_four();
    return_light_held();
    floods();
    starving_without_credit();
    traffic_off();
    drain(20000, "before the credit loop");
    credit_loop_pool_one();
  endtask

  // Eject ready patterns

  task automatic test_eject();
    int dests [];
    clear_sizes_reset();
    for (int phase = 0; phase < 4; phase++) begin
      traffic_random(60, 100, 20);
      foreach (ready_mode[s, c])
        case (phase)
          0: ready_mode[s][c] = READY_TOGGLE;
          1: ready_mode[s][c] = READY_RANDOM;
          2: ready_percent[s][c] = 10;
          default: ready_mode[s][c] = ((s + c) % 2 == 1) ? READY_TOGGLE : READY_RANDOM;
        endcase
      if (phase == 2) begin
        // long holds, then full release
        for (int burst = 0; burst < 6; burst++) begin
          foreach (ready_mode[s, c])
            ready_mode[s][c] = ($urandom_range(1, 0) == 1) ? READY_OFF : READY_ON;
          cycles($urandom_range(300, 50));
        end
      end else begin
        cycles(3000);
      end
    end
    // Every destination holds both ports while every source offers at full
    // rate, until the buffers and queues are full, then all release at once.
    traffic_random(100, 100, 100);
    foreach (ready_mode[s, c])
      ready_mode[s][c] = READY_OFF;
    cycles(600);
    for (int s = 0; s < 8; s++)
      for (int d = 0; d < 8; d++)
        for (int c = 0; c < 2; c++) begin
          int value;
          outstanding_read(s, d, c, value);
        end
    foreach (ready_mode[s, c])
      ready_mode[s][c] = READY_ON;
    cycles(1000);

    // One destination at a time holds its ports while all sixteen pools for
    // it fill, so its buffer and both class lists run through all 64 entries.
    traffic_off();
    cycles(300);
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 2; c++)
          stream(s, d, c, 100);
      ready_mode[d][0] = READY_OFF;
      ready_mode[d][1] = READY_OFF;
      cycles(300);
      traffic_off();
      ready_mode[d][0] = ($urandom_range(1, 0) == 1) ? READY_ON : READY_TOGGLE;
      ready_mode[d][1] = ($urandom_range(1, 0) == 1) ? READY_ON : READY_TOGGLE;
      cycles(300);
    end

    drain(40000, "eject patterns");
    dests = '{0, 1, 2, 3, 4, 5, 6, 7};
    expect_pools_empty(dests, "eject patterns");
    stale_check();
  endtask

  // Counterexample B at every stop and class. Stop s sends nine flits to
  // stop s+2, whose agent holds both eject ports: five fill the staging and
  // four stay in the buffer with their credits, so the pool of 4 is empty.
  // Then head A goes to stop s+1 with a credit and entry B behind it to stop
  // s+2, which must wait for a credit that only the agent's release frees.
  task automatic stale_check();
    int value;
    foreach (ready_mode[s, c])
      ready_mode[s][c] = READY_OFF;
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 2; c++) begin
        repeat (9)
          script[s][c].push_back((s + 2) % 8);
        script[s][c].push_back((s + 1) % 8);
        script[s][c].push_back((s + 2) % 8);
      end
    cycles(400);
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 2; c++) begin
          outstanding_read(s, (s + 2) % 8, c, value);
          if (value != 4)
            fail($sformatf("stale check: pool %0d/%0d/%0d holds %0d credits with its destination stalled, size 4",
                           s, (s + 2) % 8, c, value));
          if (round == 0) begin
            outstanding_read(s, (s + 1) % 8, c, value);
            if (value != 1)
              fail($sformatf("stale check: head A of stop %0d class %0d did not leave (pool %0d/%0d/%0d holds %0d)",
                             s, c, s, (s + 1) % 8, c, value));
          end
        end
    foreach (ready_mode[s, c])
      ready_mode[s][c] = READY_ON;
    drain(20000, "stale check");
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 2; c++)
        if (flow_ejected[s][(s + 2) % 8][c] < 10)
          fail($sformatf("stale check: stop %0d class %0d delivered %0d of 10 flits to stop %0d", s, c,
                         flow_ejected[s][(s + 2) % 8][c], (s + 2) % 8));
  endtask

  // Resets alone, together, mid-traffic and at their minimum length

  task automatic expect_sizes_reset(string when);
    apb_expect(12'h004, 32'd1, $sformatf("%s, STATUS", when));
  endtask

  task automatic program_some_sizes();
    int count;
    programmed_dest = $urandom_range(7, 0);
    if (scoreboard.sizes_reset)
      clear_sizes_reset();
    count = scoreboard.size[0][programmed_dest][0];
    if (count > 2)
      count = 2;
    move_credits(programmed_dest, 0, 0, 1, 1, count);
  endtask

  task automatic random_tap_walk();
    bit unused;
    repeat ($urandom_range(30, 8))
      tap_step(1'($urandom_range(1, 0)), 1'b0, unused);
  endtask

  task automatic first_agent_access();
    // Offer on a quiet port in the cycle right after release; it must be
    // taken once ready rises and come out at its destination.
    offer_percent[7][1] = 100;
    dest_mask[7][1] = 8'h01;
  endtask

  task automatic test_reset();
    logic [31:0] unused;
    bit error;
    bit done;

    for (int round = 0; round < 3; round++) begin
      traffic_random(20, 80, 40);
      program_some_sizes();
      cycles(500);

      // core reset alone: APB refuses, TAP keeps working
      random_tap_walk();
      tap_to_idle();
      fork
        begin
          #($urandom_range(900, 100) / 100.0);
          core_reset_pulse(RESET_NS);
          first_agent_access();
        end
        begin
          #20;
          apb_access(0, 12'h000, 32'd0, unused, error, done);
          if (!done || !error)
            fail("APB read during core reset did not end with pslverr");
        end
        tap_expect_idcode("during core reset");
      join
      traffic_random(20, 80, 40);
      first_agent_access();
      first_access_after_core_reset(0, 2);
      cycles(1000);

      // SIZES_RESET interlock: a core reset between two size writes
      clear_sizes_reset();
      size_write(3, 1, 0, 2);
      core_reset_pulse(RESET_NS);
      first_access_after_core_reset(0, 3);
      apb_access(1, size_address(3, 1, 1), 32'd6, unused, error, done);
      if (!error)
        fail("size write after a core reset was not refused");
      apb_expect(size_address(3, 1, 0), 32'd4, "SIZE after interlock");
      apb_expect(size_address(3, 1, 1), 32'd4, "SIZE after interlock");
      expect_sizes_reset("interlock");
      traffic_random(20, 80, 40);
      cycles(500);

      // APB reset alone: traffic and sizes untouched
      program_some_sizes();
      fork
        begin
          #($urandom_range(900, 100) / 100.0);
          apb_reset_pulse(RESET_NS);
          apb_expect(12'h000, 32'h43520001, "first APB access after APB reset");
        end
        tap_expect_idcode("during APB reset");
      join
      apb_expect(size_address(1, programmed_dest, 1), 32'(scoreboard.size[1][programmed_dest][1]),
                 "SIZE after APB reset");
      apb_expect(12'h004, 32'd0, "STATUS after APB reset");
      cycles(500);

      // TAP reset alone in the middle of a scan: Test-Logic-Reset, then the
      // next TCK edges are followed
      fork
        begin
          logic [63:0] out;
          tap_ir(4'b0001, unused[3:0]);
          tap_dr(32, 64'd0, out);
        end
        begin
          #($urandom_range(900, 100) + $urandom_range(99, 0) / 100.0);
          tap_reset_pulse(RESET_NS);
        end
      join
      tap_expect_idcode_from_reset("after TAP reset");
      tap_expect_ir_capture(4'b1111, "after TAP reset");
      apb_expect(size_address(1, programmed_dest, 1), 32'(scoreboard.size[1][programmed_dest][1]),
                 "SIZE after TAP reset");
      cycles(500);

      // all three together
      random_tap_walk();
      #($urandom_range(900, 100) / 100.0);
      all_reset_pulse(RESET_NS);
      fork
        first_agent_access();
        tap_expect_idcode_from_reset("after all resets");
        first_access_after_core_reset(0, 2);
      join
      traffic_random(20, 80, 40);
      cycles(800);
    end

    drain(40000, "resets");
    reset_bypass();
  endtask

  // In test_mode the tester drives both resets straight past their
  // synchronizers, so the ports leave a core reset exactly two core cycles
  // sooner than in functional mode, and APB answers right after its release.
  task automatic release_to_ready(bit bypass, output int count);
    test_mode = bypass;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    scoreboard.doom();
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    scoreboard.restart();
    count = 0;
    do begin
      settle();
      count++;
    end while (!inj_ready[0][0] && count < 40);
    if (!inj_ready[0][0])
      fail($sformatf("inject ready never rose after a core reset with test_mode %0d", bypass));
    cycles(20);
  endtask

  task automatic reset_bypass();
    int bypassed;
    int synchronized;

    release_to_ready(1, bypassed);
    release_to_ready(0, synchronized);
    if (synchronized - bypassed != 2)
      fail($sformatf("core reset to inject ready took %0d cycles in test_mode and %0d without, expected 2 fewer",
                     bypassed, synchronized));
    $display("core reset release to inject ready: %0d cycles in test_mode, %0d in functional mode", bypassed,
             synchronized);

    test_mode = 1'b1;
    apb_reset_pulse(RESET_NS);
    apb_expect(12'h000, 32'h43520001, "first APB access after APB reset in test_mode");
    test_mode = 1'b0;
    first_access_after_core_reset(0, 1);
  endtask

  // From Test-Logic-Reset: IDCODE is the instruction after any TAP reset.
  task automatic tap_expect_idcode_from_reset(input string what);
    logic [63:0] out;
    tap_dr_read(1, 32, out);
    if (out[31:0] !== 32'h1CA75001)
      fail($sformatf("%s: IDCODE from reset read %08h", what, out[31:0]));
  endtask

  // Each reset in each cycle of an APB transfer

  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit done;

    clear_sizes_reset();
    traffic_random(10, 40, 50);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 14; offset++) begin
        bit write;
        bit status_write;
        int src;
        int dest;
        int cls;
        int old_size;
        int new_size;
        real start_ns;
        real assert_ns;
        real end_ns;
        real release_ns;

        if (scoreboard.sizes_reset)
          clear_sizes_reset();
        src = $urandom_range(7, 0);
        dest = $urandom_range(7, 0);
        cls = $urandom_range(1, 0);
        old_size = scoreboard.size[src][dest][cls];
        new_size = (old_size > 0) ? old_size - 1 : 0;
        write = (offset % 3) != 2;
        status_write = kind == 0 && offset % 2 == 1;
        fork
          begin
            @(posedge apb_clk);
            start_ns = $realtime;
            if (status_write)
              apb_access(1, 12'h004, 32'd1, value, error, done);
            else
              apb_access(write, write ? size_address(src, dest, cls) : outstanding_address(src, dest, cls),
                         32'(new_size), value, error, done);
            end_ns = $realtime;
          end
          begin
            @(posedge apb_clk);
            repeat (offset) @(posedge apb_clk);
            #($urandom_range(900, 50) / 100.0);
            assert_ns = $realtime;
            case (kind)
              0: core_reset_pulse(RESET_NS);
              1: apb_reset_pulse(RESET_NS);
              default: tap_reset_pulse(RESET_NS);
            endcase
            release_ns = $realtime;
          end
        join

        case (kind)
          0: begin
            // core reset: a transfer still waiting when the APB side sees the
            // reset ends with pslverr. Its copy of the core reset crosses two
            // or three flops, so an answer already on its way may still end
            // the transfer within four APB cycles of the assertion.
            if (!done)
              fail("APB transfer across a core reset never ended");
            if (done && !error && end_ns > assert_ns + 40.0)
              fail($sformatf("core reset at APB cycle %0d: transfer ended without pslverr %.1f ns after the assertion",
                             offset, end_ns - assert_ns));
            first_access_after_core_reset(offset, 3);
          end
          1: begin
            apb_expect(12'h000, 32'h43520001,
                       $sformatf("first access after APB reset at APB cycle %0d", offset));
            if (write && !status_write) begin
              apb_read(size_address(src, dest, cls), value);
              if (value != old_size && value != new_size)
                fail($sformatf("APB reset at cycle %0d: SIZE reads %0d, written %0d over %0d", offset,
                               value, new_size, old_size));
              if (value != old_size)
                scoreboard.size_written(src, dest, cls, int'(value));
            end
          end
          default: begin
            if (!done || error)
              fail($sformatf("APB transfer across a TAP reset at cycle %0d ended with pslverr", offset));
            tap_expect_idcode_from_reset($sformatf("first scan after TAP reset at APB cycle %0d", offset));
            if (write)
              scoreboard.size_written(src, dest, cls, new_size);
          end
        endcase
        cycles(200);
      end
    drain(40000, "resets across APB transfers");
    $display("APB refusals in a row right after a core reset: at most %0d", most_refusals);
  endtask

  // The APB side may still see the core in reset for a few cycles after
  // release, and then refuses. Once it answers, the sizes must be at reset
  // values and no request held over the reset may have been performed.
  task automatic first_access_after_core_reset(int offset, int size_reads);
    logic [31:0] value;
    bit error;
    bit done;
    int refusals;
    refusals = 0;
    do begin
      apb_access(0, 12'h004, 32'd0, value, error, done);
      if (error)
        refusals++;
    end while (error && refusals < 20);
    if (refusals >= 20)
      fail("APB keeps refusing after a core reset");
    if (value !== 32'd1)
      fail($sformatf("core reset at APB cycle %0d: STATUS reads %08h afterwards", offset, value));
    if (refusals > 2)
      fail($sformatf("core reset at APB cycle %0d: %0d refusals after release", offset, refusals));
    if (refusals > most_refusals)
      most_refusals = refusals;
    for (int i = 0; i < size_reads; i++) begin
      int src;
      int dest;
      int cls;
      src = $urandom_range(7, 0);
      dest = $urandom_range(7, 0);
      cls = $urandom_range(1, 0);
      apb_expect(size_address(src, dest, cls), 32'd4, "SIZE after core reset");
    end
  endtask

  // Each reset in each cycle of a TAP transfer into the core clock

  task automatic test_reset_tap();
    logic [39:0] failed;
    logic [3:0] unused;
    logic [31:0] status;
    bit done;
    bit busy;

    // A run shows at the ports as a long stretch with every port idle, so
    // with no traffic the bench sees each run without a status scan.
    for (int kind = 0; kind < 3; kind++) begin
      bit status_checked;
      status_checked = 0;
      for (int offset = 0; offset < 8; offset++) begin
        real assert_ns;
        real release_ns;
        real update_ns;
        bit update_entered;
        bit update_left;
        logic [63:0] out;

        clear_sizes_reset();
        tap_ir(4'b1000, unused);
        tap_dr(1, 64'd0, out);
        update_entered = 0;
        update_left = 0;
        update_ns = 0;
        hold_seen = 0;
        hold_watch = 1;

        fork
          begin
            bit tdo;
            // MBIST_RUN scan of a 1, from Run-Test/Idle
            tap_step(1, 0, tdo);
            tap_step(0, 0, tdo);
            tap_step(0, 0, tdo);
            tap_step(1, 1, tdo);
            tap_step(1, 0, tdo);
            if (!tap_was_aborted) begin
              update_entered = 1;
              update_ns = $realtime + 10.0;
            end
            tap_step(0, 0, tdo);
            if (!tap_was_aborted)
              update_left = 1;
          end
          begin
            @(posedge tap_tck);
            repeat (offset) @(posedge tap_tck);
            #($urandom_range(1900, 100) / 100.0);
            assert_ns = $realtime;
            case (kind)
              0: core_reset_pulse(RESET_NS);
              1: apb_reset_pulse(RESET_NS);
              default: tap_reset_pulse(RESET_NS);
            endcase
            release_ns = $realtime;
          end
        join
        tap_to_idle();
        cycles(800);
        hold_watch = 0;

        case (kind)
          0: begin
            // The controller is cleared by the core reset, and a request that
            // rises during the reset is ignored. Within a few nanoseconds of
            // either edge of the reset the request may fall on either side.
            if (update_ns > release_ns + 10.0 && !hold_seen)
              fail($sformatf("core reset at TCK cycle %0d: run requested after release did not run",
                             offset));
            if (update_ns > assert_ns + 5.0 && update_ns < release_ns - 5.0 && hold_seen)
              fail($sformatf("core reset at TCK cycle %0d: run requested during the reset ran",
                             offset));
            first_access_after_core_reset(offset, 0);
          end
          1: begin
            if (!hold_seen)
              fail($sformatf("APB reset at TCK cycle %0d stopped the MBIST run", offset));
          end
          default: begin
            // TAP reset: the request rises in Update-DR. A reset inside that
            // state may come before or after the update edge.
            if (update_left && !hold_seen)
              fail($sformatf("TAP reset at TCK cycle %0d: completed request did not run", offset));
            if (!update_entered && hold_seen)
              fail($sformatf("TAP reset at TCK cycle %0d: aborted request started a run", offset));
          end
        endcase
        if (kind != 0) begin
          apb_read(12'h004, status);
          if (status[0] != hold_seen)
            fail($sformatf("reset kind %0d at TCK cycle %0d: SIZES_RESET %0d but MBIST ran %0d", kind,
                           offset, status[0], hold_seen));
        end
        // a run cut short by a core reset does not start again
        if (kind == 0 && offset == 7) begin
          mbist_status(done, busy, failed);
          if (done || busy)
            fail($sformatf("core reset during a run left done %0d busy %0d", done, busy));
        end

        // once per reset kind, the result of a run that must have completed
        if (!status_checked && (kind == 1 || (kind == 2 && update_left)
                                || (kind == 0 && update_ns > release_ns + 10.0))) begin
          status_checked = 1;
          mbist_status(done, busy, failed);
          if (!done || busy || failed != 0)
            fail($sformatf("reset kind %0d: MBIST status done %0d busy %0d fail bits %010h", kind, done,
                           busy, failed));
        end
        scoreboard.restart();
      end
      if (!status_checked)
        fail($sformatf("reset kind %0d: no offset left a complete run", kind));
    end

    // resets across the capture of MBIST_STATUS
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 4; offset++) begin
        logic [63:0] out;
        mbist_start();
        tap_ir(4'b1001, unused);
        cycles(450);
        fork
          tap_dr(42, 64'd0, out);
          begin
            @(posedge tap_tck);
            repeat (offset) @(posedge tap_tck);
            #($urandom_range(1900, 100) / 100.0);
            case (kind)
              0: core_reset_pulse(RESET_NS);
              1: apb_reset_pulse(RESET_NS);
              default: tap_reset_pulse(RESET_NS);
            endcase
          end
        join
        tap_to_idle();
        if (kind == 1) begin
          // the APB reset leaves the scan untouched
          if (!(out[0] === 1'b1 && out[41:1] === '0))
            fail($sformatf("APB reset at TCK cycle %0d corrupted the status scan: %011h", offset,
                           out[41:0]));
        end else begin
          mbist_status(done, busy, failed);
          if (kind == 0 && (done || busy || failed != 0))
            fail($sformatf("core reset at TCK cycle %0d of a status scan left done %0d busy %0d", offset,
                           done, busy));
          if (kind == 2 && (!done || busy || failed != 0))
            fail($sformatf("TAP reset at TCK cycle %0d of a status scan lost the result", offset));
        end
        scoreboard.restart();
        hold_watch = 0;
      end
  endtask

  // MBIST under traffic

  task automatic mbist_under_traffic(bit rerise, bit tap_reset_mid, output int length);
    logic [39:0] failed;
    logic [63:0] out;
    logic [3:0] unused;
    logic [31:0] value;
    bit error;
    bit done;

    traffic_random(40, 90, 40);
    cycles(2000);
    mbist_start();
    fork
      begin
        #100;
        apb_access(0, 12'h000, 32'd0, value, error, done);
        if (!done || !error)
          fail("APB read during MBIST did not end with pslverr");
      end
      if (rerise) begin
        tap_dr(1, 64'd0, out);
        if (out[0] !== 1'b1)
          fail("MBIST_RUN captured 0 after a start");
        tap_dr(1, 64'd1, out);
      end
      if (tap_reset_mid) begin
        #200;
        tap_reset_pulse(RESET_NS);
        tap_to_idle();
      end
    join
    for (int waited = 0; waited < 5000 && !hold_seen; waited += 16)
      cycles(16);
    if (!hold_seen)
      fail("the ports never showed the MBIST hold");
    mbist_wait(failed);
    if (failed != 0)
      fail($sformatf("MBIST under traffic failed SRAMs %010h", failed));
    length = hold_length;
    $display("MBIST hold lasted %0d cycles", length);
    offer_pause = 0;

    // Interlock after MBIST: sizes are back at 4 and a size write is refused
    // until SIZES_RESET is cleared.
    expect_sizes_reset("after MBIST");
    apb_expect(size_address(0, 1, 0), 32'd4, "SIZE after MBIST");
    apb_access(1, size_address(0, 1, 0), 32'd3, value, error, done);
    if (!error)
      fail("size write after MBIST was not refused");
    clear_sizes_reset();
  endtask

  // R2: an APB read that is waiting in the crossing when a run starts ends
  // with pslverr, or normally while the APB side's copy of the core reset
  // still lags (four APB cycles after the hold reaches the core side), and
  // the first access after the run completes. The read starts at a
  // different time before Update-DR in each trial.
  task automatic mbist_read_race();
    logic [39:0] failed;
    logic [31:0] value;
    int waiting_refused;
    waiting_refused = 0;
    for (int trial = 0; trial < 6; trial++) begin
      real start_ns;
      real end_ns;
      bit error;
      bit done;
      mbist_update_ns = 0;
      fork
        mbist_start();
        begin
          #(380.0 + 10.0 * trial + 1.0 * $urandom_range(3, 0));
          start_ns = $realtime;
          apb_access(0, 12'h000, 32'd0, value, error, done);
          end_ns = $realtime;
        end
      join
      if (!done)
        fail("APB read across the start of MBIST never ended");
      else if (!error && value !== 32'h43520001)
        fail($sformatf("APB read across the start of MBIST returned %08h", value));
      else if (!error && end_ns > mbist_update_ns + 60.0)
        fail($sformatf("APB read across the start of MBIST ended normally %.1f ns after Update-DR",
                       end_ns - mbist_update_ns));
      if (error && start_ns < mbist_update_ns)
        waiting_refused++;
      cycles(900);
      mbist_wait(failed);
      apb_expect(12'h004, 32'd1, "first access after a run that met an APB read");
      clear_sizes_reset();
      scoreboard.restart();
      hold_watch = 0;
      offer_pause = 0;
    end
    if (waiting_refused == 0)
      fail("no APB read was waiting when MBIST started");
    $display("APB reads waiting when MBIST started and ended with pslverr: %0d of 6", waiting_refused);
  endtask

  task automatic test_mbist();
    int first;
    int second;
    int third;
    int dests [];

    clear_sizes_reset();
    move_credits(1, 1, 0, 0, 0, 2);
    mbist_under_traffic(0, 0, first);
    traffic_random(40, 90, 40);
    cycles(2000);
    mbist_under_traffic(1, 0, second);
    traffic_random(40, 90, 40);
    cycles(2000);
    mbist_under_traffic(0, 1, third);

    // A rise while busy is ignored, so it cannot lengthen the run.
    if (second > first + 16 || second < first - 16)
      fail($sformatf("MBIST with a second request lasted %0d cycles against %0d", second, first));
    if (third > first + 16 || third < first - 16)
      fail($sformatf("MBIST with a TAP reset lasted %0d cycles against %0d", third, first));

    traffic_off();
    mbist_read_race();

    traffic_random(40, 90, 40);
    cycles(3000);
    drain(40000, "after MBIST");
    dests = '{0, 1, 2, 3, 4, 5, 6, 7};
    expect_pools_empty(dests, "after MBIST");
  endtask

  // MBIST with a stuck bit planted by the SRAM model

  // The fail bits that +sram_fault should set: u_rb<n>.u_ram<m> names one SRAM, u_ram<m> alone
  // that SRAM in every stop.
  task automatic fault_bits(output logic [39:0] expected, output string fault, output bit ok);
    int stop;
    int sram;
    ok = 0;
    expected = '0;
    if (!$value$plusargs("sram_fault=%s", fault)) begin
      fail("+sram_fault is not given");
      return;
    end
    for (int i = 0; i + 4 <= fault.len(); i++)
      if (fault.substr(i, i + 3) == "u_rb") begin
        fault = fault.substr(i, fault.len() - 1);
        break;
      end
    if (fault.len() > 5 && fault.substr(0, 4) == "u_ram") begin
      if ($sscanf(fault, "u_ram%d", sram) != 1 || sram > 4) begin
        fail($sformatf("+sram_fault=%s names no receive-buffer SRAM", fault));
        return;
      end
      for (int s = 0; s < 8; s++)
        expected[5 * s + sram] = 1'b1;
    end else if ($sscanf(fault, "u_rb%d.u_ram%d", stop, sram) != 2 || stop > 7 || sram > 4) begin
      fail($sformatf("+sram_fault=%s names no receive-buffer SRAM", fault));
      return;
    end else begin
      expected[5 * stop + sram] = 1'b1;
    end
    ok = 1;
  endtask

  task automatic test_mbist_fault();
    string fault;
    logic [39:0] failed;
    logic [39:0] expected;
    bit ok;
    bit done;
    bit busy;

    fault_bits(expected, fault, ok);
    if (!ok)
      return;
    mbist_start();
    cycles(900);
    mbist_wait(failed);
    if (failed !== expected)
      fail($sformatf("MBIST with %s stuck: fail bits %010h, expected %010h", fault, failed, expected));
    $display("MBIST with %s stuck: fail bits %010h", fault, failed);

    // Done reaches TCK through a two-flop synchronizer, so a capture one TCK edge after a core
    // reset still shows done 1. The fail bits are valid while done is 1, so that capture must
    // show the run's fail bits. Later captures show done 0 and every fail bit 0.
    fork
      begin
        logic [63:0] status;
        tap_dr_read(0, 42, status);
        if (status[0] !== 1'b1)
          fail($sformatf("capture right after a core reset missed the done lag: status %011h", status[41:0]));
        else if (status[41:2] !== expected)
          fail($sformatf("capture with the lagging done after a core reset shows fail bits %010h, expected %010h",
                         status[41:2], expected));
      end
      begin
        @(posedge tap_tck);
        #5;
        core_reset_pulse(RESET_NS);
      end
    join
    cycles(20);
    mbist_status(done, busy, failed);
    if (done || busy || failed != 0)
      fail($sformatf("core reset left done %0d busy %0d fail bits %010h", done, busy, failed));
    scoreboard.restart();
    mbist_reset_sweep(expected);
    hold_watch = 0;
  endtask

  // A core reset that meets the capture of MBIST_STATUS after a run with a planted fault, at
  // offsets from 0 to 60 ns (three TCK periods) before the capture edge in 5 ns steps, each
  // after a run of its own. Every capture shows the run's result (done 1, busy 0 and the
  // fault's fail bits) or the reset's (every bit 0), never done 1 without the run's fail bits.
  task automatic mbist_reset_sweep(input logic [39:0] expected);
    logic [63:0] out;
    logic [39:0] failed;
    logic [3:0] unused;
    bit done;
    bit busy;
    int results;
    int resets;

    results = 0;
    resets = 0;
    for (int offset = 0; offset <= 60; offset += 5) begin
      mbist_start();
      cycles(700);
      // In Run-Test/Idle right after a rising TCK edge: three more edges in Run-Test/Idle, then
      // Select-DR and Capture-DR, so the edge that leaves Capture-DR comes 120 ns from now.
      tap_ir(4'b1001, unused);
      fork
        begin
          logic [63:0] status;
          tap_dr_read(3, 42, status);
          if (status[41:0] === {expected, 1'b0, 1'b1})
            results++;
          else if (status[41:0] === '0)
            resets++;
          else
            fail($sformatf("core reset %0d ns before the capture edge of MBIST_STATUS: status %011h, expected %011h or 0",
                           offset, status[41:0], {expected, 1'b0, 1'b1}));
        end
        begin
          #(120.0 - offset);
          core_reset_pulse(60.0);
        end
      join
    end
    $display("core reset before the capture of MBIST_STATUS: %0d of 13 captures show the result, %0d the reset",
             results, resets);
    if (results == 0 || resets == 0)
      fail($sformatf("the sweep did not span the lag of done: %0d results, %0d resets", results, resets));
    // After a core reset the status reads 0 until the next run ends.
    cycles(20);
    mbist_status(done, busy, failed);
    if (done || busy || failed != 0)
      fail($sformatf("core reset left done %0d busy %0d fail bits %010h", done, busy, failed));
    scoreboard.restart();
  endtask

  // TAP

  task automatic test_tap();
    logic [63:0] out;
    logic [63:0] pattern;
    logic [3:0] captured;
    logic [3:0] codes [];
    bit tdo;

    // L4: TRST released just before a rising TCK edge, Shift-IR on the very
    // next edges
    for (int lead = 1; lead <= 9; lead += 2) begin
      tap_trst_n = 1'b0;
      tap_abort = 1'b1;
      #(RESET_NS);
      @(negedge tap_tck);
      tap_tms = 1'b0;
      #(10.0 - lead);
      tap_trst_n = 1'b1;
      tap_abort = 1'b0;
      @(posedge tap_tck);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, i == 0, tdo);
        captured[i] = tdo;
      end
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      if (captured !== 4'b0101)
        fail($sformatf("TRST released %0d ns before TCK: IR captured %b", lead, captured));
      tap_expect_idcode($sformatf("IDCODE loaded by Update-IR after TRST released %0d ns early", lead));
    end

    // IDCODE straight from Test-Logic-Reset, and its length
    tap_to_idle();
    tap_reset_pulse(RESET_NS);
    tap_expect_idcode_from_reset("IDCODE after TRST");
    tap_ir(4'b0001, captured);
    pattern = 64'hA5C3_0F96_5AA5_3CC3;
    tap_dr(48, pattern, out);
    if (out[31:0] !== 32'h1CA75001 || out[47:32] !== pattern[15:0])
      fail($sformatf("IDCODE register is not 32 bits: shifted out %012h", out[47:0]));

    // BYPASS and every unused code
    codes = '{4'b1111, 4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1010,
              4'b1011, 4'b1100, 4'b1101, 4'b1110};
    foreach (codes[i]) begin
      tap_ir(codes[i], captured);
      if (captured !== 4'b0101)
        fail($sformatf("IR captured %b, expected 0101", captured));
      tap_dr(16, pattern, out);
      if (out[15:0] !== {pattern[14:0], 1'b0})
        fail($sformatf("code %b does not act as BYPASS: shifted out %04h", codes[i], out[15:0]));
    end

    // Pause-DR in the middle of an IDCODE scan: Exit2-DR goes back to
    // Shift-DR and the scan carries on from the bit where it stopped.
    tap_ir(4'b0001, captured);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 48; i++) begin
      tap_step(i == 11 || i == 47, pattern[i], tdo);
      out[i] = tdo;
      if (i == 11) begin
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
      end
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (out[31:0] !== 32'h1CA75001 || out[47:32] !== pattern[15:0])
      fail($sformatf("IDCODE scan paused after bit 11 shifted out %012h", out[47:0]));

    // TMS high for five cycles from inside a scan returns to IDCODE
    tap_ir(4'b1111, captured);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 1, tdo);
    repeat (5) tap_step(1, 0, tdo);
    tap_expect_idcode_from_reset("IDCODE after five TMS ones");

    // MBIST_RUN captures the request, MBIST_STATUS is 42 bits
    tap_ir(4'b1000, captured);
    tap_dr(1, 64'd0, out);
    if (out[0] !== 1'b0)
      fail("MBIST_RUN captured 1 before any start");
    mbist_go = 1;
    tap_dr(1, 64'd1, out);
    tap_dr(1, 64'd0, out);
    if (out[0] !== 1'b1)
      fail("MBIST_RUN captured 0 after a start");
    cycles(900);
    tap_ir(4'b1001, captured);
    tap_dr(50, 64'hAA, out);
    if (out[1:0] !== 2'b01 || out[41:2] !== '0)
      fail($sformatf("MBIST_STATUS after a clean run reads %011h", out[41:0]));
    if (out[49:42] !== 8'hAA)
      fail($sformatf("MBIST_STATUS is not 42 bits: shifted out %013h", out[49:0]));
    if (!hold_seen)
      fail("MBIST run did not hold the agent ports");
    scoreboard.restart();
    hold_watch = 0;
  endtask

  // APB registers

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit done;
    logic [11:0] unmapped [];

    apb_expect(12'h000, 32'h43520001, "ID");
    apb_expect(12'h004, 32'd1, "STATUS after reset");
    for (int s = 0; s < 8; s++)
      for (int d = 0; d < 8; d++)
        for (int c = 0; c < 2; c++)
          if ((s + d + c) % 4 == 0) begin
            apb_expect(size_address(s, d, c), 32'd4, "SIZE after reset");
            apb_expect(outstanding_address(s, d, c), 32'd0, "OUTSTANDING after reset");
          end

    // refusals: unmapped, SIZES_RESET set, size above 64
    unmapped = '{12'h008, 12'h00C, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'hA00, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i], 32'd0, "unmapped");
      apb_expect_error(1, unmapped[i], 32'hFFFFFFFF, "unmapped");
    end
    apb_expect_error(1, size_address(2, 3, 1), 32'd2, "size write with SIZES_RESET set");
    apb_expect(size_address(2, 3, 1), 32'd4, "refused SIZE write");

    // STATUS is write-one-to-clear on bit 0 only
    apb_write(12'h004, 32'hFFFF_FFFE);
    apb_expect(12'h004, 32'd1, "STATUS after writing zero to bit 0");
    apb_write(12'h004, 32'hFFFF_FFFF);
    scoreboard.sizes_reset = 0;
    apb_expect(12'h004, 32'd0, "STATUS after clearing");

    // read-only registers take writes and ignore them
    apb_write(12'h000, 32'h0);
    apb_expect(12'h000, 32'h43520001, "ID after a write");
    apb_write(outstanding_address(1, 2, 0), 32'h7F);
    apb_expect(outstanding_address(1, 2, 0), 32'd0, "OUTSTANDING after a write");

    // a size is judged on all 32 bits of the write
    apb_expect_error(1, size_address(2, 3, 1), 32'd65, "size 65");
    apb_expect_error(1, size_address(2, 3, 1), 32'd127, "size 127");
    apb_expect_error(1, size_address(2, 3, 1), 32'h0000_0085, "size with bit 7 set");
    apb_expect_error(1, size_address(2, 3, 1), 32'h8000_0003, "size with bit 31 set");
    apb_expect(size_address(2, 3, 1), 32'd4, "refused SIZE write");

    // Every SIZE register holds 21 and then 42, in a checkerboard over the
    // address bits, so each of bits 5:0 reads back as 0 and as 1. These sizes
    // break the budget rule, which is harmless with no traffic.
    scoreboard.budget_free = 1;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (target[s, d, c])
        apb_write(size_address(s, d, c), ((s + d + c + pass) % 2 == 1) ? 32'd42 : 32'd21);
      foreach (target[s, d, c])
        apb_expect(size_address(s, d, c), ((s + d + c + pass) % 2 == 1) ? 32'd42 : 32'd21,
                   "SIZE readback");
    end
    foreach (target[s, d, c]) begin
      apb_write(size_address(s, d, c), 32'd1);
      scoreboard.size_written(s, d, c, 1);
    end
    scoreboard.budget_free = 0;

    // the extremes of a size, within one destination's budget
    foreach (target[s, d, c])
      target[s][d][c] = (d == 5) ? 0 : scoreboard.size[s][d][c];
    target[4][5][1] = 64;
    apply_sizes();
    apb_expect(size_address(4, 5, 1), 32'd64, "SIZE of 64");
    apb_expect(size_address(3, 5, 1), 32'd0, "SIZE of 0");
    apb_expect_error(1, size_address(4, 5, 1), 32'd65, "size 65");

    // back-to-back transfers with no idle cycle between them
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'h000;
    for (int i = 0; i < 3; i++) begin
      int waited;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      waited = 0;
      do begin
        @(posedge apb_clk);
        waited++;
      end while (!apb_pready && waited < 100);
      if (apb_pslverr || apb_prdata !== (i == 1 ? 32'd0 : 32'h43520001))
        fail($sformatf("back-to-back read %0d returned %08h pslverr %0d", i, apb_prdata, apb_pslverr));
      apb_penable <= 1'b0;
      apb_paddr <= (i == 0) ? 12'h004 : 12'h000;
    end
    apb_psel <= 1'b0;
    @(posedge apb_clk);

    // refused while the core is in reset and while MBIST runs
    fork
      core_reset_pulse(200.0);
      begin
        #10;
        apb_expect_error(0, 12'h000, 32'd0, "core in reset");
        apb_expect_error(1, 12'h004, 32'd1, "core in reset");
      end
    join
    cycles(20);
    first_access_after_core_reset(0, 3);
    clear_sizes_reset();
    mbist_start();
    #100;
    apb_expect_error(0, 12'h000, 32'd0, "MBIST running");
    apb_expect_error(1, size_address(0, 0, 0), 32'd3, "MBIST running");
    cycles(900);
    apb_expect(12'h004, 32'd1, "STATUS after MBIST");
    apb_expect(size_address(0, 0, 0), 32'd4, "SIZE after MBIST");
    scoreboard.restart();
    hold_watch = 0;
    offer_pause = 0;
    size_write_race();
  endtask

  // Counterexample C. Stop 3 holds its request port, and its staging is
  // filled first, so every later flit from stop 1 keeps its credit. In each
  // trial the pool 1/3/0 has j credits out of j+1, is lowered to j, and a
  // flit is offered some cycles after the write starts. The flit may still
  // leave on the old size, but never beyond it, and once the write has
  // ended no flit leaves while the pool is full. Raising the size to j+2
  // then lets a held flit go, which sets up the next trial.
  task automatic size_write_race();
    int value;
    int after;
    int inserted_first;
    int held_first;
    int boundary;
    clear_sizes_reset();
    foreach (target[s, d, c])
      target[s][d][c] = (d == 3) ? 1 : scoreboard.size[s][d][c];
    apply_sizes();
    ready_mode[3][0] = READY_OFF;
    repeat (5)
      script[1][0].push_back(3);
    cycles(200);
    scoreboard.settled();
    dest_mask[1][0] = 8'b0000_1000;
    inserted_first = 0;
    held_first = 0;
    boundary = -1;
    for (int j = 0; j < 20; j++) begin
      int delay;
      delay = 4 * j;
      fork
        size_write(1, 3, 0, j);
        begin
          cycles(delay);
          one_shot[1][0] = 1;
        end
      join
      outstanding_read(1, 3, 0, value);
      cycles(60);
      outstanding_read(1, 3, 0, after);
      if (value > j + 1)
        fail($sformatf("size write race at %0d cycles: pool holds %0d credits, old size %0d", delay, value,
                       j + 1));
      if (after != value)
        fail($sformatf("size write race at %0d cycles: a flit left after the write to %0d ended (%0d, then %0d)",
                       delay, j, value, after));
      if (value == j + 1) begin
        inserted_first++;
      end else begin
        held_first++;
        if (boundary < 0)
          boundary = delay;
      end
      size_write(1, 3, 0, j + 2);
      cycles(30);
      outstanding_read(1, 3, 0, value);
      if (value != j + 1)
        fail($sformatf("size write race: pool holds %0d credits after raising the size, expected %0d", value,
                       j + 1));
    end
    if (inserted_first == 0 || held_first == 0)
      fail($sformatf("size write race: the sweep never crossed the write (%0d on the old size, %0d held)",
                     inserted_first, held_first));
    $display("size write race: %0d flits left on the old size, %0d waited, the first from an offer %0d cycles into the write",
             inserted_first, held_first, boundary);
    ready_mode[3][0] = READY_ON;
    drain(20000, "size write race");
  endtask

  // Run selection

  initial begin : run
    string test;
    int seed;
    longint limit_ns;

    judge = 0;
    cycle = 0;
    offer_pause = 0;
    hold_watch = 0;
    hold_seen = 0;
    apb_abort = 0;
    tap_abort = 0;
    mbist_go = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d core period %.4f ns", test, seed, core_period);

    limit_ns = 400000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
        finish_run();
      end
    join_none

    start_up();
    case (test)
      "workload": test_workload();
      "random": test_random();
      "review": test_review();
      "eject": test_eject();
      "reset": test_reset();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "tap": test_tap();
      "apb": test_apb();
      default: fail($sformatf("no test named %s", test));
    endcase
    cycles(10);
    finish_run();
  end

endmodule
