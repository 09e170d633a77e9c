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

Each stop's five SRAMs lie in a row between its tile and the die edge, centred on the tile's
buffer pins (``rb_*``), with the collar logic placed beside them. The SRAM pins are all on the
left edge in M4, so each SRAM keeps 6 um free on its west side for its hold buffers (about five
for each input).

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
     - 130.896 x 66.960 um
     - from the placed tile's abstract (``INJ_DEPTH`` 3)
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
     - 54.0 um
     - SRAMs 6.48 um from the tile
   * - Die
     - 610.848 x 252.720 um
     - core 1.08 um inside the die
   * - Macro area
     - 79,482 um2
     - 8 tiles and 40 SRAMs
   * - Top cells at synthesis
     - 682 um2 (6,122 cells)
     - 784 um2 with growth
   * - Utilization
     - 52.6%
     - tiles, SRAMs and grown top cells over the core

The plan's 110 x 55 um tile gave a die of about 530 x 210 um. The tile came out larger once
``INJ_DEPTH`` was set, and the die grew with it.

Macro and pin placement
-----------------------

Macros are found by query (``u_stop<n>`` and ``u_rb<n>.u_ram<m>``) and placed with
``place_macro`` on the manufacturing grid, tiles on steps of 0.432 um in x and 2.16 um in y. A
turned tile has its pins mirrored, and no shift puts both of its vertical pin layers on track:
M3 tracks need the tile's far edge at 0.018 um modulo 0.036 and M5 tracks at 0.024 um modulo
0.048, which no single position gives. The south tiles are therefore shifted by 24 nm onto the
M5 and M4 tracks, and their M3 pins (3,984 of them) lie half a track off, where the router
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
solver's node file.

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
rails. The three grids were solved on the same placement. At 5.4 um every row lies under a pair of straps, and the worst nodes moved to the
middle of the tiles' supply pins, so the remaining drop is in the M7 to M9 mesh between the
bumps. Closing the M8 and M9 pitch from 8 to 6 um costs no signal track, since both carry power only,
and keeps even the 1.25 times figure under the 2.0% share. The chosen grid leaves about 0.6
points of the share for the difference between this estimate and the bench's peak window.

Timing at placement
-------------------

Placement (``make top-place``, ``flow/top/place.tcl``) runs timing-driven global placement in
the flow's own mode, which is ``func`` with ``test_mode`` and ``scan_en`` left free and untimed.
It then splits the tie cells, buffers every port, repairs slew, capacitance and long wires, and
legalizes. Timing is at SS with ideal clocks, the tile's SS view, the SRAM's typical view with
its 10% derate, 5% OCV and 27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Top cells at synthesis
     - 6,122 (16,000 planned, 32,000 limit)
   * - Top cells after placement
     - 18,891, with 8,767 port buffers and 2,635 tie cells
   * - Worst setup slack, total negative slack
     - -38.5 ps (target no worse than -44 ps), -173.8 ps
   * - Into the SRAM pins, out of them
     - +124.0 ps, +382.8 ps
   * - Agent inputs, agent outputs
     - +67.9 ps, +743.5 ps
   * - APB, TAP
     - +413.9 ps, +559.4 ps

The port buffers and the tie cells make up most of the growth from synthesis. Every SRAM write
mask bit is tied high in the RTL, and each tie gets its own cell so that no tie net spans the
die.

The worst paths run from the core reset synchronizer in the west column to the fail bits of
stop 4's collar at the east end of the south row, about 500 um away, through the reset logic of
the collar. A collar reset branch registered near each SRAM group would remove them.

What was not run
----------------

The figures above rest on the tile's abstract views from its placed database (no clock tree,
ideal clock) and on the SRAM's typical-only view, so they are estimates. They were made on the
RTL with 100 scan ports, before the tiles went to 14 chains. Clock tree synthesis, hold repair,
routing and the top's own scan stitching (chains 112 to 115) are not part of these stages.
Signoff's ``ir`` check will use the bench's peak-window power and the bump points given to it,
not the estimate above.
