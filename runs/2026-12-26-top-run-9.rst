Make signoff with room at the wrap edges and table views (top run 9)
====================================================================

``make signoff THREADS=8`` ran from 08:11 in a fresh clone of ``e6c288d`` beside the project's
checkout, launched by ``scripts/clean_signoff.sh``. Nothing in the clone was changed while it
ran. The commit carries two changes that top run 8 called for.

* The top's floorplan makes no rows within 8 um of the four wrap edges (the west edges of
  ``u_stop0`` and ``u_stop7``, the east edges of ``u_stop3`` and ``u_stop4``), over both tile
  rows and the channel between them (``wrap_room`` in ``flow/top/settings.tcl``). Each of those
  edges carries 280 ring pins on every other M4 track. On top run 8 the placement's repair had
  put each wrap link's buffer next to the pin it drives, 1.1 to 2 um from the tile, and the
  detailed route kept 19 to 28 spacing markers against the tiles' obstructions there (M2, M4 and
  M6, every one between a tile and a net at its pins) and did not converge.
* The tile's Liberty views take setup and hold as tables over the input's transition: the model
  is written at three faster edges (5, 25 and 50 ps at SS; 4, 20, 40 at TT; 3, 15, 30 at FF) and
  at each pin's limit (100, 75, 55 ps) in one session a corner, and the scalar checks become
  tables indexed by ``constrained_pin_transition`` (``flow/views/liberty.tcl``). Top run 8's
  scalar checks, taken at the limit, read setup 29 ps slower than at the edges the top delivers.

Trials before the run
---------------------

Both changes were tried on top run 8's tile and netlist in a scratch build, launched like the
run.

