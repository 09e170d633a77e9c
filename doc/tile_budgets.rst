Tile port budgets
=================

The tile is timed alone against the delays that ``sdc/cayenne_tile.sdc`` puts on its
ports. Each delay is what the top spends outside the tile on that path, counted from
the mean clock arrival at the tile's registers, so the top closes whenever every tile
meets its own constraints and the top meets the same figures from its side. The
figures below come from the top's floorplan (Cayenne-RS architecture, Floorplan) and
from the slow-corner Liberty of the cells that sit on each path.

The clock is 888.9 ps with 27 ps of setup uncertainty, which leaves 861.9 ps for
every register-to-register path. Typical cell figures at the slow corner (LVT,
0.63 V, 100 C) are 63 ps from clock to output of ``DFFHQNx1``, about 40 ps for a
``BUFx4`` with a short wire, 16 ps of setup and 8 ps of hold. At the fast corner the
clock to output is about 31 ps.

Budgets
-------

All times are in ps. Input ports are driven by ``BUFx4_ASAP7_75t_L``. The ``-min``
values are the hold budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Far end
     - Input max
     - Input min
     - Output max
     - Output min
     - Load (fF)
   * - ``ring_in_*``, ``ring_out_*``
     - S3 of the upstream tile, S1 of the downstream tile
     - 560
     - 0
     - 560
     - 0
     - 5
   * - ``inj_req_*``, ``inj_rsp_*``
     - agent, through the top's inject port
     - 420
     - 0
     - 420
     - 0
     - 10
   * - ``ej_req_*``, ``ej_rsp_*``
     - agent, through the top's eject port
     - 460
     - 0
     - 460
     - 0
     - 10
   * - ``rb_wen``, ``rb_waddr``, ``rb_wdata``, ``rb_ren``, ``rb_raddr``
     - SRAM inputs, through the MBIST collar mux
     -
     -
     - 220
     - -15
     - 10
   * - ``rb_rdata``
     - SRAM read data
     - 250
     - 100
     -
     -
     -
   * - ``rst_n``, ``stop_id``, ``cfg_*``
     - top flops in the middle channel
     - 350
     - 0
     - 350
     - 0
     - 10
   * - ``scan_en``, ``scan_in``, ``scan_out`` in func and capture
     - top scan wiring in the middle channel
     - 350
     - 0
     - 200
     - 0
     - 10
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - tester, at 10 ns
     - 4000
     - 0
     - 4000
     - 0
     - 10

Ring links
----------

A ring link runs from S3 at the east edge of one tile to S1 at the west edge of the
next. Between abutting tiles it is a straight 10 um run across the channel, which
costs a few ps. The two wrap hops are about 70 um of buffered wire, two ``BUFx4``
and the wire, which we allow 150 ps at the slow corner. Every tile is the same, so
its budgets must hold for the wrap hop too.

Let ``D`` be the input delay on ``ring_in`` and the output delay on ``ring_out``.
Each tile then keeps ``861.9 - D`` for its own part of the link, and the link as a
whole needs

``2 (861.9 - D) + hop + skew <= 861.9``

With the 150 ps hop and the whole 100 ps of core skew that the hierarchy allows,
``D`` must be at least 556 ps, so we use 560 ps. Each tile then has 302 ps from S3
to ``ring_out`` and from ``ring_in`` to S1. The placed tile uses about 180 ps on the
way out (the flop, its port buffer and the wire to the east edge) and 70 ps on the
way in. The spare time goes to the clock skew between distant tiles rather than to
logic, which also keeps S1 and S3 near their edges.

Hold uses 0 ps on both sides. Each tile then holds its own half of the link with its
own clock-to-output or input buffer, and the link as a whole holds with about 30 ps
of skew between neighbouring tiles at the fast corner.

Agent ports
-----------

The top's agent ports have 356 ps (inject) and 400 ps (eject) outside the die, for
inputs and outputs alike. Between the die edge and the tile's north pins the top adds
its port buffer and about 40 um of wire past the SRAM group, some 60 ps at the slow
corner. The tile therefore sees 420 ps on the inject ports and 460 ps on the eject
ports. ``ej_req_ready`` and ``ej_rsp_ready`` drive the load enable of a 268-bit
output register, and the 400 ps left inside the tile cover that fanout tree.

