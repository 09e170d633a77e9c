// Self-checking bench of one cayenne_tile on an open ring, written from the specification.
// +test=flood fills every slot that reaches the stop, as upstream stops that always have a flit
// to send would, except the stop's own slots that it reserved a revolution before, which come
// back free. Its heads can then only be inserted through reservations, so both classes starve,
// in turn, over and over.
// +test=eject also sends flits of both classes to the stop, holds the eject ports' ready low, high
// or toggling in phases, and models the receive buffer at the rb_* ports. It checks each buffer
// write, each read against the readable entries and the places free in its class's eject port,
// that the classes take turns at the read port, the ejected flits and the credit returns that the
// reads cause (specification, Eject buffer and Credits; interface document, Agent ports).
`timescale 1ns/1ps

module cayenne_tile_tb;

  localparam int RESET_CYCLES = 8;
  localparam int INJECTS = 200;
  localparam int LIMIT_CYCLES = 20000;
  localparam int EJECTS = 600;
  // places of an eject port: reads in flight, staging entries and the output register
  localparam int EJECT_PLACES = 5;

  // Clock

  logic clk = 0;
  real  period = 0.8889;

  initial begin : clock
    longint half;
    void'($value$plusargs("period_ns=%f", period));
    half = 0;
    forever begin
      half++;
      #(half * period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  // Design ports

  logic         rst_n;
  logic [2:0]   stop_id;
  logic [15:0]  ring_in_hdr;
  logic [255:0] ring_in_data;
  logic [7:0]   ring_in_crd;
  logic [15:0]  ring_out_hdr;
  logic [255:0] ring_out_data;
  logic [7:0]   ring_out_crd;
  logic         inj_valid [2];
  logic         inj_ready [2];
  logic [2:0]   inj_dest [2];
  logic [7:0]   inj_tag [2];
  logic [255:0] inj_data [2];
  logic         rb_wen;
  logic [5:0]   rb_waddr;
  logic [271:0] rb_wdata;
  logic         rb_ren;
  logic [5:0]   rb_raddr;
  logic         ej_valid [2];
  logic [2:0]   ej_src [2];
  logic [7:0]   ej_tag [2];
  logic [255:0] ej_data [2];
  logic [15:0]  cfg_rdata;
  logic [13:0]  scan_out;
  logic [271:0] rb_rdata = 272'd0;
  logic         ej_ready [2] = '{1'b1, 1'b1};

  cayenne_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stop_id       (stop_id),
    .ring_in_hdr   (ring_in_hdr),
    .ring_in_data  (ring_in_data),
    .ring_in_crd   (ring_in_crd),
    .ring_out_hdr  (ring_out_hdr),
    .ring_out_data (ring_out_data),
    .ring_out_crd  (ring_out_crd),
    .inj_req_valid (inj_valid[0]),
    .inj_req_ready (inj_ready[0]),
    .inj_req_dest  (inj_dest[0]),
    .inj_req_tag   (inj_tag[0]),
    .inj_req_data  (inj_data[0]),
    .inj_rsp_valid (inj_valid[1]),
    .inj_rsp_ready (inj_ready[1]),
    .inj_rsp_dest  (inj_dest[1]),
    .inj_rsp_tag   (inj_tag[1]),
    .inj_rsp_data  (inj_data[1]),
    .rb_wen        (rb_wen),
    .rb_waddr      (rb_waddr),
    .rb_wdata      (rb_wdata),
    .rb_ren        (rb_ren),
    .rb_raddr      (rb_raddr),
    .rb_rdata      (rb_rdata),
    .ej_req_valid  (ej_valid[0]),
    .ej_req_ready  (ej_ready[0]),
    .ej_req_src    (ej_src[0]),
    .ej_req_tag    (ej_tag[0]),
    .ej_req_data   (ej_data[0]),
    .ej_rsp_valid  (ej_valid[1]),
    .ej_rsp_ready  (ej_ready[1]),
    .ej_rsp_src    (ej_src[1]),
    .ej_rsp_tag    (ej_tag[1]),
    .ej_rsp_data   (ej_data[1]),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_stop      (3'd0),
    .cfg_pool      (4'd0),
    .cfg_wdata     (7'd0),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (14'd0),
    .scan_out      (scan_out)
  );

  // Checking

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit legal_field(logic [7:0] field);
    return field == 8'h00 || field == 8'h80 || field[3:0] != 4'd0;
  endfunction

  function automatic int distance(int from, int to);
    int d = (to - from + 8) % 8;
    return d == 0 ? 8 : d;
  endfunction

  // A slot on ring_in, as the stop should pass it on three cycles later
  typedef struct {
    logic [15:0]  hdr;
    logic [255:0] data;
    logic [7:0]   crd;
    int           owner;
    int           s1;
    bit           consumed;
  } slot_t;

  typedef struct {
    logic [2:0]   dest;
    logic [7:0]   tag;
    logic [255:0] data;
    int           at;
  } flit_t;

  slot_t  in_flight [$];
  flit_t  accepted [2][$];
  int     outstanding [8][2];
  int     stop;
  int     inserted [2];
  int     consumed_fields;
  int     offered [2];
  int     seed;
  bit     flood;
  bit     back_free [int];
  bit     last_owned_reserved;
  int     reservations;
  int     last_insert [2];
  int     longest_wait [2];

  // Eject traffic (+test=eject)
  typedef struct {
    logic [15:0]  hdr;
    logic [255:0] data;
  } sent_t;

  bit     eject_mode;
  int     sent_to_stop;
  int     in_use;
  int     most_in_use;
  sent_t  write_due [int];
  sent_t  to_eject [8][2][$];
  bit     entry_valid [64];
  bit     entry_class [64];
  int     entry_src [64];
  int     readable [2];
  int     reads [2];
  int     taken [2];
  int     taken_before [2];
  int     ejected [2];
  int     owed [8][2];
  int     returned;
  bit     read_seen;
  int     last_read_class;
  bit     last_other_eligible;
  int     contended_reads;

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  // A random legal slot for S1 in cycle t. A return to this stop repays credits it holds
  // for the slot's owner.
  function automatic slot_t next_slot(int t);
    slot_t slot;
    int pick;
    int dest;
    int source;
    slot.owner = ((t - 3 * stop) % 8 + 8) % 8;
    slot.s1 = t;
    slot.hdr = 16'd0;
    slot.data = random_data();
    slot.crd = 8'h00;
    slot.consumed = 0;
    if ($urandom_range(99) < 40) begin
      dest = (stop + $urandom_range(1, 7)) % 8;
      source = (stop + $urandom_range(1, 7)) % 8;
      slot.hdr = {1'b1, dest[2:0], source[2:0], 1'($urandom), 8'($urandom)};
    end
    // A flit for this stop from another one, while the buffer has a free entry for it
    if (eject_mode && sent_to_stop < EJECTS && in_use < 64 && $urandom_range(99) < 55) begin
      sent_t flit;
      source = (stop + $urandom_range(1, 7)) % 8;
      slot.hdr = {1'b1, 3'(stop), source[2:0], 1'($urandom), 8'($urandom)};
      flit.hdr = slot.hdr;
      flit.data = slot.data;
      write_due[t] = flit;
      to_eject[source][slot.hdr[8]].push_back(flit);
      sent_to_stop++;
      in_use++;
      if (in_use > most_in_use) most_in_use = in_use;
    end
    if (slot.owner != stop) begin
      pick = $urandom_range(99);
      if (pick < 40) begin
        int class_bit = $urandom_range(1);
        if (outstanding[slot.owner][class_bit] > 0) begin
          int count = $urandom_range(1, outstanding[slot.owner][class_bit] > 15 ? 15 : outstanding[slot.owner][class_bit]);
          outstanding[slot.owner][class_bit] -= count;
          slot.crd = {1'(class_bit), 3'(stop), 4'(count)};
          slot.consumed = 1;
        end
      end else if (pick < 60) begin
        int target = (stop + $urandom_range(1, 7)) % 8;
        slot.crd = {1'($urandom), 3'(target), 4'($urandom_range(1, 15))};
      end else if (pick < 70) begin
        slot.crd = 8'h80;
      end
    end
    return slot;
  endfunction

  // A slot for S1 in cycle t on a flooded ring: a flit from one other stop to another, unless it
  // is this stop's own slot that left it reserved 24 cycles before, which comes back free with
  // the reservation still in its field, or now and then another stop's reserved slot for which
  // no upstream stop had a flit near enough. The stop's other own slots come back with the field
  // empty, since a return is cleared by its target.
  function automatic slot_t flood_slot(int t);
    slot_t slot = next_slot(t);
    int source = (stop + $urandom_range(1, 7)) % 8;
    int dest = (source + $urandom_range(1, 7)) % 8;
    if (dest == stop)
      dest = (dest + 1) % 8 == source ? (dest + 2) % 8 : (dest + 1) % 8;
    if (slot.owner == stop && back_free.exists(t)) begin
      slot.hdr = 16'd0;
      slot.crd = 8'h80;
      back_free.delete(t);
    end else if (slot.owner != stop && $urandom_range(99) < 4) begin
      if (slot.consumed)
        outstanding[slot.owner][slot.crd[7]] += int'(slot.crd[3:0]);
      slot.hdr = 16'd0;
      slot.crd = 8'h80;
      slot.consumed = 0;
    end else begin
      slot.hdr = {1'b1, dest[2:0], source[2:0], 1'($urandom), 8'($urandom)};
      if (slot.owner == stop)
        slot.crd = 8'h00;
    end
    return slot;
  endfunction

  // Ring input and expected output

  initial begin : ring
    slot_t slot;
    slot_t expected;
    if (!$value$plusargs("stop=%d", stop)) stop = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    flood = $test$plusargs("test=flood");
    eject_mode = $test$plusargs("test=eject");
    void'($urandom(seed));
    stop_id = 3'(stop);
    rst_n = 0;
    ring_in_hdr = 16'd0;
    ring_in_data = 256'd0;
    ring_in_crd = 8'd0;
    for (int p = 0; p < 8; p++) outstanding[p] = '{0, 0};
    repeat (RESET_CYCLES) @(posedge clk);
    #(period / 4.0);
    rst_n = 1;
    cycle = 0;
    // cycle counts the cycles after reset; the slot driven in cycle t enters S1 in t + 1
    forever begin
      slot = flood ? flood_slot(cycle + 1) : next_slot(cycle + 1);
      ring_in_hdr = slot.hdr;
      ring_in_data = slot.data;
      ring_in_crd = slot.crd;
      in_flight.push_back(slot);
      @(posedge clk);
      #(period / 4.0);
      cycle++;
      if (in_flight.size() == 3) begin
        expected = in_flight.pop_front();
        check_output(expected);
      end
    end
  end

  task automatic check_output(slot_t expected);
    logic valid_in = expected.hdr[15];
    logic valid_out = ring_out_hdr[15];
    logic ejected_here = valid_in && expected.hdr[14:12] == 3'(stop);
    // Header and payload: passed on, or a flit of this stop inserted into a free slot
    if (valid_out && ring_out_hdr[11:9] == 3'(stop) && !(valid_in && expected.hdr[11:9] == 3'(stop))) begin
      int class_bit = int'(ring_out_hdr[8]);
      flit_t flit;
      if (valid_in && !ejected_here)
        fail($sformatf("stop %0d inserted over a flit from stop %0d", stop, expected.hdr[11:9]));
      if (accepted[class_bit].size() == 0) begin
        fail($sformatf("stop %0d inserted a class %0d flit that no agent offered", stop, class_bit));
      end else begin
        flit = accepted[class_bit].pop_front();
        if (ring_out_hdr[14:12] != flit.dest || ring_out_hdr[7:0] != flit.tag || ring_out_data != flit.data)
          fail($sformatf("class %0d flit inserted as dest %0d tag %0h, offered as dest %0d tag %0h",
                         class_bit, ring_out_hdr[14:12], ring_out_hdr[7:0], flit.dest, flit.tag));
        if (expected.crd == 8'h80 && expected.owner != stop &&
            distance(stop, int'(flit.dest)) > distance(stop, expected.owner))
          fail($sformatf("flit for stop %0d inserted into a slot reserved by stop %0d", flit.dest, expected.owner));
        outstanding[flit.dest][class_bit]++;
        inserted[class_bit]++;
        // cycles the flit waited as its class's head: since the class's last insert, or since
        // it was accepted if that was later
        if (cycle - (flit.at > last_insert[class_bit] ? flit.at : last_insert[class_bit]) > longest_wait[class_bit])
          longest_wait[class_bit] = cycle - (flit.at > last_insert[class_bit] ? flit.at : last_insert[class_bit]);
        last_insert[class_bit] = cycle;
      end
    end else if (ejected_here) begin
      if (valid_out)
        fail($sformatf("slot whose flit %h was ejected at stop %0d left with header %h", expected.hdr, stop, ring_out_hdr));
    end else if (ring_out_hdr != expected.hdr || ring_out_data != expected.data) begin
      fail($sformatf("slot header %h left as %h, three cycles after it came in", expected.hdr, ring_out_hdr));
    end

    // Reservations: while starving, every second owned slot, so never two owned slots in a row
    if (expected.owner == stop) begin
      if (ring_out_crd == 8'h80) begin
        reservations++;
        if (last_owned_reserved)
          fail($sformatf("stop %0d reserved two owned slots in a row", stop));
        if (flood)
          back_free[expected.s1 + 24] = 1;
      end
      last_owned_reserved = ring_out_crd == 8'h80;
    end

    // Credit field: always legal, written by the owner, cleared by its target, else passed on
    if (!legal_field(ring_out_crd)) begin
      fail($sformatf("credit field %h left stop %0d, which is none of empty, a return or a reservation", ring_out_crd, stop));
    end else if (expected.owner == stop) begin
      // a return repays credits that reads of the stop's buffer freed, never credits of its own
      if (ring_out_crd != 8'h00 && ring_out_crd != 8'h80) begin
        int target = int'(ring_out_crd[6:4]);
        int class_bit = int'(ring_out_crd[7]);
        if (target == stop || int'(ring_out_crd[3:0]) > owed[target][class_bit]) begin
          fail($sformatf("stop %0d wrote field %h into its own slot, owing %0d credits to pool (%0d, %0d)",
                         stop, ring_out_crd, owed[target][class_bit], target, class_bit));
        end else begin
          owed[target][class_bit] -= int'(ring_out_crd[3:0]);
          returned += int'(ring_out_crd[3:0]);
        end
      end
    end else if (expected.consumed) begin
      consumed_fields++;
      if (ring_out_crd != 8'h00)
        fail($sformatf("return %h to stop %0d left as %h instead of empty", expected.crd, stop, ring_out_crd));
    end else if (ring_out_crd != expected.crd) begin
      fail($sformatf("credit field %h of stop %0d's slot left as %h", expected.crd, expected.owner, ring_out_crd));
    end
  endtask

  // Agents offer flits to every other stop and keep what the stop accepts

  for (genvar c = 0; c < 2; c++) begin : agent
    initial begin
      flit_t flit;
      inj_valid[c] = 0;
      inj_dest[c] = 3'd0;
      inj_tag[c] = 8'd0;
      inj_data[c] = 256'd0;
      offered[c] = 0;
      wait (rst_n);
      while (offered[c] < INJECTS) begin
        bit take;
        if (!inj_valid[c] && $urandom_range(99) < 60) begin
          inj_valid[c] = 1;
          inj_dest[c] = 3'((stop + $urandom_range(1, 7)) % 8);
          inj_tag[c] = 8'($urandom);
          inj_data[c] = random_data();
        end
        @(negedge clk);
        take = inj_valid[c] && inj_ready[c];
        @(posedge clk);
        #(period / 4.0);
        if (take) begin
          flit.dest = inj_dest[c];
          flit.tag = inj_tag[c];
          flit.data = inj_data[c];
          flit.at = cycle;
          accepted[c].push_back(flit);
          offered[c]++;
          inj_valid[c] = 0;
        end
      end
      inj_valid[c] = 0;
    end
  end

  // End: every accepted flit inserted, and nothing ejected at a stop no flit was sent to

  initial begin : finish
    wait (rst_n);
    while (cycle < LIMIT_CYCLES && !(offered[0] == INJECTS && offered[1] == INJECTS &&
                                     accepted[0].size() == 0 && accepted[1].size() == 0 &&
                                     (!eject_mode || eject_done())))
      @(posedge clk);
    repeat (30) @(posedge clk);
    if (cycle >= LIMIT_CYCLES)
      fail($sformatf("watchdog: %0d and %0d flits of %0d inserted after %0d cycles", inserted[0], inserted[1], INJECTS, cycle));
    if (consumed_fields == 0) fail("no return to this stop was checked");
    if (flood && reservations < 50) fail($sformatf("only %0d reservations on a flooded ring", reservations));
    if (eject_mode) begin
      if (!eject_done())
        fail($sformatf("%0d of %0d flits sent to stop %0d ejected and %0d credits still owed after %0d cycles",
                       ejected[0] + ejected[1], sent_to_stop, stop, owed_total(), cycle));
      if (contended_reads < 50)
        fail($sformatf("only %0d reads with both classes eligible", contended_reads));
      $display("%0d requests and %0d responses ejected, %0d reads with both classes eligible, up to %0d entries in use, %0d credits returned",
               ejected[0], ejected[1], contended_reads, most_in_use, returned);
    end
    $display("stop %0d: %0d requests and %0d responses inserted, %0d returns consumed, %0d cycles",
             stop, inserted[0], inserted[1], consumed_fields, cycle);
    $display("%0d reservations, longest wait as head %0d (requests) and %0d (responses) cycles",
             reservations, longest_wait[0], longest_wait[1]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n && !eject_mode && (ej_valid[0] || ej_valid[1] || rb_wen))
      fail($sformatf("stop %0d ejected or wrote its buffer with no flit sent to it", stop));
    if (rst_n && !legal_field(ring_out_crd))
      fail($sformatf("credit field %h on ring_out of stop %0d, which is none of empty, a return or a reservation", ring_out_crd, stop));
  end

  // Eject traffic: the receive buffer, its reads and the eject ports

  function automatic int owed_total();
    int sum = 0;
    for (int p = 0; p < 8; p++) sum += owed[p][0] + owed[p][1];
    return sum;
  endfunction

  function automatic bit eject_done();
    for (int p = 0; p < 8; p++)
      if (to_eject[p][0].size() != 0 || to_eject[p][1].size() != 0) return 0;
    return sent_to_stop == EJECTS && in_use == 0 && owed_total() == 0;
  endfunction

  // The buffer's SRAM: a read returns the word in the cycle after its read edge
  logic [271:0] buffer [64];

  always @(posedge clk) begin
    if (rb_ren) rb_rdata <= rb_wen && rb_waddr == rb_raddr ? 'x : buffer[rb_raddr];
    if (rb_wen) buffer[rb_waddr] <= rb_wdata;
  end

  // Ready of the eject ports in phases of 30 to 150 cycles: both low (30%), both high (25%), one
  // low (20%), or random in every cycle (25%). Both stay high once every flit for the stop has
  // been sent. The low phases fill the buffer, so that both classes wait to be read.
  initial begin : eject_ready
    wait (rst_n);
    if (eject_mode) begin
      while (sent_to_stop < EJECTS) begin
        automatic int pick = $urandom_range(99);
        automatic int kind = pick < 30 ? 1 : pick < 55 ? 0 : pick < 75 ? 2 : 3;
        automatic int low = $urandom_range(1);
        repeat ($urandom_range(30, 150)) begin
          @(posedge clk);
          #(period / 4.0);
          for (int c = 0; c < 2; c++)
            ej_ready[c] = kind == 0 ? 1'b1 : kind == 1 ? 1'b0 : kind == 2 ? 1'(c != low) : 1'($urandom);
        end
      end
      @(posedge clk);
      #(period / 4.0);
      ej_ready = '{1'b1, 1'b1};
    end
  end

  // Sampled in the middle of each cycle. A read seen on rb_ren in cycle r was issued in r - 1,
  // from the entries whose writes were on rb_wen in r - 1 or before and not yet read, and for a
  // class whose port had a free place: reads seen up to r - 1, less flits taken up to r - 2.
  always @(negedge clk) begin
    if (rst_n && eject_mode) begin
      automatic bit eligible [2];
      for (int c = 0; c < 2; c++)
        eligible[c] = readable[c] > 0 && reads[c] - taken_before[c] < EJECT_PLACES;

      if (rb_ren) begin
        automatic int entry = int'(rb_raddr);
        if (!entry_valid[entry]) begin
          fail($sformatf("read of entry %0d, which holds no unread flit", entry));
        end else begin
          automatic int x = int'(entry_class[entry]);
          if (!eligible[x])
            fail($sformatf("class %0d read with %0d of %0d places of its port in use", x, reads[x] - taken_before[x], EJECT_PLACES));
          // the classes take turns: one that could be read is never passed over at two reads in a row
          if (eligible[1 - x]) begin
            contended_reads++;
            if (read_seen && last_read_class == x && last_other_eligible)
              fail($sformatf("class %0d passed over at two reads in a row with a buffered flit and room", 1 - x));
          end
          read_seen = 1;
          last_read_class = x;
          last_other_eligible = eligible[1 - x];
          entry_valid[entry] = 0;
          readable[x]--;
          reads[x]++;
          owed[entry_src[entry]][x]++;
          in_use--;
        end
      end else if (eligible[0] || eligible[1]) begin
        fail($sformatf("no read with class %0d eligible", eligible[0] ? 0 : 1));
      end

      // the flit in S1 in the previous cycle is written now
      if (rb_wen) begin
        automatic int entry = int'(rb_waddr);
        if (!write_due.exists(cycle - 1))
          fail("buffer written with no flit ejected in the cycle before");
        else if (rb_wdata != {write_due[cycle - 1].hdr, write_due[cycle - 1].data})
          fail($sformatf("buffer written with header %h for the ejected flit %h", rb_wdata[271:256], write_due[cycle - 1].hdr));
        if (entry_valid[entry])
          fail($sformatf("entry %0d written while it holds an unread flit", entry));
        entry_valid[entry] = 1;
        entry_class[entry] = rb_wdata[264];
        entry_src[entry] = int'(rb_wdata[267:265]);
        readable[rb_wdata[264]]++;
      end else if (write_due.exists(cycle - 1)) begin
        fail($sformatf("flit %h ejected in cycle %0d not written to the buffer in the next cycle", write_due[cycle - 1].hdr, cycle - 1));
      end
      write_due.delete(cycle - 1);

      // a flit is taken where valid and ready are both high
      taken_before = taken;
      for (int c = 0; c < 2; c++) begin
        if (ej_valid[c] && ej_ready[c]) begin
          automatic int source = int'(ej_src[c]);
          taken[c]++;
          if (to_eject[source][c].size() == 0) begin
            fail($sformatf("class %0d flit from stop %0d ejected that was not sent, tag %h", c, source, ej_tag[c]));
          end else begin
            automatic sent_t flit = to_eject[source][c].pop_front();
            ejected[c]++;
            if (ej_tag[c] != flit.hdr[7:0] || ej_data[c] != flit.data)
              fail($sformatf("class %0d flit from stop %0d ejected with tag %h, sent with tag %h", c, source, ej_tag[c], flit.hdr[7:0]));
          end
        end
      end
    end
  end

endmodule