.. list-table:: Top run 8's inputs with the two changes, up to global route
   :header-rows: 1

   * - Step
     - Result
   * - Floorplan
     - 576 rows cut 8 um short of the west wrap edge and 576 of the east
   * - Placement (old scalar views)
     - 21,238 own cells, +21.4 ps with ideal clocks; the wrap links' buffers in a column at the
       cut rows' ends, 8 um from the pins (``place9745``, which drives ``u_stop0/ring_in_data[179]``,
       at x = 32.6 um against 39.3 um on top run 8)
   * - Placement (table views)
     - 21,234 own cells, +19.2 ps with ideal clocks
   * - Global route and repair
     - no overflow; 1,950 slew buffers on 1,912 nets, 285 hold buffers; setup -25.2 ps at SS on
       one endpoint (a scan hop from ``scan_lockup_114_0`` into ``u_collar4``, which the flow's
       own mode times at the functional period and sign-off's modes do not), +60.0 at TT, +112.2
       at FF; hold +10.0 ps at FF
   * - Detailed route
     - 32,306 markers after the first iteration; stopped in its second to give the cores to the
       clean runs

The table views were checked on top run 8's global route in a session of their own at SS: the
path from ``stop6_inj_rsp_data[0]`` into ``u_stop6``, -18.4 ps in top run 8's report, read
+22.5 ps, its setup taken at the 20.7 ps edge the pin sees (98.1 ps) instead of at the 100 ps
limit (128.1 ps). The SS view's table for that pin reads 92.6, 99.6, 109.1 and 128.1 ps at 5, 25,
50 and 100 ps.

.. list-table:: Setup of ``inj_rsp_data[0]`` in the SS view at one transition for every input
   :header-rows: 1

   * - Input transition
     - Setup (rise)
   * - the tile's own edges (20 ps for this pin)
     - 99.4 ps
   * - 60 ps
     - 113.0 ps
   * - 100 ps (top run 8's view)
     - 128.1 ps

Across all 1,120 inputs, setup at the 100 ps edge read 7.8 to 30.1 ps (median 27.1) slower than
at the tile's own edges.

Placement that repeats
----------------------

The tile of this run is not top run 8's, though both were launched by
``scripts/clean_signoff.sh`` from clean clones: ``scripts/compare_builds.sh`` found the stages
the same up to ``4_2_repaired.odb`` and different from ``4_place.odb`` on. The tile still passed
sign-off (below). The cause was tested on this run's power grid.

.. list-table::
   :header-rows: 1

   * - Test
     - Placements
   * - ``detailed_placement`` with ``optimize_mirroring``, read from this run's
       ``4_2_repaired.odb``, 8 launches (a login shell three times, ``env -i``, a 3 kB variable,
       ``setarch -R``, another folder and HOME, the run's own environment)
     - one, this run's
   * - The same without ``optimize_mirroring``, 8 launches
     - one
   * - The whole placement stage (``flow/tile/place.tcl``) in two folders at once, with
       ``optimize_mirroring``
     - two: top run 8's and this run's
   * - The same without it
     - one

The step breaks its ties by the order of objects in the memory of the process that built them,
which changes between launches of the whole stage and not with the environment, as top run 8's
record had supposed. ``e513c96`` took the step out of both levels' placement and tree stages and
was run as top run 10 (``make signoff`` in a clean clone) beside a second clone that built the
tile alone: the two tiles were the same at all 13 stages. That tile missed setup: its route left
-29.2 ps at SS, the ECO's first round rerouted 3,009 nets and left -52.1 ps (8 endpoints, from
``consume_count[3]`` into ``u_slot_pipe.s2_data[241]``, a 35 fF net at the end), and the ECO stops
after a round that makes the worst miss larger. Tile sign-off then failed on slack (-52.1 ps in
``func`` and ``capture`` at SS), so top run 10 was stopped in its tree stage to give this run the
cores. The flow is back at this run's (``optimize_mirroring`` kept) until a placement without it
has a tile ECO that converges.

The ECO was then tried on top run 10's routed tile with one change: a round that makes the
worst miss larger is followed by one more round, on its own routed parasitics, while rounds
remain (two for the tile). Round 2 changed 16 cells and rerouted 15 nets, and the tile's ECO
ended at +18.6 ps setup at SS and +5.0 ps hold at FF (+19.2 at SS, +12.1 at TT), with no routing
marker. That trial's flow was not signed off, and the project's ECO is unchanged, since this
run's top ECO runs with the present rule; a placement without ``optimize_mirroring`` and this
ECO rule are to be signed off together from a clean clone.

Route
-----

The detailed route started at 10:09 with the tile's stages and sign-off of top run 10 beside it
on the same cores. Its first iteration left 31,116 markers (33,247 on top run 8), its tenth 19
(52), and from then on only M6 markers at the wrap edges and, for a while, in the south SRAM
rows remained. The metal markers of run 8 on M2 and M4 against the tiles did not appear. It
ended at 11:58, after 1 h 49 min and 58 iterations, the last of which ran for 48 min on about three
threads, with one marker: M6 spacing between ``ring_data[9]`` and ``u_stop7`` at its west edge
(x = 41.00 um, y = 103.04 um).

The last markers all lay where a tile's M6 supply stripes end at its edge. On the east edge,
``net10128`` (the buffer ``place10128`` in the channel between the rows, 2.5 um west of the
edge, to ``u_stop4/ring_in_data[89]`` at y = 95.2 um) was routed over the tile on M7 and
dropped to the M4 pin inside the tile's outline, where its M6 landing at y = 93.0 um shorted
the tile's VDD stripe; it was rerouted in the last iterations. Such a drop needs M7 tracks and
M6 landings clear of the stripes' ends, which the row-free strip does not give: it clears the
cells, not the upper layers. Keeping M6 off the stripe ends just outside the wrap edges (a
routing blockage on M6 a few tracks wide beside each stripe end) is the next fix to try; it was
not tried in this session.

.. figure:: 2026-12-26-top-run-9-wrap.png

   The routed west wrap (x 0 to 70 um, y 50 to 216 um) of top run 9, without supplies:
   ``u_stop0`` above and ``u_stop7`` below on the right, the wrap links' buffers in a column at the
   cut rows' ends, and the links' M4 escapes and vertical runs in the 8 um strip beside the tiles.

Clock correction and ECO
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Placement, tree, global route
     - 21,340 own cells, +15.0 ps with ideal clocks; global route: 1,821 slew buffers on 1,777
       nets and 202 hold buffers, setup -10.8 ps at SS on one endpoint (the scan hop from
       ``scan_lockup_114_0`` into ``u_collar4``, flow mode only), +58.4 at TT, +102.2 at FF,
       hold +10.1 ps at FF
   * - Clock correction on the routed tree
     - before it, at SS: the tiles' registers -4.3 to +26.5 ps from the top's register mean
       (778.0 ps), the SRAM groups 21.7 to 85.8 ps before it, the top's registers 748.2 to
       857.5 ps; 40 edits (buffers added at 18 early leaves, padding taken out at 7 late ones,
       buffers ahead of four tiles and seven SRAM groups, one out of the tile tree's root
       chain); setup +12.8 ps at SS after it, hold -60.4 ps at FF before the ECO; the route
       marker stayed
   * - ECO, round 1
     - 436 slew buffers, 377 hold buffers; 1,400 cells changed, 1,568 nets routed again in
       21 min; setup +11.5 ps at SS, +134.7 at TT, +181.1 at FF; hold +26.3 ps at SS, +16.8 at
       TT, +7.3 at FF; 65 slew violators left by the flow's count; the marker stayed, moved to
       y = 116.2 um
   * - ECO, round 2
     - 5 slew buffers and 8 hold buffers, 107 nets routed again; its route left 2 markers
       (``ring_data[9]`` twice) against the one accepted, so the stage fell back to routing
       every net again

A whole route of the top had taken 1 h 49 min, and the session had less time left than that
and the top's finish, sign-off and own checks together. The run was stopped at 13:00, after
290 minutes, in that route. No top layout, sign-off or own check came from it; the skew and
flat-timing fixes are still not measured on a routed top.

The last marker
---------------

A repair of markers of this kind on the routed database, as a stage between the ECO and the
finish, was written and tried on the clock stage's database, which held the same marker
(``ring_data[9]``, y = 102.9 um). It read the last DRC report, blocked the marker's layer in a
band 0.15 um wide outside the tile's edge, cleared the marked nets, routed them again, and
failed if any marker was left.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Band as long as the marker plus 0.2 um on each side
     - the marker moved along the edge to y = 111.7 um
   * - Band along the whole edge
     - ``ring_data[9]`` clean; ``ring_data[90]``, whose M6 lay lawfully 125 nm from the edge,
       now shorted the band, and was not routed again
   * - Band along the whole edge, and every net with a pin within 0.5 um of the band routed
       again (339 nets)
     - 1,294 markers after the first iteration, then 55, 23, 15 and 2 to the end: ``ring_data[90]``
       still shorting the band and ``ring_hdr[15]`` at spacing to it

Some of the ring pins' escapes need M6 within 0.15 um of the tile's edge, so a band there trades
one marker for others. The stage was taken out of the flow again, since with a marker left it
would stop the build before the top's sign-off, which reports every other check as well.

A band put in before the detailed route (M6 0.15 um wide outside each of the four wrap edges,
in a copy of ``flow/top/route.tcl``) was then run on this run's global route. Its markers fell
as this run's did (31,135 after the first iteration, 36 at the tenth count against 19) and then
more slowly: 7 at the 36th count against 4, when it was stopped after about 70 minutes. At its 30th
iteration's report eight of its eleven markers were M6 against the bands themselves
(``ring_data[90]``, ``ring_hdr[15]``, ``net9867`` on the west; ``net10374`` and
``ring_data[1029]`` on the east), and ``ring_data[1160]`` still reached into ``u_stop3`` on M5 and
M6. A band does not cure it either way: the escapes of the ring pins, 96 nm apart on M4, need
M5 and M6 at the tile's edge. What would give them room is in the tile's pins (a wider pitch, or
the pins split between M4 and M6), which changes both levels and was not tried.
