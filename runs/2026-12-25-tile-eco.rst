Tile ECO to sign-off
====================

Run 6 (c4b3ff2) missed only setup at SS, by 8.8 ps on five endpoints, after its repair ECO. The
ECO's repair had read +11.6 ps with a setup margin of 10 ps, and its fresh detailed route of
every signal net moved the critical paths back below zero. Runs 7 to 10 changed only the ECO
stage (``flow/tile/eco.tcl``), from the same routed database (``7_route.odb`` of run 6's flow),
and each was judged on the stage's own extraction, which matched sign-off's figures to 0.1 ps
in run 6.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO change
     - Setup at SS
     - Hold at FF
     - Slew
   * - 7
     - setup margin 30 ps, hold 3 ps
     - -4.3 ps (an ICG enable; repair had read +30.2 ps)
     - +4.1 ps
     - none over
   * - 8
     - setup margin 50 ps, hold 8 ps
     - +3.4 ps
     - +3.0 ps
     - ``_26482_/A1`` 329.9 ps (320 ps limit)
   * - 9
     - a second round with margins of 5 ps (setup), 2 ps (hold) and 10% (slew), routing only
       its own nets
     - +12.8 ps
     - +3.0 ps
     - same pin, 330.8 ps: ``repair_design`` left it
   * - 10 (b43c384)
     - a buffer beside the driver of any net whose slew ``repair_design`` leaves
     - +12.8 ps
     - +3.1 ps
     - none over

The slew pin of runs 8 and 9 is the load of a scan flop (SDFHx1, which has one size only) that
drives 23 fF over 34 um; ``repair_design`` neither buffered nor resized it. ``insert_buffer``
stopped with a segmentation fault on that net, so the stage makes the buffer in the database
(``eco_slew_buffer_1``). The second round changed 6 cells and routed 14 nets, and the router
cleared its 7 violations on them in three passes. The ECO's procedures and rounds now sit in
``flow/common/eco.tcl`` and ``flow/common/eco_rounds.tcl``, shared with the top's ECO stage.

Sign-off of run 10
------------------

``signoff run signoff/cayenne_tile.toml -j 4 --record`` (25 minutes, RTL 418604d) on the final
database of run 10::

   PASS  electrical   19 of 19 items passed, 371 s
   PASS  slack        45 of 45 items passed, 372 s
   PASS  ir           2 of 2 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 1330 s
   PASS  gatesim      24 of 24 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1499 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5438.5 ... power_mw=22.766 period_ns=0.88889 setup_slack_ns=0.007136 hold_slack_ns=0.006759 timed_endpoints=50775 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cayenne_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. image:: 2026-12-25-tile-signoff.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 10
   * - Setup at SS, TT, FF (func)
     - -8.8, +102.6, +154.2 ps
     - +7.1, +104.4, +158.3 ps (``ring_in_crd[7]`` to ``consume_class``)
   * - Hold at SS, TT, FF (func)
     - +16.6, +7.2, +2.3 ps
     - +22.1, +13.2, +6.8 ps
   * - Cell area over the core
     - 5,406.8 um2, 58.2% of 9,346.1 um2
     - 5,438.5 um2, 58.2%
   * - Clock skew, worst port register from the mean
     - 52.1 ps, 29.4 ps
     - 53.0 ps, 30.4 ps
   * - Static IR drop
     - 0.279%
     - 0.284% (1.99 mV)
   * - Power in the bench's peak window
     - 22.7 mW
     - 22.8 mW

The tile's views for the top were written from this database. They match, byte for byte, the
views that a second write produced, and differ from run 9's by less than 0.01 ps on every arc
and by 0.1 um2 of area.
