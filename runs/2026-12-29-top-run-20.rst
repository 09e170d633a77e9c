Make signoff with the eject-ready flow margin (top run 20)
==========================================================

``make signoff THREADS=8`` in a clean clone of ``b8b59c9`` beside the project's checkout,
launched by ``scripts/clean_signoff.sh`` at 21:40. RTL as at ``98a09f4`` (both repairs).

Why the flow changed
--------------------

Top run 18a's routed top (its ``7_route.odb``, before the clock correction), read in a
session of the project's own with that run's tile views and the top's constraints in func
(SS and FF, one extraction for both), gave setup at SS on ``stopN_ej_rsp_ready`` of -12.2 to
-44.3 ps, with hold at FF of +30.2 to +48.3 ps on the same pins. Every path was the port, one
buffer and the tile pin; the tile's view asked 100.8 to 116.4 ps of setup there. Inside the
tile the input enables the clock gate ``u_ej_rsp.u_output_gate.u_icg``, which the tile's
tree clocks at 117 ps against the registers' mean of 272 ps (SS); the tile alone read +10.2 ps
there, its worst path. The top's budget counts from a top register whose clock path shares
about 200 ps with the tile's, with no reconvergence credit across the reference pin.

``b8b59c9`` has the flow (not sign-off) time ``ej_req_ready`` and ``ej_rsp_ready`` 60 ps past
their budget once the tree is built and 215 ps past it before (doc/tile_budgets.rst, Agent
ports). Trial: run 18a's tile rebuilt from its synthesis to global route with the change read
+50.2 ps on ``ej_rsp_ready`` at its budget (was +24.9) and +66.1 ps on ``ej_req_ready`` (was
+44.5), placement parasitics, SS.

Tile
----

Built in 3,521 s. The same databases as the trial's up to global route were not compared.

.. list-table::
   :header-rows: 1

   * - ``cayenne_tile`` sign-off (``build/own/signoff_tile.log``)
     - Result
   * - Verdict
     - SIGNOFF FAIL, 27 passed; failed: record; not applicable: frozen, macros, antenna,
       rebuilt, levels, faults
   * - record
     - 17 of 18: setup 41.3 ps against the recorded 18.5 (tolerance 17.8)
   * - Setup SS, TT, FF (func and capture)
     - +41.3, +122.9, +168.0 ps (top run 18a: +10.2, +111.8, +164.6)
   * - Hold SS, TT, FF
     - +22.0, +12.2, +7.1 ps
   * - Cells, area, power, IR
     - 24,398 at synthesis, 34,450 placed; 5,456.4 um2 (58.7%); 22.59 mW; 0.248% on VDD
   * - View at ``ej_rsp_ready`` (SS)
     - setup 70.2 to 86.1 ps (run 18a: 100.8 to 116.4); hold at FF 86.9 to 93.2 ps (run 18a:
       83.4 to 89.5)

``signoff run signoff/cayenne_tile.toml --record`` on the same databases, in a second clone of
``57e9770``, then passed (SIGNOFF PASS, 27 passed; record not compared, its 16 figures
written) and its tile rows of runs/signoff.csv are committed in ``a38fa93``. A sign-off that
compares the tile with those rows has not been run.

Top
---

Global route after repair: setup -12.9 ps at SS (``stop4_ej_rsp_ready``), hold +10.0 ps at
FF. Detailed route: no marker, 61 min. Before the clock correction (extracted): setup -4.8 ps
at SS, hold -6.8 ps at FF. The correction padded four tiles and took buffers out of the tile
tree's root chain, and the tiles' registers went from +16.5 +20.6 -1.8 -9.2 -9.9 -2.4 +20.0
+15.2 ps to -12.2 -8.0 +4.7 +14.9 +14.7 +4.6 -8.7 -13.4 ps against the top's register mean
(SS): stops 0, 1, 6 and 7 came 28 ps earlier, and setup went to -9.4 ps
(``u_stop1/ej_rsp_ready``). ECO round 1: setup -14.3 ps at SS, hold +6.0 ps at FF; after round 2
-14.3 ps and +8.9 ps. The setup
repair, by sizing only, changed no cell on that path.

.. list-table::
   :header-rows: 1

   * - ``cayenne_top`` sign-off (``build/own/signoff_top.log``)
     - Result
   * - Verdict
     - SIGNOFF FAIL, 27 passed; failed: slack, levels, record; not applicable: frozen,
       antenna, rebuilt, faults
   * - slack
     - setup at SS in func, capture and mbist -14.8 ps, ``stop1_ej_rsp_ready`` into
       ``u_stop1``; 5 of 13,101 endpoints
   * - levels
     - the tile's report says FAIL (its record)
   * - record
     - cell area 2,381.8 um2 against 2,251.2 (tolerance 45); setup -14.8 ps against +7.5
   * - Setup SS, TT, FF
     - -14.8, +108.0, +172.0 ps
   * - Hold SS, TT, FF
     - +29.1, +19.3, +5.6 ps
   * - Every other check
     - pass: lock, DRC, LVS, routing (0 markers), clocks, electrical, IR (1.419%), power
       (248.17 mW), gate-level bench (24 of 24), mutants, coverage
   * - Cells, utilization
     - 6,152 at synthesis, 25,853 placed; 54.2%

Own checks on the final layout: PASS. Clock skew 81.6 ps SS, 58.0 ps FF (limit 100); flat
timing setup +0.7 ps, hold +1.0 ps (8 sessions); clock slew, SLVT share (0%), utilization;
scan shift tile 14 of 14 chains, top 116 of 116; MBIST 646 cycles a run; scan false paths 4 of
4 parts proved. ``make handoff``: PASS in 449 s. ``make signoff``: FAIL (the two sign-offs),
wall time 318 min.

.. image:: 2026-12-29-top-run-20.png
   :alt: The top of run 20 after its finish stage

Next
----

The eject-ready window now has room at the tile (setup +41.3 ps) and at FF (hold +25.8 ps or more on
``ej_rsp_ready`` and +17.1 ps on ``ej_req_ready`` with run 20's views on run 18a's routed top), and the top misses it at SS
because the clock correction brings the tiles early. Trial (``48ae437``): the correction holds
the tiles 15 ps after the register mean (SS and FF averaged), run on a copy of this run's
build from the clock stage on (the earlier stages not rerun). The tiles came +8.7 to +37.1 ps
after the mean at SS (stops 3 and 4 each behind two pad buffers); setup +11.5 ps at SS and
hold -12.3 ps at FF after the correction; ECO round 1 -9.9 ps and +1.7 ps, round 2 +5.3 ps at
SS, +126.6 at TT, +191.9 at FF, hold +21.6/+10.5/+1.7 ps (the ECO's own reports). After its
finish stage, ``signoff run signoff/cayenne_top.toml --only slack``: 83 of 84 items pass (setup
and hold in func, capture and mbist at every corner among them); the one miss is output setup
in shift at SS, -3.5 ps from ``u_stop3/scan_out[13]`` to ``scan_out[55]``, stop 3 being one of
the two tiles that sit +37 ps late. No other check ran on it. The next clean ``make signoff``
needs that shift path mended as well (a smaller spread of the tiles, or setup repair in shift
mode on the top's scan outputs).
