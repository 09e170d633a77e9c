make signoff from a clean checkout: both levels to GDS (top run 6)
=================================================================

``make signoff THREADS=8`` ran in a fresh clone with an empty HOME, from 18:49:58, started at
``980e0ec``. The clone was moved twice while it ran, each time before any stage that reads a
changed file had begun:

* to ``633d3fe`` at 19:50, during the tile's sign-off run and before the top's first stage
  (clock correction stage, constraints read before global route, ECO changes below);
* to ``ea6372e`` at 20:10, during the top's tree stage; it changes only ``flow/top/eco.tcl``
  (delay-cell ladder), which the ECO stage read at 21:37.

The tile's stages and its sign-off therefore ran at ``980e0ec`` (the tile's files are the same
at ``633d3fe`` and ``ea6372e`` apart from the shared ECO procedures, which its ECO stage had
read before the first move), and the top's stages at ``633d3fe`` with the ECO script of
``ea6372e``. The whole run took 238 min of wall time
(``make signoff: FAIL, wall time 238 min``), from 18:49:58 to 22:48.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile stages (``tile-final``)
     - 3,155 s (53 min)
     - routed to GDS; see the tile below
   * - Tile sign-off, ``-j 8``
     - 809 s
     - SIGNOFF PASS, 26 passed (lock not applicable outside the working tree)
   * - Top views, synthesis, floorplan, power grid, placement
     - 8 min (19:56 to 20:04)
     - 19,061 own cells after placement; worst setup +32.1 ps at SS with ideal clocks
   * - Tree
     - 18 min
     - 93 buffers before early leaves on placement estimates, then 107 before leaves, 5 before
       the tile tree and 24 before SRAM groups on global route; tiles -2.7 ps at the last pass
   * - Global route and repair
     - 6 min
     - registers -22.4 to +80.6 ps from their mean at SS (-17.3 to +41.3 at FF), tiles' registers
       -1.5 ps (SS) and -2.6 ps (FF); before repair setup -212.2 ps at SS, hold -81.6 ps; after
       it setup -135.8 ps at SS (flow mode), hold +10.0 ps at FF, 207 delay cells
   * - Route
     - 54 min
     - no marker; resistance-aware global route read setup -10.3 ps at SS, hold -5.3 ps at FF
   * - Clock correction
     - 15 min
     - tiles from +7.8 to +41.6 ps (SS) and +7.0 to +35.7 ps (FF) to -9.8 to +7.1 and +2.6 to
       +9.5 ps; 9 edits, no marker
   * - ECO
     - 16 min
     - before it setup -14.4 ps at SS, hold -7.3 ps at FF on 17 endpoints; after one round
       (49 buffers on 58 nets for slew with the repair's margin, 13 delay cells) setup -15.1 ps at SS on a scan hop (flow mode
       only), hold +1.1 ps at FF, no slew pin over, no marker
   * - Finish
     - 1 min
     - fill, 8 tile layouts merged, GDS
   * - Top sign-off, ``-j 8``
     - 1,906 s
     - SIGNOFF FAIL, 24 passed; failed: crossings, routing (stale rows); open: slack, clocks, record
   * - Own checks
     - 1,375 s
     - FAIL: flat timing and clock skew fail; the other five pass

Tile
----

The tile rebuilt from nothing passed sign-off, but not to the same layout as tile run 10:
setup +0.9 ps at SS (run 10 and the clean rebuild at ``e42cab5`` read +7.1 ps), hold +6.9 ps,
5,437.9 um2 of cells (5,438.5), 22.763 mW (22.766). Its detailed route's first iteration read
17,102 violations, where a build of the same files in the working tree read 16,984, so the
route did not repeat; the cause is not found. The margin of +0.9 ps is thin, and the tile's
views for the top come from this layout.

