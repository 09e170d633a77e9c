``make signoff`` from a clean checkout, and top run 4
====================================================

Top run 3: ``make signoff`` in a clean clone
--------------------------------------------

``make signoff THREADS=8`` ran in a fresh clone with an empty ``build/`` folder, outside the
project's working tree, so sign-off found no lock folder beside it and marked its lock check
not applicable (the lock was compared in the working tree on the same day and is unchanged).
The run was started at ``e42cab5``. Once the tile's stages had ended (``tile-final``, 4,626 s,
77 min), the clone was moved to ``edd2adc``, whose changes touch only the top's flow, and
``make signoff THREADS=8`` was started again: its ``tile-final`` step found every tile stage up
to date (0 s) and it went on with the tile's sign-off, the top's stages, the top's sign-off
and the own checks. The wall time of a single run from a clean checkout is therefore the sum
of the two parts.

The tile rebuilt from nothing to the same layout as tile run 10: the same GDS size, setup
+7.136 ps and hold +6.759 ps, 5,438.5 um2 of cells, 22.766 mW. Its sign-off (1,039 s at
``-j 8``)::

   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  equiv        5 of 5 items passed, 177 s
   PASS  rtl          5 of 5 items passed, 282 s
   PASS  crossings    4 of 4 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 340 s
   PASS  electrical   19 of 19 items passed, 341 s
   PASS  slack        45 of 45 items passed, 343 s
   PASS  corners      14 of 14 items passed, 343 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  bench        15 of 15 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 738 s
   PASS  drc          3 of 3 items passed, 750 s
   PASS  power        3 of 3 items passed, 788 s
   PASS  exceptions   3 of 3 items passed, 822 s
   PASS  clocks       15 of 15 items passed, 823 s
   PASS  constrained  26 of 26 items passed, 823 s
   PASS  sdc          29 of 29 items passed, 833 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  gatesim      24 of 24 items passed, 965 s
   PASS  mutants      2 of 2 items passed, 1034 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=5438.5 wire_length_um=2.7146e+05 power_mw=22.766 period_ns=0.88889 setup_slack_ns=0.007136 hold_slack_ns=0.006759 timed_endpoints=50775 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cayenne_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The top's stages of the same run (top run 3), at 4 threads (detailed route at 8), beside top
run 4 (below) on the same machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to placement, with the tile's views
     - 9 min
     - the same netlist and placement as the trial builds of ``69f105d`` (identical files); each
       of the top's four chains starts on a core clock cell
   * - Tree
     - 8 min
     - 102 buffers before early leaves, tiles +6.0 ps from their target at FF (placement
       estimates)
   * - Global route and repair
     - 30 min
     - before repair -243.2 ps setup at SS, 1,981 hold endpoints at FF; after it -74.6 ps setup
       at SS (``u_stop2/ej_rsp_ready``), hold +10.0 ps with 2,919 delay cells
   * - Route
     - from 13:39, unfinished at 16:10
     - the detailed route in its 51st iteration (begun at 15:48) with 5 markers; top run 1's
       ended with 2 after 55 iterations and 48 min

Top run 4: the tree padded on global-route parasitics
-----------------------------------------------------

Top run 4 took top run 3's placement (the same file) through the tree stage of ``352420d``,
which ends with a global route and padding passes on its parasitics, then the global-route and
route stages, by their scripts at 4 threads (detailed route at 8). The tree stage took 22 min
and the global-route stage 10 min; the figures of both runs at global route are in the floorplan
document (Clock tree and routing). After the global-route stage's own route the top's registers
lay -37.4 to +81.1 ps from their mean at FF and the tiles' registers -12.8 ps from it, against
-66.3 to +92.3 ps and -79.5 ps in run 3; 744 hold endpoints needed delay cells, against 1,981.
Its detailed route reached its 51st iteration with 6 markers at 15:48 and was still at 20% of
it, on one thread, at 16:31, when it was stopped: its flow had by then been changed again (the
blockages below), and no sign-off of it could have ended within the session.

Both routes left their last markers where the ring's wrap nets meet the M6 blockages that
``69f105d`` put beside the tiles (x 40.7 and 621.1 um), so the blockages did not answer top run
2's two M6 markers; they were taken out of the flow after ``352420d``. Neither run has reached its
ECO, finish or sign-off in this record.

Top run 5: the committed flow without the blockages
---------------------------------------------------

Top run 5 took the same placement through the flow of ``ef38182`` (tree padded on
global-route parasitics, no M6 blockages) by the stage scripts, from 16:32. The tree stage took
22 min (393 buffers before early leaves, 12 before the tile tree, 73 before SRAM groups on
global route) and the global-route stage 14 min. On the global-route stage's own route the
top's registers lay -35.1 to +78.1 ps from their mean at FF (-39.0 to +120.5 ps at SS) and the
tiles' registers +3.7 ps (+21.8 ps at SS), but SRAM group 6 came out 57.5 ps after its collar's
registers at FF; padding holds back early branches only, and the tree stage's passes do not
report the groups' arrivals, so where it turned late is not known. Before repair setup read -298.9 ps at SS and hold
-130.3 ps at FF on 912 endpoints; after it, -144.3 ps of setup at SS on a scan hop into
``u_collar4`` (the flow's own mode, where ``scan_en`` is free) and -6.8 ps of hold at FF at
``u_stop1/ej_req_ready``, with 1,337 delay cells. Its route stage took 65 min (17:08 to 18:13)
and left 1 marker, the M6 spacing of top run 1 where ``ring_data[135]`` meets the west edge of
``u_stop7`` (41.0 um); without the blockages the route's last iterations were skipped as in
run 1. The ECO stage then stopped with a segmentation fault after 2 min: on the extracted
parasitics ``repair_timing -hold`` put in 3,503 delay cells and left ``u_stop1/ej_req_ready``
at -77.3 ps of hold, and ``insert_buffer``, which puts one more delay cell in front of each
such endpoint, crashed in ``odb::dbBlock::makeNewInstName`` (the tile's ECO had met the same
crash on a slew net and makes that buffer in the database instead). Run 5 has no final
database; its ECO stage is the next work, with the delay cell made as the slew buffer is.
