Runs
====

Each row is one run of the tile back end, at 4 threads. Setup is the worst slack at
SS and hold the worst at FF, both in ``func``, as the stage's own report or
sign-off gives them. Overflow is the global route's, DRC the detailed router's
markers, and area the utilization of cells and taps over the core. The records
beside this file give cause and fix for the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Placement
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 5d2d2ff
     - committed, density 0.70
     - global route, stopped
     - +0.3 (tree)
     - 0
     - 0.0 (tree)
     - 433
     - not run
     - 64%
     - 2026-12-24-tile-congestion.rst
   * - 2
     - a52805d
     - scratch, density 0.60, 12 chains
     - global route (scratch)
     - -75.7 (before repair)
     - -9,075
     - -35.1
     - 0, then 165 after repair
     - not run
     - 65%
     - 2026-12-24-tile-congestion.rst
   * - 3
     - dcbb7be
     - scratch, density 0.60
     - sign-off
     - -25.0
     - -141.7
     - -8.0
     - 0
     - 0
     - 65%
     - 2026-12-24-tile-signoff.rst
   * - 4
     - 4614772
     - committed, density 0.60
     - sign-off
     - -67.8
     - -477.4
     - -4.4
     - 0
     - 0
     - 65%
     - 2026-12-24-tile-final.rst
   * - 5
     - 9547cc3
     - committed, outline for 1.18 growth
     - sign-off
     - -20.9
     - -26.4
     - -12.7
     - 0
     - 0
     - 57.7%
     - 2026-12-25-tile-outline.rst
   * - 6
     - c4b3ff2
     - run 5 with its repair ECO
     - sign-off
     - -8.8
     - -26.9
     - +2.3
     - 0
     - 0
     - 58.2%
     - 2026-12-25-tile-outline.rst
   * - 7
     - uncommitted, before b43c384
     - run 6's routed database, ECO setup margin 30 ps
     - ECO
     - -4.3
     - -4.3
     - +4.1
     - 0
     - 0
     - not read
     - 2026-12-25-tile-eco.rst
   * - 8
     - uncommitted, before b43c384
     - same, setup margin 50 ps, hold 8 ps
     - ECO
     - +3.4
     - 0
     - +3.0
     - 0
     - 0
     - not read
     - 2026-12-25-tile-eco.rst
   * - 9
     - uncommitted, before b43c384
     - same, a second round
     - ECO
     - +12.8
     - 0
     - +3.0
     - 0
     - 0
     - not read
     - 2026-12-25-tile-eco.rst
   * - 10
     - b43c384
     - same, slew buffers
     - sign-off, SIGNOFF PASS
     - +7.1
     - 0
     - +6.8
     - 0
     - 0
     - 58.2%
     - 2026-12-25-tile-eco.rst

