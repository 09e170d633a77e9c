// Transaction-level reference model of the ring, used as the bench scoreboard
`timescale 1ns/1ps
package cayenne_ref_pkg;

  typedef struct {
    logic [7:0]   tag;
    logic [255:0] data;
    longint       cycle;
    bit           doomed;
  } flit_t;

  class cayenne_ref;

    // Accepted flits not yet ejected, per source, destination and class.
    // A doomed flit was accepted before a core reset or an MBIST run and
    // may be lost, but it may still come out once, in order.
    flit_t pending [8][8][2][$];
    bit    discarding;

    int    accepted;
    int    ejected;
    int    discarded;
    int    errors;

    // credit pools as software sees them
    int    size [8][8][2];
    int    claim [8][8][2];
    bit    used [8][8][2];
    bit    sizes_reset;
    bit    budget_free;

    function new();
      discarding = 0;
      budget_free = 0;
      accepted = 0;
      ejected = 0;
      discarded = 0;
      errors = 0;
      reset_pools();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 30)
        $display("ERROR %0t ps: %s", $time, text);
    endfunction

    // Flits

    function void accept(int src, int dest, int cls, logic [7:0] tag, logic [255:0] data,
                         longint cycle);
      flit_t flit;
      flit.tag = tag;
      flit.data = data;
      flit.cycle = cycle;
      flit.doomed = discarding;
      pending[src][dest][cls].push_back(flit);
      used[src][dest][cls] = 1;
      accepted++;
    endfunction

    function string flit_text(int src, int dest, int cls, logic [7:0] tag, logic [255:0] data);
      return $sformatf("src %0d dest %0d class %0d tag %02h data %08h..%08h", src, dest, cls,
                       tag, data[255:224], data[31:0]);
    endfunction

    // Returns the cycle at which the flit was accepted, or -1 when it was not expected.
    function longint eject(int stop, int cls, int src, logic [7:0] tag, logic [255:0] data);
      int index;
      int lost;
      longint born;

      ejected++;
      index = -1;
      for (int i = 0; i < pending[src][stop][cls].size(); i++)
        if (pending[src][stop][cls][i].tag == tag && pending[src][stop][cls][i].data == data) begin
          index = i;
          break;
        end

      if (index < 0) begin
        string where;
        where = "";
        for (int s = 0; s < 8; s++)
          for (int d = 0; d < 8; d++)
            for (int c = 0; c < 2; c++)
              foreach (pending[s][d][c][i])
                if (pending[s][d][c][i].data == data)
                  where = $sformatf(" (payload matches a flit from %0d to %0d class %0d)", s, d, c);
        if (pending[src][stop][cls].size() == 0)
          fail($sformatf("unexpected eject at stop %0d: %s, nothing pending on that flow%s", stop,
                         flit_text(src, stop, cls, tag, data), where));
        else
          fail($sformatf("unexpected eject at stop %0d: %s, expected tag %02h data %08h..%08h%s",
                         stop, flit_text(src, stop, cls, tag, data),
                         pending[src][stop][cls][0].tag, pending[src][stop][cls][0].data[255:224],
                         pending[src][stop][cls][0].data[31:0], where));
        return -1;
      end

      lost = 0;
      for (int i = 0; i < index; i++) begin
        if (pending[src][stop][cls][0].doomed)
          discarded++;
        else
          lost++;
        void'(pending[src][stop][cls].pop_front());
      end
      if (lost > 0)
        fail($sformatf("%0d flit(s) lost or reordered ahead of %s", lost,
                       flit_text(src, stop, cls, tag, data)));
      born = pending[src][stop][cls][0].cycle;
      void'(pending[src][stop][cls].pop_front());
      return born;
    endfunction

    // Core reset or MBIST starts: what is in flight may now be lost.
    function void doom();
      discarding = 1;
      foreach (pending[s, d, c])
        foreach (pending[s][d][c][i])
          pending[s][d][c][i].doomed = 1;
    endfunction

    // The discard is over: nothing accepted before it may come out again.
    function void restart();
      foreach (pending[s, d, c]) begin
        discarded += pending[s][d][c].size();
        pending[s][d][c].delete();
      end
      discarding = 0;
      reset_pools();
    endfunction

    function int waiting(int src, int dest, int cls);
      return pending[src][dest][cls].size();
    endfunction

    function int waiting_total();
      int total;
      total = 0;
      foreach (pending[s, d, c])
        total += pending[s][d][c].size();
      return total;
    endfunction

    function void check_drained(string when);
      foreach (pending[s, d, c])
        if (pending[s][d][c].size() > 0)
          fail($sformatf("%s: %0d flit(s) from %0d to %0d class %0d never ejected, oldest accepted in cycle %0d",
                         when, pending[s][d][c].size(), s, d, c, pending[s][d][c][0].cycle));
    endfunction

    // Flits for a destination that must already be past their source queues
    // cannot exceed what its pools allow plus the eject staging. A source
    // queue holds at most queue_max flits of one class, and each class of the
    // destination holds at most stage_max flits between read issue and the
    // output register.
    function void check_flight(int queue_max, int stage_max);
      if (discarding)
        return;
      for (int d = 0; d < 8; d++) begin
        int beyond;
        beyond = 0;
        for (int s = 0; s < 8; s++)
          for (int c = 0; c < 2; c++)
            if (pending[s][d][c].size() > queue_max)
              beyond += pending[s][d][c].size() - queue_max;
        if (beyond > budget(d) + 2 * stage_max)
          fail($sformatf("%0d flits bound for stop %0d are past their sources, pools allow %0d",
                         beyond, d, budget(d)));
      end
    endfunction

    // Credit pools

    function void reset_pools();
      foreach (size[s, d, c]) begin
        size[s][d][c] = 4;
        claim[s][d][c] = 4;
        used[s][d][c] = 0;
      end
      sizes_reset = 1;
    endfunction

    function bit size_refused(int value);
      return sizes_reset || value > 64;
    endfunction

    // A lowered pool keeps its old claim on the buffer until software has
    // read an outstanding count within the new size.
    function void size_written(int src, int dest, int cls, int value);
      if (value >= claim[src][dest][cls] || !used[src][dest][cls])
        claim[src][dest][cls] = value;
      size[src][dest][cls] = value;
      if (budget(dest) > 64 && !budget_free)
        fail($sformatf("bench broke the budget rule for stop %0d: %0d credits", dest, budget(dest)));
    endfunction

    function void outstanding_read(int src, int dest, int cls, int value);
      if (value > claim[src][dest][cls])
        fail($sformatf("pool of stop %0d for stop %0d class %0d overdrawn: outstanding %0d, size %0d",
                       src, dest, cls, value, claim[src][dest][cls]));
      if (value <= size[src][dest][cls])
        claim[src][dest][cls] = size[src][dest][cls];
    endfunction

    // The ring has drained and every return has had time to arrive.
    function void settled();
      foreach (size[s, d, c]) begin
        claim[s][d][c] = size[s][d][c];
        used[s][d][c] = 0;
      end
    endfunction

    function int budget(int dest);
      int total;
      total = 0;
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 2; c++)
          total += claim[s][dest][c];
      return total;
    endfunction

  endclass

endpackage
