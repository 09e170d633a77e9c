Make signoff from a clean clone at one commit (top run 8)
=========================================================

``make signoff THREADS=8`` ran from 01:43 in a fresh clone of ``e0ccc19`` beside the project's
checkout, so that ``signoff lock`` found the locked limits, with an empty HOME and the
environment that ``scripts/clean_signoff.sh`` now sets. A second clone of the same commit
built the tile alone (``make tile-final``) beside it, to show that the tile's build repeats.
Nothing in either clone was changed while it ran.

The commit carries four changes that the earlier runs called for.

* The tile's views characterize each data input at a transition for setup and an ideal edge
  for hold, and give the input pins that transition as their ``max_transition``
  (``flow/views/liberty.tcl``). Top run 7's flat timing had read a tile's input hold cell at
  448.5 ps behind a slow top net (-139.3 ps), where the view had been taken at an ideal edge.
* The clock correction stage balances the leaves of the top's register tree to the register
  mean and holds the SRAM groups at most 35 ps before it at SS (``flow/top/clock_eco.tcl``).
* The top's ECO repairs hold to 12 ps and runs a second round under 7 ps, to cover the 7 ps
  by which the tiles' views read a tile's clock-to-output longer than the flat netlist.
* The tile's ECO reads its SDC again after each SPEF.

Trials before the run
---------------------

The limits were first set to the edge that the tile's own constraints give each input (its
driving cell on the pin's net): 12.7 to 38.3 ps at SS and 6.3 to 20.7 ps at FF. On top run 7's
inputs the tiles' pins saw 70 ps at the median and up to 3.2 ns at SS (a scan input). The top's
placement at those limits added 5,242 buffers in its last repair alone and ended with 32,689
cells, over the top's limit of 32,000, and its timing repair then stopped in its rebuffering
(``RSZ-2007``, then a logger error) on the ring link into ``u_stop0/ring_in_crd[4]``, limited to
25.6 ps. A floor of 40 ps at SS still gave 32,689 cells. With a floor of 100 ps at SS, 75 ps at
TT and 55 ps at FF, every pin's limit is the floor, the placement kept 21,149 cells and
+15.7 ps of setup (against 19,061 and +32.1 ps with the old views), and the run used it.

.. list-table:: Top placement with the tile's views (top run 7's netlist and floorplan)
   :header-rows: 1

   * - Input limit at SS
     - Buffers in the last repair
     - Own cells
     - Worst setup
   * - none (top run 7)
     - 36
     - 19,061
     - +32.1 ps
   * - the tile's own edges, 12.7 to 38.3 ps
     - 5,242
     - 32,689
     - stopped in repair_timing
   * - floor 100 ps
     - 106
     - 21,149
     - +15.7 ps

The clock correction was tried on top run 7's routed database with its old views: it added
buffers before 10 early leaves, took padding out before 11 late ones, and put 12 buffers before
SRAM groups. On extraction afterwards the SRAM groups sat 17 to 37 ps before the register mean
at SS (19 to 83 ps before), the tiles -9 to +8 ps from it, the top's registers from 708 to
842 ps by their active edges, of which the latest are the lockup latches' falling edges (their
rising edges, which the skew check reads, came at 738 to 774 ps). Its route ended without a
marker.

The tile's ECO with the SDC read after each SPEF was tried on top run 6's routed tile: +8.3 ps
setup at SS and +6.2 ps hold at FF, against +7.5 and +5.4 ps before, and its sign-off passed
(+8.3 ps and +7.0 ps).

Tile
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile stages (``tile-final``)
     - 3,546 s
     - detailed route's first iteration 16,984 markers, 0 at the end; ECO in two rounds
   * - Tile sign-off, ``-j 8``, beside the top's stages
     - 883 s
     - SIGNOFF PASS, 28 passed (lock passes)