The same two inputs enable the clock gate of that register, and the tile's tree clocks the
gate about 155 ps before its registers (122 ps against their mean of 269 ps at SS, global
route of top run 18a's tile), so they have the least room of any port. The top reads them
worse still: its budget counts from a top register whose clock path shares only its first
200 ps or so with the tile's, and no reconvergence credit applies across the reference pin.
Top run 18a's routed top, before its clock correction, read -12.2 to -44.3 ps of setup at SS
on ``ej_rsp_ready`` where its tile alone read +10.2 ps (a session of the project's own with
the tiles' views and the top's constraints in func). The flow (not sign-off) therefore times
both inputs against a later arrival than their budget: 60 ps later once the tree is built,
and 215 ps later before it, where the clock is ideal and the gate's early clock is not yet
seen. Rebuilt so from the same synthesis to global route, that tile read +50.2 ps on
``ej_rsp_ready`` (was +24.9) and +66.1 ps on ``ej_req_ready`` (was +44.5) at their budgets,
placement parasitics at SS.

Receive buffer
--------------

The SRAM has a typical view only, so its figures take the 10% derate and the
budgets here are estimates. A write or read request from the tile reaches the SRAM
through the collar mux (about 30 ps) and up to 60 um of wire (about 50 ps), and must
meet 55 ps of setup. The SRAM clock branch arrives early to meet hold, about 30 ps at
the fast corner, which we take as 60 ps at the slow corner. That gives
``55 + 30 + 50 + 60 = 195`` ps, rounded to 220 ps.

For hold, 55 ps less the 30 ps of early clock and about 10 ps through the mux and
wire leaves 15 ps that the tile must deliver at its pin, so the output ``-min`` is
-15 ps.

Read data leaves the SRAM 240 ps after its clock (218 ps and the derate). The early
branch gains at least 30 ps and the wire back to the tile costs about 40 ps, so the
input delay is 250 ps. The shortest arrival is ``218 x 0.9 - 60 = 136`` ps, which we
round down to 100 ps.

Configuration bus, reset and scan
---------------------------------

``cfg_*`` and ``rst_n`` come from top flops in the middle channel, which may be up to
about 250 um of buffered wire away along the channel. That is 63 ps from the flop,
about 175 ps of wire and a buffer, which we round to 350 ps. ``cfg_rdata`` goes back
the same way. ``stop_id`` is tied at the top and takes the same budget. The reset
fans out to every flop, and the 512 ps left inside the tile cover its buffer tree.

Scan ports have 4 ns on both sides in shift. In func and capture ``scan_en`` is held
low and the scan inputs still reach the SI pins, so they keep the channel budget.
``scan_out`` leaves through a lockup latch that opens at the falling clock edge, so
it gets 200 ps.

Hold buffers and input hold budgets
-----------------------------------

The tile's hold buffers are counted by ``python3 scripts/own/hold_by_cause.py NETLIST`` and the
earliest arrivals at its pins by ``scripts/own/tile_pin_arrivals.tcl`` in a flat session (the
way ``scripts/own/flat.sh`` runs the flat checks, one mode and corner a session). No budget was
changed.

Hold buffers by cause
~~~~~~~~~~~~~~~~~~~~~

Top run 9's tile, from its final database written as the simulation netlist (physical-only
cells removed), counted by ``scripts/own/hold_by_cause.py``. A hold buffer is a cell that the
final cell counts take as one: a cell named ``holdN`` by ``repair_timing -hold``. From the
buffer's input the count walks back through buffers and delay cells only. A buffer whose walk
ends at an input port counts for that port's interface; every other buffer is internal.
Internal buffers whose output reaches, through buffers and inverters, only the SI pins of scan
cells and ``scan_out`` ports lie on scan shift paths. An interface is a group of input ports
named ``PREFIX_*`` where an input ``PREFIX_valid`` exists, and otherwise one input bus or bit.

