Make signoff with the tree fix (top run 14)
============================================

``make signoff THREADS=8`` ran in a clean clone of ``31bd651`` beside the project's checkout,
launched by ``scripts/clean_signoff.sh`` at 07:20. Against top run 13 it carries the tree stage's
own clock buffer for registers on level nets of the tree (``806f21a``) and the top hand-off
model's OCV (``f257c10``); the tile and its views are unchanged.

The run was stopped at 10:32 in the top's detailed route (second count), because that route
could not reach the top's sign-off inside the session. The same route had been started two
hours earlier in a scratch folder on the same global-route database (below); it ended after 63
counts and about 5 h 45 min with 2 markers.

Tile
----

SIGNOFF PASS, 28 checks passed (lock and record included), with the figures of top runs 11 to
13 to the last digit: setup +18.5 ps at SS, +109.3 at TT, +159.9 at FF; hold +19.2, +12.5 and
+5.7 ps; 5,447.1 um2 of cells (58.6%) in a 9,792.2 um2 die; IR drop 0.274%; 22.69 mW; skew
41.8 ps, worst port register 25.9 ps from the mean. The tile's stages took 4,046 s. Its three
timing views and its LEF abstract are byte for byte those of top run 13.

Top to global route
-------------------

``4_place.odb`` is byte for byte top run 13's (21,398 own cells, +29.6 ps at SS with ideal
clocks), and ``6_groute.odb`` byte for byte the trial of the tree fix on run 13's placement
(runs/2026-12-27-top-run-13.rst, "Trial of the fix"), which ran the same scripts at the same
thread count:

.. list-table::
   :header-rows: 1

   * - Measure (``logs/5_cts.log``, ``reports/6_groute_clock.txt``, ``reports/6_groute_timing.txt``)
     - Top run 14
   * - Registers on level nets given a clock buffer in the tree stage
     - 1 (``u_reset.tile_branch[2].first``, on ``clknet_3_6_1_core_clk``)
   * - Leaves on global route, first pass (SS and FF averaged); target
     - 552.5 to 651.4 ps; 647.3 ps (top run 12: 633.2, top run 13: 713.1)
   * - Buffers on global route: early leaves, tile tree, SRAM groups
     - 156, 7, 34
   * - Top registers from their mean (513 registers), SS; FF
     - -21.7 to +79.5 ps (mean 807.5); -20.4 to +37.2 ps (mean 497.2)
   * - Tiles' registers from the top registers' mean, SS; FF
     - +9.3 ps; +1.6 ps
   * - SRAM groups from the top registers' mean, SS
     - -10.8 (group 6) to -84.1 ps (group 7); the clock correction stage holds them to at
       most 35 ps early after the route
   * - After repair: setup at SS, TT, FF
     - +17.2, +134.0, +183.0 ps
   * - After repair: hold at SS, TT, FF
     - +4.4, +6.4, +4.1 ps; 232 hold buffers, a few endpoints left inside the 10 ps margin
       (RSZ-0064)

The flow-mode scan hop that set top run 13's worst setup (-194.0 ps) is gone with the tree
fault behind it.

Detailed route
--------------

The scratch route ran ``flow/top/route.tcl`` of this commit on the same ``6_groute.odb`` at the
same 8 threads; its first three counts equal run 14's own (30,083, 6,182, 5,256), as they
should for one input at one thread count. It did not settle as top runs 11 and 13 did (0
markers after about 40 counts, 1 h 19 min on run 13):

.. list-table::
   :header-rows: 1

   * - Counts
     - Markers
   * - 1 to 10
     - 30,083, 6,182, 5,256, 522, 224, 190, 161, 154, 110, 102
   * - 11 to 30
     - 80, 77, 77, 52, 51, 51, 41, 67, 38, 38, 38, 29, 29, 29, 29, 29, 29, 22, 22, 21
   * - 31 to 50
     - 21, 21, 21, 71, 66, 66, 26, 26, 25, 25, 25, 87, 87, 21, 21, 21, 21, 99, 80, 80
   * - 51 to 63
     - 80, 19, 19, 15, 15, 15, 14, 14, 9, 9, 4, 4, 2

From count 51 on, the router spent 18 to 28 minutes on each of three guide iterations on one
thread (its CPU time equals its elapsed time) and up to 31 minutes on 8 threads on a stubborn
one.

.. image:: 2026-12-27-top-run-14-rb7.png
   :alt: Top run 14 after global route: the five SRAMs of stop 7 below the tile u_stop7

