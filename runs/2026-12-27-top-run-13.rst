Make signoff with OCV in the tile's views (top run 13)
======================================================

``make signoff THREADS=8`` ran in a clean clone of ``f421a0c`` beside the project's checkout,
launched by ``scripts/clean_signoff.sh``. The one change since top run 12 is in the tile's
timing views: their setup and hold checks carry the tile constraints' OCV, and each corner is
written at the clock edge that the top's tree gives the tile clock pins. The TAP clock chain
(``3891372``) and the slew buffer move (``fd962ab``) were to be judged by a top sign-off for
the first time.

Why the views changed
---------------------

Flat timing failed hold by 1.9 ps at FF on top run 11 at the agent inputs, where the top had read
the same paths met. The same paths were read on top run 12's global-route database (placement
parasitics, FF, func), once by the top with the tile's view and once flat:

.. list-table::
   :header-rows: 1

   * - Reading of ``stop1_ej_rsp_ready`` into ``u_stop1``
     - Hold slack
   * - Top with the tile view of ``ebb931c``
     - -3.0 ps
   * - Flat (both netlists)
     - -18.0 ps
   * - Top with the tile view of ``f421a0c``
     - -18.9 ps

The view's hold check at ``ej_rsp_ready`` was 91.9 ps. OpenSTA's ``write_timing_model`` ignores
``set_timing_derate``: with the tile constraints' derates (0.95 early, 1.05 late) the worst hold
slack from that pin falls by 8.9 ps, and behind a 37 ps clock edge instead of an ideal one by
7.0 ps more (107.7 ps). Without derates each check of the model equals minus the worst hold
slack (or the period minus the worst setup slack) from its pin and edge, to the digit, on
``ej_rsp_ready``, ``inj_req_data[94]`` and ``cfg_wdata[0]``. ``flow/views/ocv.tcl`` therefore
adds to each check what the derates cost that slack, and ``flow/views/liberty.tcl`` writes each
corner at a fixed clock edge (50 ps at SS, 42 at TT, 38 at FF), measured at the tile clock pins
on top run 12's global route (51.7 to 52.8, 41.2 to 42.5 and 36.2 to 37.7 ps). On the same
probe the tile pins' setup at SS read +22.6 ps with the new views against +21.4 ps, and 480
tile pins missed hold at FF against 8 (placement parasitics, before any repair).

The top's hand-off model gets the same OCV treatment (``f257c10``, not in this run), and a CI
case (``tests/cases/views``) checks the procedure on the placed tile: 400 checks equal their
slacks to 0.01 ps, the deltas are not negative and are bounded, and constraints without derates
or a related pin that is no clock are refused. It failed, as it should, on two altered copies of
the procedure (derate count not checked; deltas zeroed).

Tile
----

SIGNOFF PASS, 28 checks passed (lock and record included), with the figures of top runs 11 and
12 to the last digit: setup +18.5 ps at SS, +109.3 at TT, +159.9 at FF; hold +19.2, +12.5 and
+5.7 ps; 5,447.1 um2 of cells (58.6%); IR drop 0.274%; 22.69 mW; skew 41.8 ps, worst port
register 25.9 ps from the mean. The tile's detailed route gave the marker counts of top run 12
(16,246, 3,539, 3,502 ...). Its stages took 4,756 s, with CI and probes beside them.

The views' OCV added at most, per corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold check
     - Setup check
   * - SS
     - 26.3 ps
     - 56.5 ps
   * - TT
     - 18.7 ps
     - 38.9 ps
   * - FF
     - 14.3 ps
     - 29.4 ps

Top
---

Placement: 21,398 own cells, +29.6 ps at SS with ideal clocks (top run 12: 21,472, +6.0 ps).

.. image:: 2026-12-27-top-run-13-place.png
   :alt: Top run 13 after placement: eight tiles in two rows, five SRAMs beside each

The placed top as the placement stage draws it (``reports/4_place.png``): the level net of the
tree described below runs from the middle channel north across ``u_stop2`` (third from the
west in the upper row) to ``u_collar2``'s registers beside that tile's SRAMs.

The tree stage's balance on global-route parasitics went wrong:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Top run 12
     - Top run 13
   * - Leaves on global route, first pass (SS and FF averaged)
     - 539.4 to 636.4 ps, target 633.2
     - 546.8 to 716.3 ps, target 713.1
   * - Buffers put in on global route: before early leaves, tile tree, SRAM groups
     - 162, 6, 33
     - 362, 11, 74
   * - Global route stage, top registers from their mean at SS
     - -29.1 to +70.2 ps
     - -267.5 to +101.2 ps
   * - The same at FF
     - -17.7 to +39.9 ps
     - -176.1 to +39.5 ps
   * - Global route after repair: setup SS, hold FF
     - -4.8 ps, +10.1 ps
     - -194.0 ps (flow-mode scan hop ``scan_lockup_113_0`` into
       ``u_reset.tile_branch[2].first``), +5.6 ps; 583 hold buffers (150 on run 12), some
       endpoints left inside the margin (RSZ-0064)