.. list-table::
   :header-rows: 1

   * - Cause
     - Ports
     - Ports with a hold buffer
     - Hold buffers
     - Share of hold buffers
   * - ``cfg_*``
     - 16
     - 16
     - 16
     - 0.3%
   * - ``clk``
     - 1
     - 0
     - 0
     - 0.0%
   * - ``ej_req_ready``
     - 1
     - 0
     - 0
     - 0.0%
   * - ``ej_rsp_ready``
     - 1
     - 0
     - 0
     - 0.0%
   * - ``inj_req_*``
     - 268
     - 267
     - 267
     - 5.2%
   * - ``inj_rsp_*``
     - 268
     - 267
     - 267
     - 5.2%
   * - ``rb_rdata``
     - 272
     - 0
     - 0
     - 0.0%
   * - ``ring_in_crd``
     - 8
     - 5
     - 5
     - 0.1%
   * - ``ring_in_data``
     - 256
     - 256
     - 260
     - 5.1%
   * - ``ring_in_hdr``
     - 16
     - 16
     - 16
     - 0.3%
   * - ``rst_n``
     - 1
     - 1
     - 2
     - 0.0%
   * - ``scan_en``
     - 1
     - 0
     - 0
     - 0.0%
   * - ``scan_in``
     - 14
     - 13
     - 13
     - 0.3%
   * - ``stop_id``
     - 3
     - 3
     - 3
     - 0.1%
   * - All input ports
     - 1126
     - 844
     - 849
     - 16.7%
   * - Internal, scan shift
     -
     -
     - 3915
     - 76.8%
   * - Internal, other
     -
     -
     - 335
     - 6.6%
   * - Total
     -
     -
     - 5099
     - 100.0%

The 5,099 hold buffers are 14.9% of the tile's 34,330 cells (4,432 ``HB4xp67_ASAP7_75t_R``,
662 ``BUFx2_ASAP7_75t_R`` and 5 ``BUFx4_ASAP7_75t_L``). The input ports account for 849 of
them, 2.5% of the cells; 3,915 sit between a scan cell's output and the SI pin of the next
cell of its chain. No delay cell (``HB`` master) lies outside the name rule, so none that the
ECO stage adds under a name of its own is missed. Top run 7's tile reads
5,096 hold buffers by the same count, 846 of them on input ports and 3,915 on scan shift paths.

Top run 12's tile (``make signoff`` from ``ebb931c`` on, its final database written as the
simulation netlist by the hand-off's netlist script) reads 5,130 hold buffers in 34,372 cells
(14.9%): 848 on input ports (267 ``inj_req_*``, 268 ``inj_rsp_*``, 257 ``ring_in_data``, 16 each
``cfg_*`` and ``ring_in_hdr``, 14 ``scan_in``, 5 ``ring_in_crd``, 3 ``stop_id``, 2 ``rst_n``,
none on ``ej_req_ready``, ``ej_rsp_ready`` or ``rb_rdata``), 3,971 on scan shift paths and 311
other internal ones (4,629 ``HB4xp67_ASAP7_75t_R``, 499 ``BUFx2_ASAP7_75t_R``, 2
``BUFx4_ASAP7_75t_L``).

