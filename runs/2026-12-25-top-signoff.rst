Top to GDS and its first sign-off run
=====================================

Top run 1 was built from placement with the flow at ``5d44d0a`` (finish at ``9c501ce``) on the
tile's views of tile run 9, whose arcs differ from those of the signed-off tile run 10 by less
than 0.01 ps and whose area differs by 0.1 um2 (``runs/2026-12-25-tile-eco.rst``). Sign-off read
run 10's views and GDS. The stages and their times at 4 threads (detailed route at 8):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 3 min
     - setup +28.3 ps at SS (ideal clocks), 19,213 own cells
   * - Tree and setup repair
     - 4 min
     - tiles -2.6 ps from their target at FF, 7 buffers ahead of the core clock's roots
   * - Global route and repair
     - 21 min
     - setup -107.0 ps at SS (flow mode), hold +10.0 ps at FF, 1,731 delay cells
   * - Route (global route with resistance-aware layers, then detailed route)
     - 58 min, 48 of them detailed
     - 2 violations (M6 spacing at the west edges of ``u_stop0`` and ``u_stop7``)
   * - ECO
     - stopped
     - setup repair stopped with GRT-0703 in its incremental global route; finish read the
       route stage's database
   * - Finish
     - 4 min
     - fill, 8 tile layouts merged, SRAMs as black boxes

.. image:: 2026-12-25-top-signoff.png

``signoff run signoff/cayenne_top.toml -j 8`` in full (38 minutes)::

   FAIL  structure    3 of 6 items passed, 53 s
   FAIL  crossings    3 of 6 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  bench        17 of 17 items passed, 246 s
   FAIL  slack        78 of 84 items passed, 316 s
           fail setup/func/SS: -0.079195 ns (at least 0), scan_in[66] to u_stop4/scan_in[10]; 27 of 13217 endpoints miss, by 0.5326 ns in all
           fail hold/shift/SS: -0.55025 ns (at least 0), request$_SDFF_PN0_/QN to u_cfg.u_request_sync.first_stage$_DFF_P_/D; 30 of 13203 endpoints miss, by 13.72 ns in all
   FAIL  electrical   13 of 25 items passed, 316 s
           fail slew/func/SS: 3 pins over; worst output11978/A 0.4257 ns (at most 0.32), _6673_/A 0.3488 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  rtl          6 of 6 items passed, 603 s
   FAIL  gatesim      0 of 24 items passed, 625 s
   PASS  ir           2 of 2 items passed, 677 s
   FAIL  routing      5 of 6 items passed, 1235 s
           fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: inst:u_stop0 and ring_data[135] at 41.022 165.264 um, inst:u_stop7 and ring_data[135] at 41.034 92.176 um
   FAIL  clocks       33 of 41 items passed, 1846 s
           fail port_skew/func/SS/core_clk: 0.055949 ns (at most 0.044444), mbist_address[2]$_DFF_P_/CLK at 0.6532, mean 0.7092; 1 of 3 port registers over
           fail slew/func/TT: 60.689 ps (at most 60), u_tap.dr_shift[32]$_DFFE_PP_/CLK; 1 of 627 pins over
   FAIL  exceptions   2 of 3 items passed, 1846 s
   FAIL  constrained  32 of 33 items passed, 1850 s
   PASS  sdc          40 of 40 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 2078 s
   PASS  drc          3 of 3 items passed, 2296 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=1969.9 wire_length_um=9.2589e+05 power_mw=245.97 period_ns=0.88889 setup_slack_ns=-0.079195 hold_slack_ns=-0.55025 timed_endpoints=70246 exceptions=15 excepted_endpoints=1508
   SIGNOFF FAIL cayenne_top (not signed off): 19 passed; failed: gatesim, structure, crossings, routing, slack, clocks, electrical, constrained, exceptions, levels, record; not applicable: frozen, antenna, rebuilt, faults

Other figures of the run: utilization 53.96% (tiles, SRAMs and the top's cells over the
core), static IR drop 1.44% (10.05 mV) at the bump points, 245.97 mW with each tile at its own
run's 22.77 mW, clock skew of the top's own registers 163.8 ps, 201,069 cells over all levels.
Setup and hold in the other modes and corners passed, as did DRC on 346 of the die's 1,728
windows.

Each miss and what answers it
-----------------------------