Placement runs of both levels, from the committed flow at 4 threads. Setup is the worst slack
at SS with ideal clocks, 5% OCV and 27 ps of uncertainty. The top's figures rest on the tile's
views from its placed database and the SRAM's typical view, so they are estimates. The top's
placement is described in ``doc/top_floorplan.rst`` and the tile's budgets in
``doc/tile_budgets.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Picture
   * - tile
     - 7689223
     - placement, density 0.70
     - +3.6
     - 0
     - 57.1%
     -
   * - tile
     - 4614772
     - placement, density 0.60
     - +2.0
     - 0
     - 57.0%
     - tile-place.png
   * - top
     - before 6043653
     - placement, 12 tile chains
     - -38.5
     - -173.8
     - 52.6%
     -
   * - top
     - dd1b56c
     - placement, scan stitched, setup repair
     - +12.4
     - 0
     - 53.6%
     - top-place.png
   * - top
     - c4b3ff2
     - placement on the routed tile's views (die 636.8 x 265.7 um)
     - +49.1
     - 0
     - 52.9% at the floorplan
     -
   * - top
     - 542e735
     - global route after repair, tree before the register-tree delay
     - -231.3
     - -34,746
     - 55%
     - 2026-12-25-top-route.rst
   * - top
     - 5d44d0a
     - global route after repair (flow mode), top run 1
     - -107.0
     - -2,143.5
     - 54%
     - 2026-12-25-top-signoff.rst
   * - top
     - 5d44d0a, finish 9c501ce
     - sign-off, top run 1: SIGNOFF FAIL, 19 passed (func setup at SS)
     - -79.2
     - -532.6
     - 53.96%
     - 2026-12-25-top-signoff.rst
   * - top
     - run 1 with the ECO of 623c26e
     - sign-off, top run 2: SIGNOFF FAIL, 19 passed; open crossings, routing, record
     - -36.5
     - -316.4
     - 53.97%
     - 2026-12-25-top-signoff.rst
   * - tile
     - e42cab5 (make signoff in a clean clone)
     - sign-off: SIGNOFF PASS, 26 passed; the same layout as tile run 10
     - +7.1
     - 0
     - 58.2%
     - 2026-12-25-make-signoff.rst
   * - top
     - edd2adc (make signoff in a clean clone), top run 3
     - global route after repair (flow mode); detailed route unfinished at the record
     - -74.6
     - -1,588.5
     - not read
     - 2026-12-25-make-signoff.rst
   * - top
     - 352420d, top run 4 (run 3's placement)
     - global route after repair (flow mode); detailed route stopped in its 51st iteration
     - -87.8
     - -114.7
     - not read
     - 2026-12-25-make-signoff.rst
   * - top
     - ef38182, top run 5 (run 3's placement)
     - route: 1 marker in 65 min; the ECO stage crashed in insert_buffer
     - -144.3 (global route, flow mode)
     - -251.2
     - not read
     - 2026-12-25-make-signoff.rst
   * - tile
     - 980e0ec (make signoff in a clean clone, top run 6)
     - sign-off: SIGNOFF PASS, 26 passed; a route that did not repeat tile run 10's
     - +0.9
     - 0
     - 58.5%
     - 2026-12-25-top-run-6.rst
   * - top
     - 633d3fe, ECO script ea6372e (make signoff in a clean clone), top run 6
     - sign-off: SIGNOFF FAIL, 24 passed; open slack, clocks, record; two stale pending rows
     - -15.1
     - -15.1
     - 53.9%
     - 2026-12-25-top-run-6.rst
   * - top
     - 1cdf0f4, top run 7 (run 6 from the clock correction on)
     - sign-off: SIGNOFF PASS, 28 passed
     - +5.9
     - 0
     - 53.9%
     - 2026-12-25-top-run-6.rst
   * - tile
     - e0ccc19 (make signoff in a clean clone beside the checkout, top run 8; a second clone
       built it identically)
     - sign-off: SIGNOFF PASS, 28 passed (lock included); --release passes
     - +8.6
     - 0
     - 58.6%
     - 2026-12-26-top-run-8.rst
   * - top
     - e0ccc19, top run 8
     - detailed route: 19 to 28 markers from its 20th iteration, at the wrap tiles' outer edges
     - -18.4 (global route, flow mode)
     - -77.1
     - not read
     - 2026-12-26-top-run-8.rst
   * - tile
     - e6c288d (make signoff in a clean clone, top run 9)
     - sign-off: SIGNOFF PASS, 28 passed (lock included); not top run 8's placement
     - +8.3
     - 0
     - 58.6%
     - 2026-12-26-top-run-9.rst
   * - tile
     - e513c96 (make signoff in a clean clone, top run 10, without ``optimize_mirroring``; a
       second clone built it identically)
     - sign-off: SIGNOFF FAIL, 26 passed; open slack (its ECO stopped after one round that made
       the miss larger); run stopped in the top's tree stage
     - -52.1
     - -181.7
     - 58.3%
     - 2026-12-26-top-run-9.rst
   * - top
     - e6c288d, top run 9
     - route: 1 marker (M6 at u_stop7's west edge) in 1 h 49 min; ECO round 1 +11.5 ps setup,
       +7.3 ps hold; round 2 fell back to routing every net, and the run was stopped there
     - -10.8 (global route, flow mode)
     - -10.8
     - not read
     - 2026-12-26-top-run-9.rst
   * - tile
     - ddd4cb4 (make signoff in a clean clone, top run 11; a second clone built all 13 stages
       identically)
     - sign-off: SIGNOFF PASS, 28 passed (lock included); ECO round 1 -52.1 ps, round 2 +18.6 ps
     - +18.5
     - 0
     - 58.6%
     - 2026-12-26-top-run-11.rst
   * - top
     - ddd4cb4, top run 11
     - sign-off: SIGNOFF FAIL, 27 passed; TAP clock slew, 4 scan_en slew pins, record; route 0
       markers in 1 h 20 min
     - +18.3
     - 0
     - 54.1%
     - 2026-12-26-top-run-11.rst
   * - tile
     - 6fbf153 to ebb931c (make signoff in a clean clone on a new machine, top run 12; the ECO
       stage run again in the clone after two fixes)
     - sign-off: SIGNOFF PASS, 28 passed (lock and record included); top run 11's figures
     - +18.5
     - 0
     - 58.6%
     - 2026-12-26-top-run-12.rst
   * - top
     - ebb931c, top run 12 (tile's ECO on)
     - detailed route, stopped at its 18th count with the session; counts equal to top run 11's
     - -4.8 (global route, flow mode)
     - -4.8
     - not read
     - 2026-12-26-top-run-12.rst
   * - tile
     - f421a0c (make signoff in a clean clone, top run 13, views with OCV on their checks)
     - sign-off: SIGNOFF PASS, 28 passed (lock and record included); top runs 11 and 12's figures
     - +18.5
     - 0
     - 58.6%
     - 2026-12-27-top-run-13.rst
   * - top
     - f421a0c, top run 13
     - route 0 markers in 1 h 19 min; clock correction left the top's registers over 336 ps at
       SS; in its ECO at the record; tree padded about 80 ps late behind a level net with a
       register on it (fix 806f21a, tried to global route: -21.7 to +79.5 ps of register spread
       at SS, setup +17.2 ps)
     - -194.0 (global route, flow mode)
     - -194.0
     - not read
     - 2026-12-27-top-run-13.rst
   * - tile
     - 31bd651 (make signoff in a clean clone, top run 14)
     - sign-off: SIGNOFF PASS, 28 passed (lock and record included); top runs 11 to 13's figures
     - +18.5
     - 0
     - 58.6%
     - 2026-12-27-top-run-14.rst
   * - top
     - 31bd651, top run 14 (tree stage buffers registers on level nets)
     - global route: registers -21.7 to +79.5 ps of their mean at SS, 232 hold buffers; detailed
       route 2 markers (M6 at u_stop4's east edge) after 63 counts and about 5 h 45 min (scratch
       copy of the same input), the run stopped in its route
     - +17.2 (global route)
     - 0
     - not read
     - 2026-12-27-top-run-14.rst
   * - tile
     - 789b9a1 (make signoff in a clean clone, top run 15; sign-off in run 15a)
     - sign-off: SIGNOFF PASS, 28 passed (lock and record included); top runs 11 to 14's figures,
       ``final.odb`` byte for byte top run 14's
     - +18.5
     - 0
     - 58.6%
     - 2026-12-27-top-run-15.rst
   * - top
     - 789b9a1, top run 15 to its route, run 15a from the clock stage (SRAMs facing the group's middle)
     - route 0 markers after 22 counts in 1 h 11 min; sign-off SIGNOFF FAIL, 28 passed (slack,
       record); flat timing -35.5 ps setup SS, -4.3 ps hold FF; skew 71.3 ps SS
     - -27.9
     - -57.6
     - 54.1%
     - 2026-12-27-top-run-15.rst
   * - tile
     - 89785c8 (make signoff in a clean clone, top run 16)
     - sign-off: SIGNOFF PASS, 28 passed (lock and record included); top runs 11 to 15's
       figures, ``final.odb`` byte for byte top run 15's
     - +18.5
     - 0
     - 58.6%
     - 2026-12-27-top-run-16.rst
   * - top
     - 89785c8, top run 16 (sizing ECO, earliest arcs in the TT and FF views)
     - route 0 markers after 15 counts; sign-off SIGNOFF PASS, 30 passed (lock, levels,
       record); every own check passes (flat timing +8.3 ps setup SS, +0.8 ps hold FF; skew
       71.1 ps SS)
     - +7.5
     - 0
     - 54.1%
     - 2026-12-27-top-run-16.rst
   * - tile
     - 98a09f4 (make signoff in a clean clone, top run 17; the two RTL repairs)
     - sign-off: SIGNOFF FAIL, 27 passed; clocks: one register clock pin at 73.9 ps of slew at
       TT against 60 (a sink 37.3 um from its leaf buffer; fix cab7aab); record passed
     - +15.6
     - 0
     - 58.4%
     - 2026-12-28-top-runs-17-18.rst
   * - tile
     - cab7aab (make signoff in a clean clone, top run 18)
     - ECO stage: OpenROAD stopped with a segmentation fault in the second round's buffer
       removal (fix 057c417)
     - -12.8 (ECO round 1)
     - -21.9
     - not read
     - 2026-12-28-top-runs-17-18.rst
   * - tile
     - 057c417 (top run 18a: run 18's clone from the tile's ECO stage on)
     - sign-off: SIGNOFF PASS, 28 passed (lock and record included)
     - +10.2
     - 0
     - 58.1%
     - 2026-12-28-top-runs-17-18.rst
   * - top
     - 98a09f4, top run 17 (on the tile with one slow clock pin)
     - route 1 to 2 markers to its last count, 4 after the stage's reroute; ECO round 1 setup
       -18.8 ps at SS; ended with the session before sign-off
     - -18.8 (ECO round 1)
     - -85.3
     - not read
     - 2026-12-28-top-runs-17-18.rst
   * - top
     - 057c417, top run 18a
     - global route setup -32.7 ps at SS after repair, 953 hold buffers; route 0 markers after
       26 counts; ended with the session in its clock stage
     - -32.7 (global route)
     - -220.4
     - not read
     - 2026-12-28-top-runs-17-18.rst
   * - tile
     - b8b59c9, top run 20 (make signoff in a clean clone)
     - sign-off: SIGNOFF FAIL, 27 passed; failed: record only (setup +41.3 ps against the
       recorded +18.5); the record renewed from it (a38fa93)
     - +41.3
     - 0
     - 58.7%
     - 2026-12-29-top-run-20.rst
   * - top
     - b8b59c9, top run 20
     - sign-off: SIGNOFF FAIL, 27 passed; failed: slack (setup -14.8 ps at SS,
       ``stop1_ej_rsp_ready``), levels (the tile's record), record; route 0 markers in 61 min
     - -14.8
     - -51.3
     - 54.2%
     - 2026-12-29-top-run-20.rst
   * - tile
     - ab58f38, top run 21 (make signoff in a clean clone, its build seeded with top run 20's)
     - sign-off: SIGNOFF PASS, 28 passed (lock and record included); top run 20's tile
     - +41.3
     - 0
     - 58.7%
     - 2026-12-29-top-run-21.rst
   * - top
     - ab58f38, top run 21 (tile pads counted at their own delay; rebuilt from the clock stage on)
     - sign-off: SIGNOFF FAIL, 29 passed; failed: record only (cell area 2,392.4 um2 against top
       run 16's 2,251.2); output setup in shift +24.3 ps at SS; own flat timing -0.4 ps at SS
       (stop 2, padded at its clock pin)
     - +4.8
     - 0
     - 54.2%
     - 2026-12-29-top-run-21.rst
   * - top
     - 5adab67, top run 23 (pads in front of the tile tree's leaf buffers; rebuilt from the clock stage on)
     - sign-off slack: setup -2.0 ps at SS (``stop5_ej_rsp_ready``, a tile 1.9 ps after the
       register mean); stopped during its top sign-off
     - -2.0
     - -3.6
     - not read
     - 2026-12-29-top-run-23.rst
   * - top
     - a888b64, top run 24 (flat ECO stage: two threshold swaps; rebuilt from the flat ECO stage on)
     - sign-off: SIGNOFF FAIL, 29 passed; failed: record only (release 1.0's figures); own flat
       timing +3.2 ps setup at SS, +2.3 ps hold at FF
     - +5.9
     - 0
     - 54.2%
     - 2026-12-29-top-run-24.rst
   * - top
     - 9c45fd5, top run 25 (one make signoff from an empty build folder)
     - sign-off: tile SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30 passed (record included);
       own checks and hand-off PASS; every database byte for byte top run 24's
     - +5.9
     - 0
     - 54.2%
     - 2026-12-29-top-run-25.rst