Cause, found by repeating the tree stage's global route on this run's tree: the register
``u_reset.tile_branch[2].first`` hung on ``clknet_3_6_1_core_clk``, a level net of the tree whose
driver sits in the middle channel (386.6, 136.9 um) and whose other loads include five leaf
buffers of ``u_collar2``'s registers 76 um north, across ``u_stop2``. Global route put its
guides on M1 to M5 round the tile (two on M6, none on M7), where the tree's other level nets
run on M6 and M7 and the leaf nets below them on the signal layers; a register among its loads
is the one thing that sets it apart from the other level nets, so it was routed as a leaf net
(inferred from the guides, not from the router's code). The stage read 285.5 ps into those
five leaves at SS. Their 52 registers are 10.1% of the top's 513, so the leaf at the 90th percentile,
which sets the padding target, was one of them, and the whole tree was padded about 80 ps
later than on top run 12. The global route stage's worst setup path ends at that register,
a flow-mode scan hop from a lockup latch. On top run 12 the same five leaves hung on the same kind of net without a
register and were padded as early leaves.

The clock correction stage already gave a register on a level net a clock buffer of its own,
but only after the detailed route. ``flow/top/clock_balance.tcl`` now has that edit as a
procedure, which the tree stage runs right after its leaf buffers are moved, before any balance.
The clock correction stage of ``806f21a``, which calls the procedure, was run on this run's
``7_route.odb`` in a scratch folder and printed the same 47 edit lines as the run's own clock
correction at ``f421a0c``; it was stopped in its reroute.

A lower percentile was tried first on this run's placement (0.75 instead of 0.9): the target
fell to 631.4 ps, but the five leaves stayed 126 ps after it, and the global route stage read
the top registers from -91.6 to +99.8 ps at FF. The percentile stays at 0.9.

Trial of the fix on this run's placement
----------------------------------------

The tree and global route stages of ``806f21a`` were run on top run 13's ``4_place.odb``, in a
scratch folder with this run's views, at the flow's 4 threads:

.. list-table::
   :header-rows: 1

   * - Measure
     - Top run 12
     - Top run 13
     - Trial (``806f21a``)
   * - Registers on level nets buffered in the tree stage
     - none (the edit ran only after the route)
     - none
     - 1 (``u_reset.tile_branch[2].first``)
   * - Leaves on global route, first pass; target
     - 539.4 to 636.4 ps; 633.2
     - 546.8 to 716.3 ps; 713.1
     - 552.5 to 651.4 ps; 647.3
   * - Buffers on global route: early leaves, tile tree, SRAM groups
     - 162, 6, 33
     - 362, 11, 74
     - 156, 7, 34
   * - Global route stage, top registers from their mean, SS; FF
     - -29.1 to +70.2; -17.7 to +39.9 ps
     - -267.5 to +101.2; -176.1 to +39.5 ps
     - -21.7 to +79.5; -20.4 to +37.2 ps
   * - Hold buffers at global route
     - 150
     - 583
     - 232 (a few endpoints left inside the 10 ps margin, RSZ-0064)
   * - Global route after repair: setup SS; hold SS, FF
     - -4.8; +12.0, +10.1 ps
     - -194.0; +1.3, +5.6 ps
     - +17.2; +4.4, +4.1 ps

On the trial's global-route database, read once more with placement parasitics in func at
FF, ``stop1_ej_rsp_ready`` into ``u_stop1``'s ``ej_rsp_valid`` register reads -21.4 ps through
the top with the tile's new view and -21.6 ps flat (both netlists, ``scripts/own/flat_design.tcl``
in a probe outside the own checks). The view now gives the top the hold check that flat timing
reads, to 0.2 ps. Both are below the +4.1 ps that the stage reads on its global-route
parasitics; the ECO stage repairs on the extracted layout, which flat timing reads too.

Detailed route and clock correction
-----------------------------------

The detailed route ended with no marker after 40 counts in 1 h 19 min (32,565, 6,019, 5,200,
466 ... 6, 2, 2, 2, 0). The clock correction stage (``reports/7_clock.txt``) then read the routed
tree on extracted parasitics: the five leaves of ``u_collar2`` were 127.0 to 130.0 ps early
there, as the global route stage's spread had suggested and unlike the tree stage's route, and
the top's registers spanned 608.6 to 1,020.2 ps at SS and 360.9 to 595.7 ps at FF. It gave
``u_reset.tile_branch[2].first`` its own clock buffer, seven buffers to each of the five leaves,
and 38 other edits, and read afterwards 641.5 to 978.0 ps at SS and 377.8 to 581.9 ps at FF:
still 336 and 204 ps of spread among the top's own registers, against the 100 ps allowed across
the hierarchy, so this run's tree cannot pass the skew check, whatever its sign-off reads.

ECO, first round
----------------

The ECO's first round (``logs/7_eco.log``) could not meet hold at two eject-ready inputs within
their setup: ``u_stop7/ej_rsp_ready`` got one BUFx2, from -4.6 to -1.7 ps of hold with +7.6 ps of
setup left at SS, where an HB3 would have left -33.3 ps of setup; ``u_stop1/ej_rsp_ready`` got
none, since a BUFx2 would have left -7.5 ps of setup at SS. This is the narrow window of the agent
inputs (doc/risks.rst) on this run's tree, whose insertion delay is about 80 ps longer than top
run 12's and so carries about 8 ps more OCV on each side.

State at this record
--------------------

Top run 13 was in its ECO stage (first round routed) when this record was committed; its sign-off, own checks and
hand-off views had not run. Its tree is the one described above, so its sign-off would not
judge the fix. The next ``make signoff`` in a clean clone carries the views' OCV, the tree fix
and the top's hand-off model with OCV.