Sign-off figures: setup +8.6 ps at SS, +107.6 at TT, +158.6 at FF; hold +21.2 ps at SS, +12.7
at TT, +5.0 at FF; cell area 5,438.9 um2 over a 9,346.1 um2 core (58.6%); die 9,792.2 um2
against the goal of 9,830; static IR drop 0.284%; 22.77 mW; clock skew 53.3 ps, worst port
register 30.1 ps from the mean; 34,334 cells placed.

``signoff run signoff/cayenne_tile.toml --release`` on this tile, from a checkout at ``43c3919``
with ``signoff/pending`` emptied: SIGNOFF PASS, 28 passed.

A build that repeats
--------------------

The two clones built the tile identically: ``scripts/compare_builds.sh`` found every stage's
database the same byte for byte, from ``1_synth.v`` to ``final.odb`` and ``final.def`` (13
stages).

Tile run 10 and top run 6's tile, built from the same inputs up to the ECO stage, were the same up to
``4_2_repaired.odb`` and differed first in ``4_place.odb``: ``optimize_mirroring`` had put two
cells (``_31277_`` and ``u_return_acc.round3_index[5]``, in adjacent rows at x = 125 um) in
opposite orientations, for the same wire length to 0.1 um, and every later stage then differed
(the first detailed-route iteration 16,984 against 17,102 markers, setup at sign-off +7.1
against +0.9 ps). The step breaks ties by the heap layout of its process, which follows the
environment it was launched in, and not by its thread count. Repeated from the same
``4_2_repaired.odb``:

.. list-table::
   :header-rows: 1

   * - Launch
     - Placement
   * - login shell (twice), the minimal script with 4 threads (three times) and 1 thread
     - top run 6's
   * - ``env -i`` (top run 8 and its second clone, and once from another folder)
     - tile run 10's
   * - login shell under ``setarch -R``
     - tile run 10's
   * - ``make`` from a login shell under ``setarch -R``
     - top run 6's
   * - a reduced environment of the flow's own variables under ``setarch -R``
     - tile run 10's, but its tree stage then differed from run 8's

A launcher of the stages was therefore not adopted: none repeated top run 8 from an arbitrary
shell. ``scripts/clean_signoff.sh`` launches ``make signoff`` in top run 8's environment, and
the record's repeat used it. A build from a login shell can differ from the signed-off one from
the placement on, which stays in the risks document with what would close it (a placement
without ``optimize_mirroring``, judged and signed off again).

Top
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Views, synthesis, floorplan, power grid, placement
     - every input limited to 100 ps at SS (75 TT, 55 FF); 21,081 own cells, worst setup +18.6 ps
       with ideal clocks
   * - Tree
     - tiles -4.0 ps from the register mean at its last pass
   * - Global route and repair
     - 1,841 buffers on 1,789 nets for slew, 456 hold buffers; setup -18.4 ps at SS (the agent
       inputs into the tiles, whose view now takes their setup at the 100 ps edge), hold
       +10.0 ps at FF
   * - Route
     - 28 markers at its 20th iteration, 19 at its 44th, all at the wrap tiles' outer edges
       (x = 41.0 and 620.8 um): metal spacing and shorts on M2, M4 and M6 between the tiles and
       the wrap links' nets and the new buffers' nets beside their pins. Its iterations had
       slowed to 10 to 14 min each, and it was stopped by hand after 2 h, in its 45th.

With no routed top, the rest of the run failed as it should: the top's sign-off ended SIGNOFF
FAIL with 6 checks passed (every check that reads the layout reported the missing
``final.odb``), each own check failed for want of its netlist or database, and ``make handoff``
built the tile's views and failed on the top's. ``make signoff: FAIL, wall time 239 min``; the
tile's stages took 3,546 s and the top's 10,005 s until the route was stopped.

