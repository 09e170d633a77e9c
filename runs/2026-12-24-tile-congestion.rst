Tile global route overflow in the north-west corner
===================================================

The first back-end run of ``cayenne_tile`` built the clock tree cleanly and then
stopped at global route with 433 overflow after 50 congestion iterations. Every
overflowing tile lay in the north-west corner, x below 40 um and y above 40 um,
where the inject queues sit under the inject pins. Scripts were those of commit
5d2d2ff with the first version of ``flow/tile/route.tcl``, on the placement that the
committed flow made with ``placement_density`` 0.70 and 14 scan chains.

Cause
-----

The placer packs cells up to the target density wherever the net pull puts them,
so at 0.70 against a design at 57% it filled the north half and left the south
third of the core nearly empty. The clock tree and about 4,000 hold cells then went
in at 64% overall. Binned in 10 um squares, the cell area after the tree was 80% to
95% across the northern two rows and under 60% along the south edge. In the hot
corner the inject queue flops alone cover 557 um2 of about 1,080, with 1,279 hold
cells and 611 input buffers beside them.

Overflow per 10 um bin (x to the right, north at the top), first global route with
adjustments of 0.5, 0.3, 0.2 and 0.2 on M2 to M5::

   209  183   33   43    0    1    0 ...
   969  698  160   92    3    0    0 ...
   192   28    0    2    1    0    0 ...

Fix
---

The same back end on a scratch placement with ``placement_density`` 0.60, all else
as committed, spread the bins to at most 78% and routed with no overflow at the
first attempt, with no extra iterations::

   Layer   Resource  Demand   Usage
   M2      177526    118304   66.64%
   M3      296220    143513   48.45%
   M4      225498    139231   61.74%
   M5      236889     37424   15.80%
   Total   936133    438472   46.84%   overflow 0

``placement_density`` in ``flow/tile/settings.tcl`` went from 0.70 to 0.60 in
commit 4614772. The ideal-clock slack at placement did not suffer (+6.7 ps against
+4.6 ps on the earlier netlist, +1.7 ps against +3.6 ps on the current one).

The layer adjustments now keep 0.10 on M5, which carried under a third of the
demand in every route, 0.20 on M3, which held the most overflow, 0.25 on M4 and
0.30 on M2, which also takes the pin access.

.. list-table::
   :header-rows: 1

   * - Placement density
     - Adjustments M2/M3/M4/M5
     - Congestion iterations
     - Overflow
     - Usage
   * - 0.70
     - 0.50/0.30/0.20/0.20
     - 10
     - 2635
     - 60.6%
   * - 0.70
     - 0.25/0.25/0.25/0.25
     - 10
     - 1187
     - 53.1%
   * - 0.70
     - 0.30/0.20/0.25/0.10
     - 50
     - 433
     - 54.5%
   * - 0.60 (scratch)
     - 0.30/0.20/0.25/0.10
     - 0
     - 0
     - 46.8%

Repair at global route
----------------------

On the spread placement, global-route parasitics read setup at -75.7 ps (SS) and
hold at -35.1 ps (FF), against +3.2 and +2.2 ps on the placement estimate after the
tree. The hold misses come from the clock trunks. The net under
``clkbuf_0_clk_regs`` reads 31.9 fF routed against 17.5 fF estimated, and its load
stage takes 59.5 ps instead of 24.4, so that ``request_head_data[244]`` to
``u_slot_pipe.s2_data[244]`` went from +4.2 ps to -35.1 ps of hold at FF. Repair then
added about 650 cells and pushed a cell up to 23.5 um in legalization, and the
repaired placement needed 502,066 of demand against 438,472, with 165 overflow.

Two tool limits shaped the script. The incremental reroute after legalization ran
for over 20 minutes without ending, so the repaired placement is routed afresh in
the detailed step's own session. A global route in the tree stage to give the hold
repair routed clock wires made each hold buffer reroute incrementally, and we
stopped it after five minutes without one finished iteration.

Not done
--------

The clock estimate at the tree stage still differs from the routed trunks, and the
hold cells that global-route repair adds are what overflows. A tree built with its
trunks on a non-default rule, or clock wires estimated from a routed tree, was not
tried for lack of time. The 64% to 65% utilization after the tree is outside the
floorplan check's band of 55% to 61%; about 11 points of it are hold cells.
