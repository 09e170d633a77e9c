Top floorplan, power grid and budgets
=====================================

The top places the eight tiles in two rows of four. ``u_stop0`` to ``u_stop3`` sit in the
north row from west to east in R0, and ``u_stop4`` to ``u_stop7`` in the south row from east to
west in R180. Every ring link then runs straight across a channel of about 10 um from one
tile's east edge to the next tile's west edge, and the south tiles' agent pins face the south
edge. The east wrap (stop 3 to stop 4) turns in a narrow east column, and the west wrap (stop 7
to stop 0) in the west column, which also holds the TAP, the APB slave, the MBIST controller,
the reset synchronizers and the clock entry. The channel between the rows carries ``cfg_*``,
scan and reset to the tiles' south edges.

Along the four wrap edges (the west edges of ``u_stop0`` and ``u_stop7``, the east edges of
``u_stop3`` and ``u_stop4``) no rows are made within 8 um of the tiles, from the south tile's
foot to the north tile's head (``wrap_room``). Each of those edges carries 280 ring pins on
every other M4 track, and the wrap links turn there to run along the edge to the other row.
With rows up to the tiles' 1.08 um halo, the placement's repair put each link's buffer beside
the pin it drives, and top run 8's detailed route kept 19 to 28 markers against the tiles'
obstructions there; the strip gives the pins' escapes and the links' run free tracks, and the
buffers sit at its far side (top run 9's record).

The tile's abstract (``flow/views/abstract.tcl``) makes each layer that the tile uses one
obstruction over the whole tile, except M6 along the west and east edges: there the obstruction
starts 0.3 um (``ring_edge_band``, the ring pins' depth) inside the edge, and the tile's M6 supply
straps stand in that band as the VDD and VSS pin shapes that they are. A whole-tile obstruction
on M6 is a wide shape, for which the kit's spacing table asks 72 nm (32 nm beside a wire of the
minimum width), and top run 9's route ended with a marker at 61 nm from ``u_stop7``'s west edge,
where a ring pin's escape needed M6. The tile has nothing else on M6: the script reads the tile's
routing and stops if a signal wire uses M6 or a supply shape on M6 other than a strap across the
tile reaches a band (``make views-abstract-bad`` shows both failures on bad copies of a tile).

Each stop's five SRAMs lie in a row between its tile and the die edge, centred on the tile's
buffer pins (``rb_*``), with the collar logic placed beside them. The SRAM pins are all on one
edge in M4 (west in R0), and each SRAM keeps 6 um free beside that edge for its hold buffers
(about five for each input). The SRAM blocks M1 to M4, so a wire that reaches the pin edge from
its far side crosses the SRAM on M5 to M7. The data comes from the middle of the group, so the
two SRAMs west of the middle (``u_ram0``, ``u_ram1``) are mirrored (MY) with their pins and pin
room on their east side, and the other three stay in R0 (``sram_mirrored`` in
``flow/top/settings.tcl``); on top run 14's placement, before the change, the SRAM input nets
crossed an SRAM 2,073 times, 1,325 of them at the two western SRAMs of each group.

Outline
-------

The die is derived by ``flow/top/floorplan.tcl`` from the tile's abstract and the synthesized
netlist, so it follows the tile when the tile changes. The width is the sum of the west column,
four tiles, three channels and the east column. The height holds the two rows, the middle channel
and two edge zones, which grow until tiles, SRAMs and the top's own cells fill the core to 53%.
The top's cells are counted at their synthesized area times 1.15 for scan, tree, repair and hold
buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Note
   * - Tile (``cayenne_tile``)
     - 137.376 x 71.280 um
     - from the routed tile's abstract (``INJ_DEPTH`` 3)
   * - SRAM (``fakeregfile_64x64``)
     - 8.36 x 28.0 um
     - platform LEF
   * - West column, east column
     - 40 um, 15 um
     -
   * - Channels between tiles and between rows
     - 9.94 um, 10.78 um
     - at most 12 um
   * - Edge zone (SRAM group, collar, agent wires)
     - 56.16 um
     - SRAMs 6.48 um from the tile
   * - Die
     - 636.768 x 265.680 um
     - core 1.08 um inside the die
   * - Macro area
     - 87,700 um2
     - 8 tiles and 40 SRAMs
   * - Top cells at synthesis
     - 688 um2 (6,166 cells)
     - 791 um2 with growth
   * - Utilization
     - 52.9%
     - tiles, SRAMs and grown top cells over the core

The plan's 110 x 55 um tile gave a die of about 530 x 210 um. The tile came out larger once
``INJ_DEPTH`` was set, and again when its outline was sized for its routed growth, and the die
grew with it (figures from the floorplan at ``c4b3ff2``).

Macro and pin placement
-----------------------

Macros are found by query (``u_stop<n>`` and ``u_rb<n>.u_ram<m>``) and placed with
``place_macro`` on the manufacturing grid, tiles on steps of 0.432 um in x and 2.16 um in y. A
turned tile has its pins mirrored, and no shift puts both of its vertical pin layers on track:
M3 tracks need the tile's far edge at 0.018 um modulo 0.036 and M5 tracks at 0.024 um modulo
0.048, which no single position gives. The south tiles are therefore shifted by 24 nm onto the
M5 and M4 tracks, and their M3 pins (4,000 of them) lie half a track off, where the router
reaches them with a jog. Every other macro pin is on its track, which the floorplan script checks.

Each agent port is placed on the die edge straight above (north) or below (south) its tile pin,
alternating between M5 and M7 and using every second track, so the agent wires are straight
vertical runs over the SRAM zone. The west pins are grouped from north to south as APB, TAP,
clocks and resets, test controls and scan, around the middle channel where the clock enters.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (VDD to VDD)
     - Where
   * - M1, M2
     - 0.018 um
     - rows
     - top's own rows
   * - M5, M6
     - 0.12 um, 0.288 um
     - 5.4 um
     - top's own rows, cut at the tiles
   * - M5, M6 (SRAM grid)
     - 0.12 um, 0.288 um
     - 1.728 um, 3.456 um
     - over each SRAM, onto its M4 pins
   * - M7
     - 0.544 um
     - 5.4 um
     - everywhere, onto the tiles' M6 pins
   * - M8, M9
     - 1.6 um
     - 6.0 um
     - everywhere, power only, M9 straps are the block's supply pins

The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, because
the default arrays break the kit's V6 spacing and the GDS wire check. M7 at 5.4 um puts a VDD
and a VSS strap over every SRAM, which is only 8.36 um wide. M5 and M6 at 5.4 um put a pair of
straps into every 10 um channel, so the rows there are fed from above rather than along their
rails.

Early IR drop
-------------

The IR run (``make top-ir``, ``flow/top/ir.tcl``) solves the static drop of each rail on the
placed top with OpenROAD's ``analyze_power_grid`` at the typical corner. No workload runs on the
placed top yet, so the load is the plan's peak estimate times 1.25, set on every instance with
``set_pdnsim_inst_power``: 31.25 mW on each tile and 1.25 mW on each SRAM, drawn at their
supply pins, and 25 mW for the top logic, spread over the top's cells in proportion to their
area. That is 325 mW in all. The tiles are abstracts, so their own grid is not in this run and
their drop comes on top of it, within the tile's 0.4% share.

The bumps form a checkerboard at a 50 um pitch centred on the die, with VDD where row and column
add up to an even number (30 bumps of each). A 16 um pad is assumed. Each bump feeds the M9
straps of its net under its pad at three points along each strap, 240 points per rail, written
to ``build/cayenne_top/reports/5_ir_<net>.sources.csv``. The worst drop is read from the
solver's node file. The plan lives in ``flow/top/bumps.tcl``, and ``make top-ir-sources`` writes the
same points into the ``[power]`` sources of ``signoff/cayenne_top.toml``, between two marker
lines, so sign-off's ``ir`` check feeds the grid where this run does.

Static drop is linear in current, so the figure at 1.25 times peak divides by 1.25 for the drop
at peak, which is what the top's 2.0% share of the 2.4% at peak covers.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD at 1.25x
     - VSS at 1.25x
     - Worst at peak
   * - M5 and M6 at 10.8 um, M8 and M9 at 8 um
     - 3.11% (19.6 mV)
     - 2.39% (15.1 mV)
     - 2.49%
   * - M5 and M6 at 5.4 um, M8 and M9 at 8 um
     - 1.82% (11.5 mV)
     - 2.08% (13.1 mV)
     - 1.66%
   * - M5 and M6 at 5.4 um, M8 and M9 at 6 um (chosen)
     - 1.54% (9.7 mV)
     - 1.77% (11.1 mV)
     - 1.41%

With M5 and M6 at 10.8 um the worst nodes were the port buffers in the outermost rows along the
north and south die edges, which no M6 strap reached, so they were fed along their M1 and M2
rails. The three grids were solved on the same placement. At 5.4 um every row lies under a pair
of straps, and the worst nodes moved to the middle of the tiles' supply pins, so the remaining
drop is in the M7 to M9 mesh between the bumps. Closing the M8 and M9 pitch from 8 to 6 um costs
no signal track, since both carry power only, and keeps even the 1.25 times figure under the
2.0% share. The placement at ``dd1b56c``, with the scan chains and setup repair, reads the same
on the chosen grid (1.55% and 1.77% at 1.25 times peak, 1.42% at peak). The chosen grid leaves
about 0.6 points of the share for the difference between this estimate and the bench's peak
window.

Scan chains
-----------

The top's own flops go on four chains of their own, ``scan_in[112]`` to ``scan_in[115]`` and the
matching ``scan_out`` bits, after the 112 tile chains. Every core and APB flop is swapped for its
scan twin before placement (541 flops). The TAP's flops are on ``tap_tck`` and stay off the
chains, and the reset synchronizers have an asynchronous clear and no twin. The swap picks flops
by the clock port behind their clock pin, not by name.

After global placement, ``flow/common/scan_top.tcl`` orders the scan cells along one route
around the die: north through the west column from the middle channel, east over the north
row, down the east column, west over the south row and back into the west column. Inside each
stop's share of the die the cells are taken in 10 um bands, one way and then the other. The route
is cut into four runs of equal length, and a run never ends on the first stage of a
synchronizer (an instance in ``cayenne_sync``).

The top's tree is not built yet, so we take a branch to be the region it will serve: the west
column, the east column, or one stop's tile, SRAM group, collar and half of the middle channel.
A lockup latch (DLLx1) goes wherever two consecutive cells differ in clock or branch. It is
clocked like the cell before it and placed beside it. The clock tree must keep to these
branches, or the chains need new latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Cells
     - Lockup latches
     - Runs through
   * - 112
     - 135
     - 3
     - west column (APB, then core), stop 0, stop 1
   * - 113
     - 135
     - 2
     - stop 1 to stop 3
   * - 114
     - 135
     - 2
     - stop 3 to stop 5
   * - 115
     - 136
     - 2
     - stop 5 to stop 7

The lengths differ by one cell, well inside the 5% and 600 flop limits, which the placement
script checks before it goes on. The full order is in
``build/cayenne_top/reports/scan_chains.txt``.

Timing at placement
-------------------

Placement (``make top-place``, ``flow/top/place.tcl``) swaps the scan twins, runs timing-driven
global placement in the flow's own mode and stitches the chains. The flow's mode is ``func`` with
``test_mode`` and ``scan_en`` left free and bounded by the 10 ns shift period. It then splits the
tie cells, buffers every port, repairs slew, capacitance and long wires, repairs setup with a
5 ps margin, and legalizes. ``check_setup`` must come back clean, and the make rule stops on a
constraint that matches nothing. Timing is at SS with ideal clocks, the tile's SS view, the
SRAM's typical view with its 10% derate, 5% OCV and 27 ps of setup uncertainty.

The run below was made at commit ``dd1b56c``, on the tile's placed database with 14 chains and
the tile views rebuilt from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Top cells at synthesis
     - 6,135 (16,000 planned, 32,000 limit)
   * - Top cells after placement
     - 19,114, with 8,821 port buffers, 2,631 tie cells, 541 scan flops and 9 lockup latches
   * - Worst setup slack, total negative slack
     - +12.4 ps (target no worse than -44 ps), 0
   * - Into the SRAM pins, out of them
     - +106.6 ps, +367.1 ps
   * - Agent inputs, agent outputs
     - +68.7 ps, +752.9 ps
   * - Collar fail bits, collar reset flops
     - +398.1 ps, +124.5 ps
   * - Scan inputs, scan outputs
     - +102.9 ps, +105.0 ps
   * - APB, TAP (within their clocks)
     - +4,519.0 ps, +9,135.0 ps

The port buffers and the tie cells make up most of the growth from synthesis. Every SRAM write
mask bit is tied high in the RTL, and each tie gets its own cell so that no tie net spans the
die. One slew violation is left after placement (``place4185``, 324 ps against 320 ps).

The first placement on this tile missed by 38.5 ps from the core reset synchronizer in the west
column to the fail bits of stop 4's collar, about 500 um away, through the collar's reset
logic. Each collar now takes its reset through a flop of its own (``u_collar<n>.reset_n``), which
the placer puts beside the collar, so the long run has a whole cycle with no logic on it. The
fail bits then had 398 ps to spare. The worst path moved to the reset pipeline, whose MBIST hold
gate the placer had put in the middle channel near stop 2, so the run from the synchronizer went
out and back. That read -63.0 ps with ``repair_design`` alone, and setup repair rebuffered it to
+12.4 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - Total negative slack
     - Worst path
   * - Before, 12 tile chains and a shared collar reset
     - -38.5 ps
     - -173.8 ps
     - synchronizer to stop 4's fail bits
   * - Collar reset flops, scan stitched, no setup repair
     - -63.0 ps
     - -205.0 ps
     - synchronizer to ``u_reset.top_first``
   * - Same with setup repair (``dd1b56c``)
     - +12.4 ps
     - 0
     - synchronizer to ``u_reset.top_first``

The picture ``runs/top-place.png`` shows this placement (tiles, SRAM groups and the die outline).
Sign-off's early run on it (``make top-early``) passes its lock, placement, exceptions,
constrained and sdc checks in all four modes, which makes the verdict SIGNOFF PARTIAL.

Clock tree and routing
----------------------

Placement (``flow/top/place.tcl``) gives every net that drives more than eight SRAM input pins
one buffer for each eight pins, placed in the pin room beside the SRAM's pin edge
(``flow/top/macro_loads.tcl``). Synthesis shares one AND gate between the 48 constant data bits
of each collar's fifth SRAM (pattern and select), and ``repair_design`` had strung six buffers
along the pin edge for its 240 fF of pins: that path took 868 ps at SS and missed setup by
172.7 ps after global route. Clock nets are left to the tree stage. Neither level runs
``optimize_mirroring`` after its detailed placements: it breaks ties between equal orientations
by the order of objects in its process's memory, and two launches of the tile's placement stage
from one input gave two placements with it and one without it (top run 9's record).

The tree (``make top-cts``, ``flow/top/cts.tcl``) is built with BUFx12 on M6 and M7 (12 ohm/um
against 19 to 20 on M4 and M5). On M4 and M5 the register tree's level nets over the SRAM groups,
about 140 x 75 um with nine leaf buffers, read 436 ps of slew at SS after global route, against
the library's 320 ps. Before the builder runs, the tiles' and the SRAMs' clock pins are taken off
the net, so it builds the register tree alone; its own macro tree had spread the eight tile pins
over 96 ps. A leaf buffer more than 20 um from the centre of its registers then moves there: one
of ``tap_tck``'s leaves sat in the middle channel, 75 um across a tile from its seven registers,
and its net read 452 ps of slew at SS after global route.

The tiles get a tree of their own. Their clock pins face each other across the middle channel,
so pairs, halves and the whole row are joined at the midpoints along the channel, three levels
of equal wire. The tree hangs on the net that feeds the core clock's two roots
(``clkbuf_regs_0_core_clk`` for the registers, ``clkbuf_0_core_clk`` for the builder's other
sinks), and clock buffers go in front of both roots until the tile pins lead the top's registers
by the tile's own latency, the mean of the minimum and maximum clock-tree paths in its view
(151.6 ps at FF). A first version tapped the tree net whose arrival fitted best and delayed
``clkbuf_0_core_clk`` alone; that net lay below the roots, and 40 buffers left the tiles 67.8 ps
after their target. Wires of the tile tree longer than 150 um get repeaters on the straight line
to their load (none were needed in the committed run); ``repair_clock_nets``, which did that for
every clock net, gave one repeater eight leaf buffers across a tile row. Each SRAM group gets a
branch too: a buffer on a tree net within 200 um, then one buffer for each SRAM's two clock
pins, aimed 30 ps at FF ahead of its collar's registers so that the SRAM samples its inputs early
enough for its 50 ps hold.

The builder's tree alone spread the top's registers over 167 ps at FF on placement estimates,
while the skew across the hierarchy may be 100 ps with the SRAMs' early branches in it. Leaf
buffers whose registers arrive early therefore get clock buffers in front of them, at their
place (``flow/top/clock_balance.tcl``): every leaf more than 10 ps before the leaf at the 90th
percentile of the registers, averaged over SS and FF, as many buffers as the gap over one
buffer's delay (about 15 to 18 ps), in passes until none is early. The leaves after that
percentile are left as they are, so a few late sinks do not hold back the whole tree. On
placement estimates the leaves then lay within 17 ps; global route, whose routes of the long
level nets ran up to 57% longer than the estimate (93.6 ps on one net the estimate put at 27.6),
spread the registers over 158 ps at FF again. The tree stage therefore ends by routing the
design globally, with the global-route stage's layers, and padding again on
those parasitics in passes that each end with detailed placement and a full global route:
the early leaves as before, the tile tree until the tiles' registers (clock pin plus the view's
latency) meet the top's register mean averaged over SS and FF, and each SRAM group until its
pins lead its collar's registers by 30 ps at FF, both by three quarters of their gap at a time.
The global-route stage routes the same placement afresh and reports the tree
(``reports/6_groute_clock.txt``). The passes run in the tree stage because ``repair_design``
stopped with EST-0104 (inconsistent parasitics state) after them in the same session, and
with full routes because incremental ones routed the clock nets differently from a full route
of the same placement (registers over 78 ps at FF on them, 131 ps on the full route that
followed). SRAM branches prefer an early tap, which
buffers can hold back, over a late one, which nothing can bring forward: a near tap had left
group 1 117 ps late at FF.

Leaf buffers that ``repair_clock_nets`` put in move to their registers too: one, 40 um above
ten TAP registers spread over 77 um, gave ``u_tap.dr_shift[32]/CLK`` 60.69 ps of slew at TT in
top run 2, against 60 ps.

The SDC counts the top's port budgets from the register nearest the core clock's mean arrival,
chosen when it is read. The global-route, route and ECO stages read it once their parasitics
exist: read before them, it chose a register that global route put 163 ps after the mean, and
the tiles' eject-ready inputs read -145.4 ps of setup that the repair could not remove. The
tile's ECO stage now reads its SDC again after each SPEF as well. On top run 6's routed tile
that changed its first extraction's figures only at TT (setup +112.0 ps against +117.8), and its
repair ended at +8.3 ps setup at SS and +6.2 ps hold at FF (+7.5 and +5.4 before).

The tree stage repairs setup only. Hold is repaired once, in the global-route stage, on its
parasitics: on one tree placement estimates read 5,384 hold misses at FF (worst -179.6 ps,
nearly all at the tiles' inputs) where global route read 66 (worst -69.1 ps). Repaired on
placement estimates, the earlier run put 6,324 delay cells in and still read -45.3 ps at global
route.

Global routing runs with resistance-aware layer assignment in the detailed step. The first global
route left runs of 300 um and more on M2 and M3, and the reset tree and the scan hops between
tile columns missed setup by 110 to 130 ps; with the layers assigned by resistance the same
placement read -43 ps before repair instead of -305 ps. In the repair step itself the option
made ``repair_design``'s incremental reroute stop with a heap underflow (GRT-0183), so repair
there sees the slower layers and buffers more than the final route needs.

The turned tiles sit on the M5 and M4 tracks, which leaves their M3 pins 6 nm off the M3 tracks,
since no position puts both vertical layers on track. The detailed router found no access point
for them (DRT-0073 on ``u_stop4/cfg_pool[0]``). The route stage therefore adds a second M3 track
pattern at the pins' own phase after the global route, and pin access then passes. It runs at 8
threads, since at 4 the first iteration alone took half an hour.

The global-route and route stages read the SDC before their global route as well as after it.
Global route treats as clock nets only those that the timer knows for clocks, and without an SDC
it routed the tree like any signal. On top run 5 it put 46 um of the level net
``clknet_1_0_0_core_clk`` on M2, which read 120 ps at SS where the extracted detailed route
reads 64 ps, and half of the register tree was late by that much on the estimate that the
tree stage had balanced against; with the SDC read first the same net went on M4. Dumps of
every clock arrival on the same database, global route against extraction, located it. On
top run 6, the first build with the SDC read first, the global-route stage read the tiles'
registers 1.5 ps before the top's register mean at SS and 2.6 ps at FF, and the registers
from -22.4 to +80.6 ps at SS, where top run 5 had read +21.8 ps and -39.0 to +120.5 ps; its
detailed route ended with no marker in 54 min, and the routed and extracted tree still put
the tiles 7.8 to 41.6 ps after the register mean at SS.

A clock correction stage (``make top-clock``, ``flow/top/clock_eco.tcl``) runs between the route
and the ECO, on extracted parasitics of the routed top. Each tile whose registers (clock pin
plus the view's latency) come more than half a buffer before the latest tile's gets clock
buffers in front of its clock pin; the tiles together then lose buffers from the delay chain
ahead of the tile tree's root when late against the top's register mean, averaged over SS and
FF, or gain buffers there when early. Each leaf of the top's register tree more than three
quarters of a buffer from the register mean (SS and FF averaged) gains buffers when early or
loses the padding buffers ahead of it when late, where the setup slack of the paths that the
move shortens keeps 20 ps beyond the move. Each SRAM group gets buffers ahead of its group
buffer until its pins sit at most 35 ps before the register mean at SS, and no more than 30 ps
before its collar's registers at FF as in the tree stage. The tree stage pads leaves and SRAM
groups on global-route parasitics, and on the routed layout of top run 7 the top's registers
spread from 703 to 801 ps at SS and the SRAM groups sat 19 to 83 ps before the mean, which set
the skew across the hierarchy to 129.2 ps. The SRAM's 50 ps of hold, which the early groups
used to meet, is left to the ECO's repair on the SRAM inputs. Only the changed nets are routed
again, and ``reports/7_clock.txt`` gives the tree before and after
the edits, each on its own extraction. On top run 5 the tiles came +68.8 ps after the top's
registers at SS and +45.6 ps at FF on the routed layout after +6.0 ps in the tree stage, with
the tile pins themselves 41 ps apart at SS, where global route had put them within 1 ps.

An ECO stage (``make top-eco``, ``flow/top/eco.tcl``, with the procedures it shares with the
tile's in ``flow/common/eco.tcl``) repairs on extracted parasitics of the corrected top and
routes only the nets it changed. Where that leaves more routing violations than the route
stage did, the nets that the markers name lose their wires and are routed again with every other
wire kept, up to two times (``flow/top/reroute.tcl``, which the route and clock correction stages
use on their own markers too), and every net is routed afresh only if violations are still left
over. Rounds go on up to ``max_rounds`` (2) while a miss is left; a round that made a miss larger
is reported, and the next round repairs on its parasitics (a tile placed without
``optimize_mirroring`` went from -29.2 to -52.1 ps in its first round and to +18.6 ps in a second,
where the earlier rule had ended the repair). A macro
that keeps its master has only its changed pins' nets routed again: on top run 5 the delay
cells at the tiles' inputs sent all of those tiles' nets, 20,297 in all, back to the router.
Hold endpoints that ``repair_timing`` leaves get, at both levels (``flow/common/eco.tcl``), a
chain of at most six cells made in the
database, each sized up a ladder (BUFx2 in LVT and RVT, then HB3 and HB4 in both) until hold
is met with the round's margin; a size after which setup at SS reads negative goes back one
step and ends the chain. ``insert_buffer`` stopped there with a segmentation fault on top run
5, at ``u_stop1/ej_req_ready`` (-77.3 ps at SS, which ``repair_timing`` had left whole after
3,503 delay cells elsewhere), and on the tile built at ``6fbf153``, at ``s1_data[228]`` (-2.9 ps
against the tile's input hold margin).

On top run 6 the stage put one or two buffers before each of ``u_stop2`` to ``u_stop5``, took
two buffers out of the chain and one buffer each before SRAM groups 0, 2, 4 and 5; the tiles
then read -9.8 to +7.1 ps from the register mean at SS and +2.6 to +9.5 ps at FF, and every
SRAM group's pins led their collar's registers by 28.1 to 36.8 ps at FF (aim 30). It took 15
min, its route again without a marker.

The clock correction and the ladder were first tried on top run 5's routed database at ``633d3fe``
and ``ea6372e``. The stage put two buffers before each of ``u_stop2`` to ``u_stop5``, took four
of the twelve buffers out of the tile tree's delay chain (17.8 ps each, SS and FF averaged)
and one buffer each before SRAM groups 2 and 7, and routed the changed nets in 36 min at 3
threads with the route stage's one marker. On the new extraction the tiles' registers read
-6.6 to +14.0 ps from the top's register mean at SS and +0.1 to +10.7 ps at FF, against +47.8
to +88.3 and +28.1 to +61.6 ps before. The ECO that followed found 641 hold endpoints where
the uncorrected tree had given 3,962 (TNS -6,631.9 against -63,341.6 ps at FF). The tiles'
eject-ready inputs still missed hold by 1.2 to 11.9 ps with 27 to 52 ps of setup at SS: the
tile's view asks a window of 231 ps there at SS (hold 175.3 ps, setup 55.9 ps at
``ej_req_ready``), and the port's budget, the clock paths' derates without reconvergence
credit (the budget's reference register shares only the tree's trunk with the tile pin) and
the uncertainties leave less. The ladder brought them to -3.6 to +8.9 ps with setup at +3.1 ps
or more; the rest needs a shorter hold at the tile's pins, from the tile.

The run at ``5d44d0a`` gave these figures (registers are the top's own 512; setup in the flow's
own mode, where ``scan_en`` is free, so that the scan hops are timed at the functional period).

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Register mean, spread after the tree
     - 678.5 ps, -46.1 to +87.2 ps
     - 411.1 ps, -35.2 to +63.8 ps
   * - Tile clock pins from the register mean
     - -295.3 to -294.8 ps
     - -180.2 to -179.7 ps
   * - SRAM clock pins from the register mean
     - -116.4 to +37.8 ps
     - -68.1 to +28.2 ps
   * - Global route before repair: setup, hold
     - -228.4 ps, -175.0 ps
     - -55.2 ps, -214.4 ps
   * - Global route after repair: setup, hold
     - -107.0 ps, +35.1 ps
     - +44.2 ps, +10.0 ps
   * - Resistance-aware global route of the detailed step
     - -52.5 ps, +35.9 ps
     - +144.5 ps, +7.3 ps

The setup misses at global route are scan hops from a chain-end lockup latch, which launches
on the falling edge, to the next chain's first flop across the die (-107.0 ps); they are timed
only in the flow's own mode, since sign-off's modes hold ``scan_en`` at 1 with a 10 ns period or
at 0. The others are the MBIST controller's address and read enable to stop 4's collar, where
hold repair put delay cells on the shared part of nets whose near ends needed hold (-81 ps with
two HB4 cells). Six leaf buffers of the register tree read up to 503 ps of slew at SS after
global route: their net, after one of the builder's own wire repeaters, crosses the lower tile
row. The tile pins sit 28 ps ahead of their target at FF once the tree is legalized.

Top runs 3 and 4 share one placement (bit for bit: ``make signoff`` at ``edd2adc`` built it,
and run 4 took it as it was) and differ in the tree stage: run 3 pads the early leaves on
placement estimates only, run 4 (flow ``352420d``) pads again on global-route parasitics in the
tree stage. Figures from each stage's own reports, in the flow's own mode (``scan_en`` free),
with clock arrivals from the global-route stage's own full route:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 3
     - Run 4
   * - Buffers padding the tree
     - 102 before leaves on placement estimates
     - 102 on placement estimates, then 341 before leaves, 10 before the tile tree and 57
       before SRAM groups on global route
   * - Top's registers from their mean after global route, SS / FF
     - -72.5 to +103.5 / -66.3 to +92.3 ps
     - -22.8 to +119.7 / -37.4 to +81.1 ps
   * - Tiles' registers (clock pin and view latency) from that mean, SS / FF
     - -114.0 / -79.5 ps
     - -5.2 / -12.8 ps
   * - SRAM pins from their collar's registers at FF (aim -30)
     - -4.7 to -118.0 ps
     - -32.2 to -63.6 ps
   * - Global route before repair: setup SS, hold FF
     - -243.2 ps (TNS -9,377.7), -103.8 ps (TNS -62,703.9)
     - -244.8 ps (TNS -1,244.2), -49.8 ps (TNS -5,822.4)
   * - Hold endpoints repaired, delay cells
     - 1,981, 2,919
     - 744, 744
   * - Global route after repair: setup SS, hold FF
     - -74.6 ps (``u_stop2/ej_rsp_ready``), +10.0 ps
     - -87.8 ps (a scan hop into ``u_collar4``, flow mode only), +8.2 ps

Both detailed routes ran on past 50 iterations with 5 and 6 markers left, against 2 on top
run 1; the markers lie where the ring's wrap nets meet the new M6 blockages beside the tiles'
west and east edges (``ring_data[109]`` and ``ring_data[128]`` at x 40.7 um, ``ring_data[1204]``
at x 621.1 um) and one M2 spacing at ``u_stop4``. The blockages moved the router's trouble
rather than removing it, and the route's last iterations ran on one thread for over an hour
each, so they were taken out of the flow again (after ``352420d``); the two markers of top
run 1 are open.

What was not run
----------------

The figures of the tree and routing above are the flow's own, in its flow mode and on the
tiles' Liberty views; sign-off's figures for the routed top are in the run records of top run 1
(``runs/2026-12-25-top-signoff.rst``) and top run 6 (``runs/2026-12-25-top-run-6.rst``). The
SRAM has a typical view only, so paths that touch it are estimates. The top's ECO stage ran
without setup repair, which stopped with GRT-0703 on top run 1; on top run 6 setup at SS was
-14.4 ps before it, on a scan hop that the flow's own mode times at the functional period.
Since top run 15 (-27.9 ps at SS on ``cfg_wdata[6]`` into the east tiles) it repairs setup by
cell sizing only, with no buffer inserted or removed (``flow/top/eco.tcl``).
Flat timing across the hierarchy (the project's own check) reads the tiles' input hold cells,
driven through long top-level wires with slow edges, far slower than the tiles' views do: on
top run 6, 448.5 ps in one HB4 cell and -137.4 ps at SS on ``cfg_wdata[0]`` into ``u_stop4``,
where sign-off by the views passed that path. The views carry no slew limit for the tiles'
inputs (the SS view has no max_transition), so the top's repair did not sharpen those edges.
The tiles' eject-ready inputs keep a narrow hold window at SS (see the ECO above); on top run
6 the tree's correction left them met.