``u_rb7``'s five SRAMs below ``u_stop7`` on top run 14's global-route database (x 60 to 180 um,
y 10 to 60 um, cells only, drawn from ``6_groute.odb`` by OpenROAD's ``save_image``). The markers
sit at the west edge of the second SRAM, ``u_ram1``, half way up.

Until count 60 the markers sat in two places (the
router's reports at counts 40 and 50):

- M6 over the west edge of ``u_rb7.u_ram1`` (x 94 to 98 um, y 31 to 35 um): shorts and spacing
  between ``sram_write_data`` nets (60 of 87 markers at count 50). The SRAM blocks M1 to M4
  and has its 210 pins at its west edge on M4, 96 nm apart, so wires that cross the SRAM row
  run on M5 and M6; the pin room west of this SRAM holds 84 cells (4.7% of it), so the crowding
  is in the wires, not the cells.
- M6 along ``u_stop4``'s east edge (x 620 um): ``net10145``, from a buffer above the tile's
  north-east corner (618.6, 129.9 um) to the wrap input ``ring_in_data[9]``, against the tile
  and a VSS strap (2 to 4 markers).

The route ended with the two markers of ``net10145``: M6 shorts with ``u_stop4`` from x 619.96 to
620.51 um, inside the band 0.3 um wide along the tile's edge where the tile's abstract gives M6
as drawn. The route stage's reroute of the marked net (``flow/top/reroute.tcl``) left 3 markers
on the same net after its first attempt (23 min), and its second attempt was stopped in its
first count to free the cores for the trial below. The markers of the SRAM row were all gone
by then.

The same placement routed clean on top run 13 with the faulty tree (583 hold buffers, 362
padding buffers). Between the two global routes the cell counts in the pin rooms of all 40
SRAMs differ by at most 14 cells, and by none at ``u_rb7.u_ram1``, and the area of the markers
(x 92 to 100 um, y 21 to 50 um) has the same demand: 381 nets with guides there, 249 guides on
M6 on run 13 and 245 on run 14, 339 on M5 on both (read from the guides in ``6_groute.odb``).
No cause in the design was found; what changed is how the router converged on this database.

Trial: SRAMs facing the group's middle
--------------------------------------

Every SRAM input net was read on top run 14's placement for how many SRAMs of its group lie
between its driver and the SRAM's pin edge, its own SRAM included: 2,073 crossings, 911 at
``u_ram0`` and 414 at ``u_ram1``, whose pins face away from the collar logic in the middle of
the group (``u_rb7.u_ram0`` alone had 42 drivers at x 100 to 110 um, east of ``u_ram1``). A wire
that crosses an SRAM can use only M5 to M7, since the SRAM blocks M1 to M4. The floorplan now
mirrors ``u_ram0`` and ``u_ram1`` of every group (MY), with their pin room on their east side;
the split buffers of the placement and the SRAM clock buffers of the tree stage follow the pin
edge (``sram_pin_edge`` in ``flow/top/settings.tcl``). The floorplan, power grid, placement,
tree and global route stages of that change were run in a scratch folder with this run's
synthesized netlist and views, at the flow's 4 threads:

.. list-table::
   :header-rows: 1

   * - Measure
     - Top run 14
     - Trial
   * - Own cells after placement; worst setup at SS, ideal clocks
     - 21,398; +29.6 ps
     - 21,036; +6.3 ps
   * - SRAM crossings of the SRAM input nets (placement)
     - 2,073 (u_ram0 911, u_ram1 414, u_ram2 342, u_ram3 147, u_ram4 259)
     - 1,313 (397, 164, 325, 152, 275)
   * - Global-route guides over the 40 SRAMs on M5, M6, M7
     - 6,450, 4,196, 350
     - 4,518, 2,818, 169
   * - Global route: wire length, overflow
     - 978,736 um, 0
     - 969,493 um, 0
   * - Tree: padding target; buffers on global route (early leaves, tile tree, SRAM groups)
     - 647.3 ps; 156, 7, 34
     - 588.2 ps; 102, 4, 22
   * - Top registers from their mean at SS (mean); at FF
     - -21.7 to +79.5 ps (807.5); -20.4 to +37.2 ps
     - -19.7 to +66.5 ps (732.1); -17.5 to +30.2 ps
   * - After repair: worst setup at SS in func; flow-mode scan hop
     - +17.2 ps (``stop1_ej_req_ready``); no scan hop below it
     - +8.4 ps (``stop5_ej_rsp_ready``); -39.7 ps (``scan_lockup_114_0`` into
       ``u_collar4.write_stage``, a hop that only the stage's own mode times at the functional
       period)
   * - After repair: hold at SS, TT, FF; hold buffers
     - +4.4, +6.4, +4.1 ps; 232
     - +29.2, +18.4, +10.0 ps; 222

The change is in the flow as of the commit that adds this section. The trial's detailed route
(``flow/top/route.tcl``, 8 threads) was run for 52 minutes and stopped after its seventh count,
before the session's end: 30,621, 5,789, 4,152, 297, 107, 95, 92 markers, against top run 14's
30,083, 6,182, 5,256, 522, 224, 190, 161 at the same counts. Whether the top's route settles with
the change is not known from that; the next ``make signoff`` judges it.

State at this record
--------------------

Top run 14 did not reach the top's clock correction, ECO, sign-off, own checks or hand-off views.
Not run: all of these. The clock skew across the hierarchy, flat timing and the agent inputs'
hold window are therefore not measured on this tree after the route; their last figures are top
run 11's (skew 74.3 ps at SS; flat hold -1.9 ps at FF).