* structure: the lockup latches, the APB read data's zero padding and the two unread low
  address bits were not listed under ``[[allow]]``. Listed with their reasons (``0ce592a``);
  ``signoff run ... --only structure,crossings`` then passed structure.
* crossings: no ``[[crossing]]`` entries. With the entries that the specification's clocks
  and resets section describes, one miss was left: the APB side's core-reset synchronizer's
  first stage fed a scan lockup latch (the chain changed clock after it). The top's stitcher
  now keeps every first stage off a chain's end and off the cell before a lockup latch
  (``623c26e``).
* slack, setup in func, capture and mbist: the tiles' timing views keep their ``scan_in``
  arcs whatever ``scan_en`` holds, so the scan inputs were timed at the functional period
  into the tiles' chains. They are now a setup false path into ``core_clk`` outside shift,
  with the proof named in the SDC (sign-off's equiv check with ``scan_en`` and
  ``test_mode`` at 0; capture rests on the argument only).
* slack, hold in shift: the APB crossing's registers are scan cells whose Liberty times D
  whatever ``scan_en`` holds, and in shift ``core_clk`` and ``apb_clk`` are timed as one
  clock, 650 ps apart in latency. Hold from one of the two clocks into a scan cell's D pin is
  no longer checked in shift; the scan hops between them, through lockup latches to SI, stay
  timed.
* electrical: three slew pins after the detailed route. The ECO stage repairs slew and hold
  without setup repair now; on this database it ended with no slew pin over and hold
  +7.9 ps, its incremental route with the route stage's 2 violations.
* gatesim: the top's reset pipeline flops start at random or all ones, so the tiles' RTL
  models saw ``rst_n`` high with arbitrary state and their invariants failed at time 0. The
  bench turns assertions on when it releases the first reset (``cba52e1``); ``--only
  gatesim`` on this layout then passed 24 of 24.
* routing: two M6 spacing markers where ``ring_data[135]`` meets the west edges of
  ``u_stop0`` and ``u_stop7``. Open.
* clocks: ``mbist_address[2]``, a port register, sits 55.9 ps from the register mean at SS
  (limit 44.4 ps), and one TAP register's clock pin has 60.7 ps of slew at TT (limit 60 ps).
  Open.
* exceptions: the hold exception of ``core_rst_n`` had no comment right above it; each reset
  exception has one now (``39d9f7b``).
* constrained: in mbist mode the scan inputs into APB cells had lost the crossing's bound to
  the scan-input exception, which now covers only ``core_clk``.
* levels: when the check ran, the working tree held an uncommitted edit of six tile RTL files
  (the same invariant fix in the RTL, which changed the tile's netlist and was withdrawn for
  the bench fix above). The committed RTL is that of the tile's sign-off run.
* record: no row in ``runs/signoff.csv`` until the top runs clean.

The sign-off's late checks (exceptions, constrained, sdc, levels) read the constraint and RTL
files as they stood when they ran, while the fixes above were being written; the verdicts above
are the tool's own, and a second full run is needed on the rebuilt top.

Top run 2: run 1 with the ECO and the fixes of sign-off's configuration
-----------------------------------------------------------------------