An extra hold margin on the input paths, 15 ps beyond the ECO's 8 ps, was tried in that run
against the -1.9 ps of flat hold at FF on top run 11 (``stop1_ej_rsp_ready`` into ``u_stop1``'s
``ej_rsp_valid`` register, ``stop6_inj_req_data[94]`` into ``u_stop6``'s
``u_inj_req.port_flit[94]``). Its first round changed 1,854 cells against 1,646, and its route
kept 124 to 1,339 markers from the 11th to the 27th iteration, all within 20 um of the
north-west corner, where about 290 of the inject pins lie; it was stopped after 58 min and the
margin taken out. With 6 ps the route converged as without it. The tile alone reads +25.1 ps
(``ej_rsp_ready``) and +16.8 ps (``inj_req_data[94]``) of hold at FF on those two paths, so flat
timing reads them 19 to 27 ps worse than the tile does, and a margin in the tile's repair does
not cover that (top run 12's record, Hold at the paths where flat timing failed).

Earliest arrivals against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top run 7's flat design (final netlists and extracted parasitics of the top and its eight
tiles, the top's constraints in func), read by ``scripts/own/tile_pin_arrivals.tcl`` at SS and
FF. For each input pin of each tile the script takes the earliest arrival of a path launched
by ``core_clk`` at the first cell inputs behind the pin, counted from the clock's rising edge
at its source, and subtracts that tile's mean register clock arrival read in the same run: the
mean over the tile's 7,894 registers of the time midway between early and late arrival, which
is where the budgets count from (Tile port budgets, Budgets). The table gives the earliest such
arrival over the eight tiles and its margin, the arrival less the budget. A positive margin
means that the top delivers no data as early as the budget assumes: the budget is tighter than
anything the top delivers. Every launch that set an earliest arrival is a rising edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins (8 tiles)
     - Budget
     - Earliest, FF
     - Margin, FF
     - Earliest, SS
     - Margin, SS
     - Earliest pin, FF
   * - ``cfg_*``
     - 128
     - 0
     - 21.5
     - +21.5
     - 52.8
     - +52.8
     - ``u_stop0/hold6204/A``
   * - ``ej_req_ready``
     - 8
     - 0
     - -5.4
     - -5.4
     - -9.1
     - -9.1
     - ``u_stop1/input3181/A``
   * - ``ej_rsp_ready``
     - 8
     - 0
     - -11.7
     - -11.7
     - -16.1
     - -16.1
     - ``u_stop6/input3182/A``
   * - ``inj_req_*``
     - 2144
     - 0
     - -11.2
     - -11.2
     - -8.4
     - -8.4
     - ``u_stop1/hold6755/A``
   * - ``inj_rsp_*``
     - 2144
     - 0
     - -10.6
     - -10.6
     - -6.7
     - -6.7
     - ``u_stop6/hold6984/A``
   * - ``rb_rdata`` (2136 pins with a load)
     - 2176
     - 100
     - 122.9
     - +22.9
     - 77.9
     - -22.1
     - ``u_stop6/input3769/A``
   * - ``ring_in_crd``
     - 64
     - 0
     - 15.1
     - +15.1
     - 46.8
     - +46.8
     - ``u_stop6/hold10637/A``
   * - ``ring_in_data``
     - 2048
     - 0
     - 5.1
     - +5.1
     - 28.5
     - +28.5
     - ``u_stop6/hold6251/A``
   * - ``ring_in_hdr``
     - 128
     - 0
     - 4.9
     - +4.9
     - 26.7
     - +26.7
     - ``u_stop6/hold5935/A``
   * - ``rst_n``
     - 8
     - 0
     - 22.3
     - +22.3
     - 73.3
     - +73.3
     - ``u_stop6/fanout567/A``
   * - ``scan_en``
     - 8
     - 0
     - constant
     -
     - constant
     -
     -
   * - ``scan_in``
     - 112
     - 0
     - 29.8
     - +29.8
     - 53.3
     - +53.3
     - ``u_stop7/hold10664/A``
   * - ``stop_id``
     - 24
     - 0
     - constant
     -
     - constant
     -
     -

All times are in ps. ``scan_en`` is held at 0 by case analysis in func and ``stop_id`` is tied,
so neither carries an arrival. Bits 264 and 268 to 271 of ``rb_rdata`` have no load inside the
tile (40 pins over the eight tiles) and are not timed. The tile means in top run 7 are 462.8 to
471.6 ps at FF and 749.5 to 760.5 ps at SS.

Budgets tighter than anything the top delivers, in top run 7:

- At both corners: ``cfg_*``, ``ring_in_crd``, ``ring_in_data``, ``ring_in_hdr``, ``rst_n``
  and ``scan_in``. The smallest margins are on the neighbour ring links at FF, +4.9 ps
  (``ring_in_hdr``) and +5.1 ps (``ring_in_data``), both into ``u_stop6``.
- At FF only: ``rb_rdata``, +22.9 ps. At SS its earliest arrival is 22.1 ps before the budget.

The agent ports ``inj_req_*``, ``inj_rsp_*``, ``ej_req_ready`` and ``ej_rsp_ready`` reach the
tiles from the top's own ports, whose arrivals are the top's input delays; their earliest
arrivals lie 5.4 to 11.7 ps before the budget at FF and 6.7 to 16.1 ps before it at SS.

OpenSTA applies a ``-min`` input delay that names a reference pin at that register's early
clock arrival, not at the mean. In the tile alone, read at one corner with its own constraints
in func (top run 7's tile), the reference register's early arrival is 144.7 ps against a mean
of 155.8 ps at FF, and 244.4 ps against 263.3 ps at SS. The tile's own timing therefore places
data at its input ports 11.1 ps (FF) and 18.9 ps (SS) before the mean plus the budget. Counted
from that point, the earliest arrivals at FF on ``inj_req_*`` and ``ej_rsp_ready`` lie about
0.1 and 0.6 ps before it, and at SS the earliest on ``rb_rdata`` about 3.2 ps before it; every
other earliest arrival of the table lies after it.

Run and not run: the hold buffer count on top run 9's tile and, for comparison, on top run 7's
tile; the arrivals on top run 7 in func at SS and FF; the tile alone at SS and FF for the
reference point above. Not run: the modes shift, capture and mbist, the TT corner, and top run
9's flat design. The arrival is read at the first cell input behind each pin, so it includes
the tile's wire from the pin to that cell, which the tile alone adds after its budget as well.
No budget was changed, and the hold slack that a changed budget would leave was not timed.