``signoff run signoff/cayenne_tile.toml -j 8`` (809 s), the tool's lines::

   signoff 1.6d: cayenne_tile (block, asap7); logs in build/signoff/cayenne_tile
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (not applicable: the clone had no locked limits beside it)
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  lvs          7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  crossings    4 of 4 items passed, 138 s
   PASS  equiv        5 of 5 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        45 of 45 items passed, 201 s
   PASS  corners      14 of 14 items passed, 201 s
   PASS  routing      6 of 6 items passed, 228 s
   PASS  rtl          5 of 5 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 444 s
   PASS  bench        15 of 15 items passed, 550 s
   PASS  power        3 of 3 items passed, 553 s
   PASS  drc          3 of 3 items passed, 646 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  clocks       15 of 15 items passed, 804 s
   PASS  constrained  26 of 26 items passed, 804 s
   PASS  sdc          29 of 29 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 807 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_link_gbps=288 bench_peak_start_ns=10085 bench_peak_end_ns=12752 bench_cycles=20997 synth_cells=24383 die_area_um2=9792.2 core_area_um2=9346.1 cell_area_um2=5437.9 wire_length_um=2.7139e+05 power_mw=22.763 period_ns=0.88889 setup_slack_ns=0.000909 hold_slack_ns=0.00693 timed_endpoints=50775 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cayenne_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Worst slack by mode and corner (ps, from the run's ``report.json``): setup +0.9 (SS), +100.7
(TT) and +155.5 (FF) in func and capture, above +4,771 in shift; hold +23.7 (SS), +13.4 (TT)
and +6.9 (FF) in every mode. Static IR drop 0.285% (1.99 mV), 22.76 mW, skew 52.7 ps with the
worst port register 30.3 ps from the mean, clock slew 19.3 ps at most.

Top
---

.. image:: 2026-12-25-top-run-6.png

``signoff run signoff/cayenne_top.toml -j 8`` in full (1,906 s), the tool's lines (its notes left out)::

   signoff 1.6d: cayenne_top (block, asap7); logs in build/signoff/cayenne_top
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (not applicable: the clone had no locked limits beside it)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 14 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 55 s
   FAIL  crossings    14 of 15 items passed, 56 s
           fail pending/*: nothing fails under the pending row cayenne_top:crossings:*: remove the row
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  bench        17 of 17 items passed, 239 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   25 of 25 items passed, 275 s
   OPEN  slack        81 of 84 items passed, 275 s
           fail setup/func/SS: -0.015102 ns (at least 0), scan_lockup_115_0/Q to u_reset.tile_branch[6].first$_DFF_P_/SI; 1 of 13101 endpoints miss, by 0.0151 ns in all [open: top run 2: -36.5 ps at SS in func, capture and mbist, stop2_ej_rsp_ready to u_stop2/ej_rsp_ready, 20 endpoints (-316.4 ps in all)]
           fail setup/capture/SS: -0.015102 ns (at least 0), scan_lockup_115_0/Q to u_reset.tile_branch[6].first$_DFF_P_/SI; 1 of 13098 endpoints miss, by 0.0151 ns in all [open: top run 2: -36.5 ps at SS in func, capture and mbist, stop2_ej_rsp_ready to u_stop2/ej_rsp_ready, 20 endpoints (-316.4 ps in all)]
           fail setup/mbist/SS: -0.015102 ns (at least 0), scan_lockup_115_0/Q to u_reset.tile_branch[6].first$_DFF_P_/SI; 1 of 13101 endpoints miss, by 0.0151 ns in all [open: top run 2: -36.5 ps at SS in func, capture and mbist, stop2_ej_rsp_ready to u_stop2/ej_rsp_ready, 20 endpoints (-316.4 ps in all)]
   PASS  corners      17 of 17 items passed, 276 s
   PASS  power        5 of 5 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  macros       11 of 11 items passed, 462 s
   PASS  ir           2 of 2 items passed, 629 s
   PASS  rtl          6 of 6 items passed, 812 s
   FAIL  routing      6 of 7 items passed, 912 s
           fail pending/rules/*: nothing fails under the pending row cayenne_top:routing:rules/*: remove the row
   OPEN  clocks       31 of 35 items passed, 1525 s
           fail slew/func/TT: 83.827 ps (at most 60), u_reset.tile_branch[6].first$_DFF_P_/CLK; 1 of 627 pins over [open: top run 2: u_tap.dr_shift[32]/CLK 60.69 ps at TT against 60 ps, every mode]
           fail slew/shift/TT: 83.827 ps (at most 60), u_reset.tile_branch[6].first$_DFF_P_/CLK; 1 of 627 pins over [open: top run 2: u_tap.dr_shift[32]/CLK 60.69 ps at TT against 60 ps, every mode]
           fail slew/capture/TT: 83.827 ps (at most 60), u_reset.tile_branch[6].first$_DFF_P_/CLK; 1 of 627 pins over [open: top run 2: u_tap.dr_shift[32]/CLK 60.69 ps at TT against 60 ps, every mode]
           fail slew/mbist/TT: 83.827 ps (at most 60), u_reset.tile_branch[6].first$_DFF_P_/CLK; 1 of 627 pins over [open: top run 2: u_tap.dr_shift[32]/CLK 60.69 ps at TT against 60 ps, every mode]
   PASS  exceptions   3 of 3 items passed, 1526 s
   PASS  constrained  33 of 33 items passed, 1527 s
   PASS  sdc          40 of 40 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 1902 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cayenne_top: run once with --record, and commit it [open: no row in runs/signoff.csv yet; it is written with --record once the top runs clean]
   figures: bench_link_gbps=288 bench_peak_start_ns=10085 bench_peak_end_ns=12752 bench_cycles=20997 synth_cells=6166 die_area_um2=1.6918e+05 core_area_um2=1.6723e+05 cell_area_um2=1815.2 wire_length_um=9.2454e+05 power_mw=247.14 period_ns=0.88889 setup_slack_ns=-0.015102 hold_slack_ns=0.003719 timed_endpoints=70014 exceptions=17 excepted_endpoints=1774 max_delays_ns=30.889
   SIGNOFF FAIL cayenne_top (not signed off): 24 passed; failed: crossings, routing; open: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults

Worst slack by mode and corner, from the run's ``report.json`` (ps; "output" and pulse-width
items passed and are left out):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -15.1
     - +95.9
     - +156.6
     - +26.2
     - +15.9
     - +3.7
   * - capture
     - -15.1
     - +95.9
     - +156.6
     - +26.2
     - +15.9
     - +3.7
   * - mbist
     - -15.1
     - +95.9
     - +156.6
     - +26.2
     - +15.9
     - +3.7
   * - shift
     - +4,138.4
     - +4,355.0
     - +4,476.1
     - +26.2
     - +15.9
     - +3.7

The verdict is FAIL rather than OPEN because two pending rows of top run 2 no longer matched a
miss: crossings (the chains start on core-clock cells since ``69f105d``) and routing (this
route left no marker). What failed is one register, ``u_reset.tile_branch[6].first``: its
clock pin sat on a repeater's net of the tree together with five leaf buffers, 100 um from the
repeater, and read 83.8 ps of slew at TT against 60 ps, with a latency 122 ps under the
register mean at SS; the scan hop into it from ``scan_lockup_115_0`` (238 ps later in the
tree, launched on the falling edge) missed setup by 15.1 ps at SS in func, capture and mbist.
The clock correction stage of ``1b2d306`` gives such a register a clock buffer of its own
(top run 7 below). Other figures of the run: static IR drop 1.37% (9.59 mV) on VDD and 1.19% on
VSS at the bump points, 247.1 mW, DRC and LVS clean, 0 routing violations, hold met in every
mode and corner (+3.7 ps at FF).

The project's own checks on the final layout (``make own-checks``, the last step of ``make
signoff``):

::

   flat_timing: FAIL worst setup -137.4 ps (func_SS), worst hold -3.2 ps (func_FF); 7 of 8 sessions failed, final layout, 193 s
   clock_skew: FAIL spread SS 128.7 ps, FF 86.4 ps (limit 100); 1 of 2 sessions failed, final layout, 157 s
   clock_slew: PASS no SDC sets set_max_transition -clock_path (read sdc/cayenne_tile.sdc in func, shift, capture and sdc/cayenne_top.sdc in func, shift, capture, mbist, at SS and FF); 14 sessions, final layout, 20 s
   vt_share: PASS SLVT tile 0.0% (0 of 34325), top 0.0% (0 of 19868), at most 25%, fill, decap, taps and macros not counted; final databases
   utilization: PASS tile 58.5% (55% to 61%), top 53.9% (51% to 55%), fill and decap not counted; final databases
   scan_shift: PASS tile 14 of 14 chains shifted alone, top 116 of 116 chains; tile chains 562 to 563 cells, top's own chains from build/cayenne_top/reports/scan_chains.txt; final netlists
   mbist_gates: PASS +test=mbist +seed=6, runs of 646 646 646 cycles, build 359 s, run 36 s; final netlists
   own checks: FAIL (final)

The clock-slew check passes because no SDC limits the clock path's slew: the limit that
sign-off applies (60 ps at the clock pins) comes from its own settings, and its clocks check
found the one pin over it. Flat timing's worst path is the slow edge into a tile's input hold
cell (``cfg_wdata[0]`` into ``u_stop4``, 448.5 ps in the HB4 cell), as on top run 2; its hold
miss of -3.2 ps at FF is in mbist and func. Clock skew across the hierarchy met 100 ps at FF
(86.4 ps) and not at SS (128.7 ps).

Top run 5 after its route: where the tree went wrong
----------------------------------------------------

Top run 5 (flow ``ef38182``) had routed with one marker, and its ECO crashed
(``runs/2026-12-25-make-signoff.rst``). Its routed database was taken apart before this run:

* On its extraction the tiles' registers came +47.8 to +88.3 ps after the top's register mean
  at SS (+28.1 to +61.6 at FF), after +6.0 ps in the tree stage. The tiles' eject-ready inputs
  then missed hold by up to 77.3 ps at SS with about 60 ps of setup slack, and the ECO's
  ``repair_timing -hold`` put in 3,503 delay cells on 3,962 endpoints.
* Clock arrivals at every register and clock buffer, dumped on the same database with global-route
  parasitics and with the extraction, showed half of the register tree 55 to 70 ps later on
  the global route than extracted, from one level net: ``clknet_1_0_0_core_clk`` read 120 ps
  from ``clkbuf_1_0_0`` to ``clkbuf_1_0_1`` against 64 ps extracted, because global route had
  put 46 um of it on M2. The global-route and route stages read the SDC only after their
  global route, so that route knew no clock nets; read first, it put the run on M4 and the
  stretch read 81 ps. The tile pins, on the other hand, came out 41 ps apart at SS where
  global route had put them within 1 ps.
* The clock correction stage on that database (``633d3fe``, 3 threads, 36 min) brought the
  tiles to -6.6 to +14.0 ps at SS and +0.1 to +10.7 ps at FF; the ECO that followed found 641
  hold endpoints (TNS -6,631.9 ps at FF, against -63,341.6) and routed 763 nets, where the
  uncorrected run had cleared 20,297 because a delay cell at a tile pin sent all that tile's
  nets back to the router. The six eject-ready inputs still missed hold by 1.2 to 11.9 ps with
  27 to 52 ps of setup at SS; the delay-cell ladder of ``ea6372e``, tried on the same database,
  brought them to -3.6 to +8.9 ps with setup kept at +3.1 ps or more.
* The same tree routed again with the SDC read first (global-route and route stages of
  ``633d3fe`` at 4 and 6 threads) left 2 markers, the M6 spacing of top runs 1 and 5 where
  ``ring_data[133]`` meets the west edges of ``u_stop7`` and ``u_stop0``.

Top run 7: the top from the clock correction on, at 1b2d306
------------------------------------------------------------

Top run 6's one failing register (``u_reset.tile_branch[6].first``, clock pin on a level net)
led to a change in the clock correction stage (``1b2d306``): a register whose clock pin shares a
net with clock buffers gets a clock buffer of its own. A copy of run 6's clean clone, moved to
``1cdf0f4`` (that change and the pending rows), ran ``make build/cayenne_top/final.gds
TILE_VIEW_DB=build/cayenne_tile/final.odb THREADS=8`` from 22:40:39: make found every stage up
to the route unchanged and ran the clock correction (15 min), the ECO (15 min) and the finish
(1 min) again, on run 6's routed database and run 6's tile.

* Clock correction: the same edits as in run 6 and the register's own buffer; tiles' registers
  -10.6 to +6.3 ps from the register mean at SS and +2.1 to +9.0 ps at FF; SRAM groups 28.2 to
  36.8 ps ahead of their collars at FF; routed with no marker.
* ECO: before it setup +3.9 ps at SS and hold -7.3 ps at FF on 17 endpoints; one round with 49
  buffers on 58 nets for slew (with the repair's margin) and 13 delay cells left setup +5.9 ps at SS, hold +1.6 ps at FF, no slew pin over
  and no marker, and the rounds ended there with nothing left to repair.

The first ``signoff run signoff/cayenne_top.toml -j 8 --record`` on it (1,894 s) ran in a copy
that left out run 6's ``build/signoff``, so the tile's own sign-off run was missing::

   signoff 1.6d: cayenne_top (block, asap7); logs in build/signoff/cayenne_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (not applicable: the clone had no locked limits beside it)
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 13 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 36 s
   PASS  crossings    14 of 14 items passed, 54 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  placement    4 of 4 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 224 s
   PASS  bench        17 of 17 items passed, 229 s
   PASS  slack        84 of 84 items passed, 229 s
   PASS  electrical   25 of 25 items passed, 229 s
   PASS  corners      17 of 17 items passed, 230 s
   PASS  macros       11 of 11 items passed, 343 s
   PASS  lvs          7 of 7 items passed, 385 s
   PASS  power        5 of 5 items passed, 428 s
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  rtl          6 of 6 items passed, 456 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  routing      6 of 6 items passed, 816 s
   PASS  clocks       35 of 35 items passed, 1476 s
   PASS  exceptions   3 of 3 items passed, 1477 s
   PASS  constrained  33 of 33 items passed, 1478 s
   PASS  sdc          40 of 40 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  drc          3 of 3 items passed, 1890 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cayenne_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_link_gbps=288 bench_peak_start_ns=10085 bench_peak_end_ns=12752 bench_cycles=20997 synth_cells=6166 die_area_um2=1.6918e+05 core_area_um2=1.6723e+05 cell_area_um2=1815.4 wire_length_um=9.2455e+05 power_mw=65.053 period_ns=0.88889 setup_slack_ns=0.005884 hold_slack_ns=0.003271 timed_endpoints=70014 exceptions=17 excepted_endpoints=1774 max_delays_ns=30.889
   SIGNOFF FAIL cayenne_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check but ``levels`` passed, and ``levels`` failed only for the missing tile run. Without
that run the power check counted no tile (65.05 mW against 247.1 mW on run 6) and so did the
IR run (1.09% against 1.37%), so these two figures and the row that ``--record`` wrote were
not kept; the own checks, which read the tile's netlist from that run's folder, stopped on the
missing file. Worst slack by mode and corner in it (ps): setup +5.9 (SS), +112.2 (TT), +170.4
(FF) in func, capture and mbist, above +4,137 in shift; hold +26.4 (SS), +16.0 (TT), +3.3 (FF)
in every mode. Clock slew 41.3 ps at most (limit 60), the top's own registers within 141.2 ps.

With run 6's tile sign-off folder copied in (the same tile GDS and RTL), the full run again,
``signoff run signoff/cayenne_top.toml -j 8 --record`` (1,875 s)::

   signoff 1.6d: cayenne_top (block, asap7); logs in build/signoff/cayenne_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (not applicable: the clone had no locked limits beside it)
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 16 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  crossings    14 of 14 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 207 s
   PASS  corners      17 of 17 items passed, 210 s
   PASS  slack        84 of 84 items passed, 210 s
   PASS  electrical   25 of 25 items passed, 210 s
   PASS  power        5 of 5 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  bench        17 of 17 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 352 s
   PASS  macros       11 of 11 items passed, 512 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  rtl          6 of 6 items passed, 693 s
   PASS  gatesim      24 of 24 items passed, 723 s
   PASS  routing      6 of 6 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 1454 s
   PASS  clocks       35 of 35 items passed, 1455 s
   PASS  constrained  33 of 33 items passed, 1456 s
   PASS  sdc          40 of 40 items passed, 1470 s
   PASS  mutants      2 of 2 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 1865 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_link_gbps=288 bench_peak_start_ns=10085 bench_peak_end_ns=12752 bench_cycles=20997 synth_cells=6166 die_area_um2=1.6918e+05 core_area_um2=1.6723e+05 cell_area_um2=1815.4 wire_length_um=9.2455e+05 power_mw=247.15 period_ns=0.88889 setup_slack_ns=0.005884 hold_slack_ns=0.003271 timed_endpoints=70014 exceptions=17 excepted_endpoints=1774 max_delays_ns=30.889
   SIGNOFF PASS cayenne_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. image:: 2026-12-25-top-run-7.png

This is the top's first SIGNOFF PASS; ``--record`` wrote its figures to ``runs/signoff.csv``.
Worst slack as in the first run (setup +5.9 ps at SS, hold +3.3 ps at FF); static IR drop
1.43% (9.98 mV) on VDD and 1.19% on VSS at the bump points, 247.15 mW, clock slew 41.3 ps at
most, the top's own registers within 141.2 ps. The layout was made by ``make`` from committed
files (``1cdf0f4``) but not by one ``make signoff`` from a clean checkout: its stages up to the
route are top run 6's, and its tile is run 6's.

The own checks on it (``make own-checks OWN_STAGE=final``, reading the first run's folder for
the top's netlist, 1,640 s)::

   flat_timing: FAIL worst setup -139.3 ps (func_SS), worst hold -3.5 ps (func_FF); 7 of 8 sessions failed, final layout, 350 s
   clock_skew: FAIL spread SS 129.2 ps, FF 86.7 ps (limit 100); 1 of 2 sessions failed, final layout, 155 s
   clock_slew: PASS no SDC sets set_max_transition -clock_path (read sdc/cayenne_tile.sdc in func, shift, capture and sdc/cayenne_top.sdc in func, shift, capture, mbist, at SS and FF); 14 sessions, final layout, 29 s
   vt_share: PASS SLVT tile 0.0% (0 of 34325), top 0.0% (0 of 19869), at most 25%, fill, decap, taps and macros not counted; final databases
   utilization: PASS tile 58.5% (55% to 61%), top 53.9% (51% to 55%), fill and decap not counted; final databases
   scan_shift: PASS tile 14 of 14 chains shifted alone, top 116 of 116 chains; tile chains 562 to 563 cells, top's own chains from build/cayenne_top/reports/scan_chains.txt; final netlists
   mbist_gates: PASS +test=mbist +seed=6, runs of 646 646 646 cycles, build 431 s, run 37 s; final netlists