A rebuild of the top from synthesis with the fixes above (flow ``623c26e``) reached its
global-route repair and was stopped: before repair it read -145.4 ps of setup at SS and
-208.6 ps of hold at FF on 5,293 endpoints, worse than run 1, with SRAM group 1 clocked 117 ps
after its target at FF, and its hold repair on global-route parasitics had not ended after
19 minutes. Top run 2 is therefore run 1's routed database through the ECO stage of ``623c26e``
(slew and hold repair, no setup repair, its 103 changed nets routed incrementally; the stage ran
from a copy of the committed script while the SDC stood at ``bf808a3``), then finish, and
``signoff run signoff/cayenne_top.toml -j 8`` in full (42 minutes) with the constraints of
``39d9f7b``, the configuration of ``0ce592a`` and the bench of ``cba52e1``. It read the
pending list written for run 1, so each item fixed since shows as a failed pending row::

   FAIL  structure    7 of 8 items passed, 55 s
           fail pending/*: nothing fails under the pending row cayenne_top:structure:*: remove the row
   OPEN  crossings    9 of 13 items passed, 70 s
           fail unlisted/func: 112 crossings with no [[crossing]] entry: scan_in[111] (asynchronous) to u_stop7.scan_in[13] (core_clk). ...
           fail synchroniser/request: core_reset_n to u_apb.u_core_reset_sync.first_stage: stage 1 of 2 (u_apb.u_core_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_112_2, u_apb.core_up
   FAIL  slack        81 of 85 items passed, 346 s
           fail pending/hold/shift/*: nothing fails under the pending row cayenne_top:slack:hold/shift/*: remove the row
           fail setup/func/SS: -0.036452 ns (at least 0), stop2_ej_rsp_ready to u_stop2/ej_rsp_ready; 20 of 13102 endpoints miss, by 0.3164 ns in all
   FAIL  electrical   25 of 26 items passed, 346 s
           fail pending/slew/*: nothing fails under the pending row cayenne_top:electrical:slew/*: remove the row
   FAIL  gatesim      24 of 25 items passed, 719 s
           fail pending/*: nothing fails under the pending row cayenne_top:gatesim:*: remove the row
   PASS  ir           2 of 2 items passed, 828 s
   OPEN  routing      5 of 6 items passed, 1445 s
           fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: inst:u_stop0 and ring_data[135] at 41.022 170.000 um, inst:u_stop7 and ring_data[135] at 41.034 92.176 um
   FAIL  clocks       31 of 36 items passed, 2034 s
           fail pending/port_skew/*: nothing fails under the pending row cayenne_top:clocks:port_skew/*: remove the row
           fail slew/func/TT: 60.69 ps (at most 60), u_tap.dr_shift[32]$_DFFE_PP_/CLK; 1 of 627 pins over
   FAIL  exceptions   3 of 4 items passed, 2035 s
   FAIL  constrained  33 of 34 items passed, 2040 s
   PASS  sdc          40 of 40 items passed, 2061 s
   PASS  mutants      2 of 2 items passed, 2324 s
   PASS  drc          3 of 3 items passed, 2506 s
   FAIL  levels       1 of 2 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=1977.6 wire_length_um=9.2604e+05 power_mw=245.97 period_ns=0.88889 setup_slack_ns=-0.036452 hold_slack_ns=0.008206 timed_endpoints=70017 exceptions=17 excepted_endpoints=1783
   SIGNOFF FAIL cayenne_top (not signed off): 19 passed; failed: gatesim, structure, slack, clocks, electrical, constrained, exceptions, levels; open: crossings, routing, record; not applicable: frozen, antenna, rebuilt, faults

Beyond the stale pending rows, four misses are left: setup -36.5 ps at SS into the tiles'
agent inputs (``stop2_ej_rsp_ready``, 20 endpoints, in func, capture and mbist), one TAP clock
pin 0.69 ps over the 60 ps clock slew limit at TT, the two M6 spacing markers, and the first
stage before a lockup latch in run 1's chains (the stitcher avoids it since ``623c26e``, for
the next build). The scan inputs, asynchronous to the crossings check once their setup is a
false path, are listed as a static crossing since ``d9ba4fd``; ``--only crossings`` then left
the first-stage miss alone. Hold is met at every corner (+8.2 ps at FF), and no slew or
capacitance pin is over. Utilization 53.97%, IR drop 1.44% (10.05 mV), 245.97 mW, 21,617 placed
cells; the top's own registers spread 164.8 ps.

The project's own checks on the final layouts (``make own-checks OWN_STAGE=final``, one run
while the top's layout folder changed from run 1 to run 2, then flat timing and skew again):

.. list-table::
   :header-rows: 1

   * - Check
     - Layout
     - Result
   * - Flat timing, every mode, SS and FF
     - run 2
     - FAIL: setup -187.6 ps at SS in func (``cfg_wdata[4]`` to ``u_stop4/size_value[4]``, 550 ps
       in the tile's input hold buffer behind a slow edge), hold -15.5 ps at FF
       (``stop6_ej_req_ready`` into ``u_stop6``); 8 of 8 sessions fail
   * - Clock skew across the hierarchy
     - run 2
     - FAIL: 198.7 ps at SS, 140.8 ps at FF (limit 100 ps)
   * - Clock slew against the SDC
     - run 1
     - PASS: no SDC sets a clock-path transition limit
   * - SLVT share
     - run 1
     - PASS: 0% at both levels
   * - Utilization
     - run 1
     - PASS: tile 58.6%, top 54.0%
   * - Scan shift through every chain
     - run 1 (the ECO changes no chain)
     - PASS: tile 14 of 14 chains, top 116 of 116
   * - MBIST March C- through the TAP
     - run 2
     - PASS: 646 cycles a run, three runs