The cause lies in the placement. Within 5 um of the four wrap edges the top placed 872 and 903
cells (west and east), against 585 and 580 on top run 7: the slew buffers that the new input
limits ask for sit where the 280 ring pins of each edge, 0.25 um apart, need their access, and
cells abut the tile. A placement that keeps cells 2 um away from those four edges was tried
from this run's netlist and tile, with hard placement blockages along them: detailed placement's
check then failed ("Placed in rows check failed (1058)", DPL-0033) on the row-end cells, both
with the blockage over them and with it starting beyond them. With soft blockages instead the
placement passed (21,142 cells, +13.9 ps), and within 2 um of the wrap edges it left 626 and 618
cells, most of them row-end and tap cells, against 853 and 854 on this run. Its global route
read -24.9 ps of setup at SS (-18.4 ps on this run), and its detailed route still had markers at
the wrap edges (x = 41.0 and 620.8 um) and others beside them: 71 at its 12th iteration, against
46 on this run, when it was stopped. Keeping cells off those edges is therefore not the cure;
the markers lie between the tiles' pins and the wires that reach them. The flow is unchanged; room for pin access at the wrap edges stays open (risks
document, Reproducibility) and is to be judged at global and detailed route.

Release runs
------------

``signoff run --release`` ran on both levels' best layouts:

.. list-table::
   :header-rows: 1

   * - Level and layout
     - Checkout
     - Verdict
   * - ``cayenne_tile``, top run 8
     - ``43c3919``, ``signoff/pending`` emptied
     - SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``cayenne_top``, top run 7 (flow ``1cdf0f4``, tile of top run 6)
     - ``b68e8c2``
     - SIGNOFF PASS, 30 passed (setup +5.9 ps, hold +3.3 ps); not applicable: frozen, antenna,
       rebuilt, faults

The top's release verdict covers sign-off's checks only. On the same layout the project's own
checks of skew (129.2 ps at SS) and flat timing (-139.3 ps) fail, and the current flow no
longer rebuilds that layout, so the design is not released.

Hand-off views
--------------

``make handoff`` (``a8544a1``, ``make -j3``) built the views of top run 7's databases, the best
routed ones, in 79 s, and ``build/handoff/checks.txt`` passed all 21 items.

.. list-table::
   :header-rows: 1

   * - File
     - ``cayenne_tile``
     - ``cayenne_top``
   * - GDS, filled (the top's with eight tile layouts merged)
     - 55,215,288 bytes
     - 131,961,438 bytes
   * - LEF abstract
     - 364,006
     - 1,544,468
   * - Netlist for simulation, and with physical cells and supplies for LVS
     - 4,180,082 and 7,696,923
     - 2,929,702 and 21,091,031
   * - SPEF (one rule set serves SS, TT and FF)
     - 70,925,252
     - 60,174,831
   * - Liberty at SS, TT and FF
     - 1,878,299, 1,876,177, 1,872,670
     - 7,573,054, 7,534,224, 7,520,419
   * - SDC, each mode at each corner, as sign-off read it
     - 9 files
     - 12 files

The checks read each LEF back in OpenROAD and each GDS in KLayout. Every netlist port (2,260 of
the tile, 8,932 of the top) has a pin of its direction on the side and layer that the floorplan
gives (tile west 280, east 280, north 1,634, south 66; top north 4,304, south 4,304, west 324),
the supplies are only on M6 (tile) and M9 (top), each Liberty view has exactly the netlist's
ports, each SPEF equals sign-off's but for its date line, and each simulation netlist equals
sign-off's export. ``make handoff-check-bad`` planted 11 faults (a pin moved, removed, a supply
on M5, a renamed Liberty pin, an edited SPEF and netlist, GDS labels removed, moved and on the
wrong layer, a tile GDS that differs, a database that sign-off did not read) and each was
caught. Not checked: the LVS netlist against the GDS, the Liberty arcs against sign-off's
timing, the SDC copies in a timer, and the LEF in a placer or router.

Pictures
--------

.. image:: 2026-12-26-top-run-8-tile.png
   :alt: The signed-off tile of top run 8

The tile of top run 8, routed and filled (137.4 x 71.3 um).

.. image:: 2026-12-26-top-run-8-top-place.png
   :alt: The top of top run 8 after placement

The top of top run 8 after placement, before its route: the eight tiles and forty SRAMs; the
top's own cells are too small to show at this scale.
