Integration notes
=================

``cayenne_top`` is delivered as a hard macro of 636.768 x 265.680 um. Twelve copies serve the
twelve compute clusters. Each copy is independent: it shares no signal with another except the
clocks, the resets and the test controls.

``make handoff`` writes the hand-off views of both levels into ``build/handoff`` from the final
databases and sign-off's output, with a manifest that names each file and the commit. Each level
comes as its filled GDS (the top's with the tile merged in), a LEF abstract, a netlist for
simulation and one with physical cells and supplies for LVS, Liberty models at SS, TT and FF, one
SPEF and the SDC of each mode as sign-off read it, for each corner. The kit has a single set of
extraction rules, so one SPEF serves all three corners, as it does in sign-off. The SDC files of a
mode differ between corners only in the register that the port budgets count from. The checks of
the views (pins against the netlist on the floorplan's sides and layers, supplies on M6 and M9)
are in ``build/handoff/checks.txt``.

The tile's LEF abstract blocks M1 to M6 over the whole tile, except M6 in a band 0.3 um wide
inside its west and east edges (the ring pins' depth), where only the tile's M6 supply straps
are drawn, as its VDD and VSS pins; nothing else of the tile lies on M6 there. The top's routes
to the ring pins may use M6 up to the tile's edge at the kit's narrow-wire spacing, which a
whole-tile obstruction would not allow.

The tile's Liberty models give each data input a ``max_transition`` (100 ps at SS, 75 at TT, 55
at FF) and take its setup and hold checks as tables over the input's own transition, at three
faster edges and at that limit (5, 25 and 50 ps at SS), so that a timer reads them at the edge
it computes; the top's sign-off reads them so. Each tile model is written with the clock edge
that the top's tree gives the tile clock pins (50 ps at SS, 42 at TT, 38 at FF, measured on top
run 12's global route). The top's models are written with ideal edges at their inputs, its
clocks included, and scalar checks, as OpenSTA's model writer gives them, so a chip-level timer
that delivers slow edges to the top's inputs reads those checks optimistically by the input
cells' own slew dependence, and its clock ports' checks by that of the first clock buffer.
The tile's TT and FF models take each clock-to-output arc from the pin's earliest path (up to
12.5 ps earlier than the latest at FF and 17.0 ps at TT on top run 24's tile), since hold binds
at those corners; its SS model keeps the latest, where setup binds. The top's own models still
take every arc from the latest path.

OpenSTA's model writer ignores timing derates. The setup and hold checks of both levels'
models are therefore raised by what each level's own OCV (0.95 early, 1.05 late on cells and
nets; 0.90 and 1.10 on the SRAM) costs the worst path from each pin and edge, measured in the
session that writes the model (``flow/views/ocv.tcl``). On top run 24 that is up to 13.7 ps of
hold and 27.4 ps of setup at FF in the tile's model, and up to 40.2 ps of hold and 42.4 ps of
setup at FF in the top's. A chip-level timer applies its own derates to the models' delay arcs
as to any cell, but none of its derates reaches a check. Three pins of the top, ``scan_en``,
``test_mode`` and ``tap_trst_n``, have checks against two clocks or both clock edges and keep
their nominal checks; their budgets are the shift period and the TAP reset, far beyond those few
percent.

Figures below come from top run 24, ``make signoff THREADS=8`` in a clean clone of commit
``a888b64`` whose build folder was seeded with top run 21's tile and top databases. Make reran
only the top's flat ECO stage (Ports and timing budgets) and finish stage, both sign-offs, the
project's own checks and the hand-off. The tile and the top's placement, clock tree and routing
are therefore those of top run 21, and two of the top's cells differ in threshold. The tile passed
sign-off. In the run itself the top's sign-off failed only its record check, because the record
still held the figures of release 1.0's layout and the cell area of 2,392.4 um2 lies outside the
recorded 2,251.2 um2 and the tolerance of 45 um2. The record is renewed from top run 24. Top run
25, one ``make signoff`` from an empty build folder at ``9c45fd5``, made every database of both
levels again byte for byte and passed sign-off at both levels, the record included. Every own
check passed, flat timing across the hierarchy included, as did the hand-off's own checks.
Figures are kept in tables so that a later run can replace them. A figure marked *estimate* rests
on the SRAM's typical-only view, or on the tile's abstract and timing views in place of its
layout.

Outline and pins
----------------

The eight tiles sit in two rows of four. Stops 0 to 3 form the north row from west to east, and
stops 4 to 7 the south row from east to west, turned by 180 degrees, so stop 4 lies under stop 3
and stop 7 under stop 0. Each stop's five SRAMs lie between its tile and the die edge. The west
column holds the TAP, the APB slave, the MBIST controller, the reset synchronizers, the clock
entry and the west wrap of the ring, and the east column only the east wrap.

A stop's agent pins sit on the die edge straight above (north row) or below (south row) its
tile's own pins, alternating between M5 and M7 on every second track. Every other signal pin is
on the west edge, on M4 and M6, grouped from north to south as APB, TAP, clocks and resets, test
controls, ``scan_in`` and ``scan_out``. The east edge has no pin. Positions are in um from the
die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Pins
     - Edge
     - Along the edge
     - Layers
   * - ``stop0_*``, ``stop1_*``, ``stop2_*``, ``stop3_*``
     - north
     - x 41.6 to 177.8, 188.9 to 325.1, 336.2 to 472.5, 483.9 to 620.2
     - M5, M7
   * - ``stop4_*``, ``stop5_*``, ``stop6_*``, ``stop7_*``
     - south
     - x 484.0 to 620.3, 336.3 to 472.5, 188.9 to 325.2, 41.6 to 177.9
     - M5, M7
   * - APB, TAP, clocks, resets, ``test_mode``, ``scan_en``
     - west
     - y 165.4 to 182.8
     - M4, M6
   * - ``scan_in[115:0]``, ``scan_out[115:0]``
     - west
     - y 143.1 to 165.1 and 120.8 to 142.9
     - M4, M6
   * - ``VDD``, ``VSS``
     - top
     - the M9 straps over the whole die
     - M9

Inside the macro, signals are routed on M2 to M7 and the standard-cell rails use M1 and M2. M8
and M9 carry power only, as a mesh over the whole die. The chip should treat M1 to M9 as blocked
over the outline and connect only at the edge pins and, for power, at the bumps. The macro was
routed on the kit's tracks counted from its own origin, so the chip should place it where those
tracks coincide with its own, for example on the steps used for the tiles inside it (0.432 um in
x, 2.16 um in y) in R0. No placement in a chip has been tried.

Ports and timing budgets
------------------------

Each budget is the time the chip may spend outside the macro. An input budget runs from the
launching edge to the macro's pin (``-max``), and the input must not change before that edge
(``-min`` 0). An output budget is what the chip needs between the macro's pin and its capturing
edge. Every input is assumed driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF.
The budgets count from the clock as it reaches the macro's registers (see Clocks below), so the
chip's flops on these paths must see the same clock latency, or absorb the difference in their
own budget. ``func``, ``capture`` and ``mbist`` use the same budgets, and the agent ports keep
them in ``shift`` against the 10 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 16 24

   * - Ports
     - Dir
     - Budget max, min (ps)
     - Counted from
     - Modes
   * - ``stop<n>_inj_*_valid``, ``_dest``, ``_tag``, ``_data``
     - in
     - 356, 0
     - ``core_clk`` rise
     - all
   * - ``stop<n>_inj_*_ready``
     - out
     - 356, 0
     - ``core_clk`` rise
     - all
   * - ``stop<n>_ej_*_ready``
     - in
     - 400, 0
     - ``core_clk`` rise
     - all
   * - ``stop<n>_ej_*_valid``, ``_src``, ``_tag``, ``_data``
     - out
     - 400, 0
     - ``core_clk`` rise
     - all
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 5,000, 0
     - ``apb_clk`` rise
     - all
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 5,000, 0
     - ``apb_clk`` rise
     - all
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 10,000, 0
     - ``tap_tck`` rise
     - all
   * - ``tap_tdo``
     - out
     - 10,000, 0
     - ``tap_tck`` fall
     - all
   * - ``scan_in``
     - in
     - 4,000, 0
     - ``core_clk`` rise
     - ``shift``. In the other modes only hold is checked.
   * - ``scan_out``
     - out
     - 4,000, 0
     - ``core_clk`` rise
     - ``shift``. Not timed in the other modes, where it must not be sampled.
   * - ``test_mode``, ``scan_en``
     - in
     - static
     -
     - Held for a whole mode. ``scan_en`` changes only at the shift period.
   * - ``core_rst_n``, ``apb_rst_n``, ``tap_trst_n``
     - in
     - asynchronous
     -
     - see Resets

TDO changes on the falling edge of ``tap_tck``. The timing of the macro assumes that the tester
strobes TDO just before its next change, at the following falling edge, so the TAP's output
budget (10 ns) counts from the falling edge. Outside shift, ``scan_out`` changes late in every
fast cycle, because each tile chain leaves through a lockup latch that opens on the falling edge,
and no logic in the macro reads ``scan_in``, so neither is timed there (test document, Scan).

Sign-off met every budget on top run 24. The worst slack of each group against its budget, in
``func`` (``shift`` for the scan ports):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Inject inputs (*estimate*)
     - +7.0
     - +12.9
   * - Inject ready (*estimate*)
     - +146.9
     - +105.0
   * - Eject ready (*estimate*)
     - +5.9
     - +6.7
   * - Eject outputs (*estimate*)
     - +24.4
     - +68.8
   * - APB inputs
     - +4,471.8
     - +12.4
   * - APB outputs
     - +4,780.5
     - +57.3
   * - ``tap_tms``
     - +9,486.6
     - not timed
   * - ``tap_tdi``
     - +9,588.7
     - not timed
   * - ``tap_tdo``
     - +9,558.9
     - +176.0
   * - ``scan_in`` (``shift``)
     - +4,795.4
     - +30.0
   * - ``scan_out`` (``shift``)
     - +24.3
     - +143.3

The table is written by ``scripts/handoff/port_slacks.py`` from sign-off's per-path tables, which
keep only the worst path of each endpoint, so for inputs that reach the top's own registers (APB,
TAP and ``scan_in``) a figure can be later than the true worst and "not timed" can mean that no
path from the port was the worst at its register. Every agent port ends or starts in a tile, and
the top times it against the tile's timing view, which is why those rows are estimates.

At some tile pins the tiles' netlists read setup a few picoseconds worse than their views, so the
top's flow closes timing across the hierarchy in a flat ECO stage between its ECO and its finish
stage. The stage times the routed top with the tiles' netlists and, where setup at SS has less
than 3 ps of slack, swaps top-level RVT cells on the path to their LVT twins, which are drawn
alike, so the routes stay as they are. A swap is kept only if the paths through the cell keep
3 ps of hold at FF. On top run 24 it swapped two cells on inputs of stop 2, ``eco_hold_cell_1``
(``BUFx2``) and ``hold24876`` (``HB4xp67``). The project's own flat timing check, which also
reads the tiles' netlists, then passes in all four modes at SS and FF, with a worst setup slack of
+3.2 ps at SS and a worst hold slack of +2.3 ps at FF (risks document, Timing across the
hierarchy).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 888.888 ps (1.125 GHz), 10 ns in ``shift``
     - main clock of the ring, the registers and MBIST
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - asynchronous to the others, except in ``shift``, where it runs in phase with ``core_clk``
   * - ``tap_tck``
     - 20 ns (50 MHz at most)
     - asynchronous to the others

Every clock is timed with 27 ps of setup and 10 ps of hold uncertainty and 5% on-chip variation on
cells and wires, 10% on the SRAM. Every crossing between the clocks goes through a two-flop
synchronizer or carries data held stable by a handshake, and is bounded by the faster clock's
period.

The chip's tree must deliver ``core_clk`` so that its own flops on the agent paths see the same
latency as the macro's registers, or absorb the difference. The macro's latency from its
``core_clk`` pin, on the final layout of top run 24 (sign-off's clock arrival at each register,
midway between early and late), is:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Latency from the pin (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``, budget reference (register nearest the mean)
     - 828.3
     - 629.7
     - 518.7
   * - ``core_clk``, the top's own registers, mean and range
     - 828.3 (807.9 to 912.4)
     - 630.2 (614.5 to 683.8)
     - 518.9 (501.1 to 563.8)
   * - ``core_clk``, the tiles' registers
     - 800.2 to 871.6
     - not measured
     - 493.2 to 545.7
   * - ``core_clk``, SRAM clock pins
     - 785.0 to 815.4
     - not measured
     - 481.2 to 505.5
   * - ``apb_clk``, budget reference, mean of its registers
     - 84.6, 84.6
     - 59.7, 59.7
     - 46.1, 46.1
   * - ``tap_tck``, budget reference, mean of its 72 registers
     - 425.6, 426.6
     - 323.3, 323.2
     - 264.7, 264.7

The upper end of the top's range is set by the nine lockup latches of its chains on ``core_clk``
(873.4 to 912.4 ps at SS), and its other registers end at 853.3 ps. The tiles' and SRAMs' rows
come from the project's own clock skew check, which reads the tiles' netlists and extraction with
the top's at SS and FF. Across both levels the 63,745 clock pins spread over 86.6 ps at SS and
64.6 ps at FF, within the check's 100 ps (risks document, Timing across the hierarchy).

Resets
------

Each reset is asserted asynchronously, at any time and without regard to any clock, and must be
held low for at least 40 ns with ``core_clk`` and ``apb_clk`` running. That covers the
synchronizers, the core reset pipeline and the handshake of the APB crossing. ``core_rst_n`` and
``apb_rst_n`` are released through two-flop synchronizers (bypassed in test mode), and
``tap_trst_n`` directly, as IEEE 1149.1 expects. The constraints give each release a bound of one
period of the clock it releases into and no hold check. After release, the first access may come
in the next cycle of its clock.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it clears
   * - ``core_rst_n``
     - Every stop and the top's core logic: flits in the ring, queues and receive buffers are
       lost, pool sizes return to 4, outstanding counts to 0, and ``STATUS.SIZES_RESET`` is set.
       The MBIST controller and ``done`` are cleared, and the fail bits keep their values:
       ``MBIST_STATUS`` shows the last run's result until the synchronized ``done`` falls, within
       two TCK edges, and then reads 0 until the next run ends. Inject ``ready`` and eject
       ``valid`` fall within four core cycles and stay low until at least the second cycle after
       release. An APB transfer that waits, or starts, during the reset ends with
       ``apb_pslverr``. The TAP is not affected.
   * - ``apb_rst_n``
     - The APB side of the register slave, and ``apb_pready`` is low. A transfer that has reached
       the core side completes there and its answer is dropped. Traffic, sizes and the TAP are not
       affected.
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset and the MBIST request is cleared. A run in progress
       continues and its result stays readable. Traffic and APB are not affected.

Power
-----

The macro's supply pins are its M9 straps, 1.6 um wide at a 6.0 um pitch, over an M8 mesh of the
same size. The chip's VDD and VSS bumps sit over them in a checkerboard at a 50 um pitch, centred
on the die: 13 columns at x = 18.384 + 50 i and 5 rows at y = 32.84 + 50 j (i from 0 to 12, j
from 0 to 4, um from the die's lower left corner), VDD where i + j is even (33 bumps) and VSS
where it is odd (32 bumps). Each bump, with a 16 um pad, feeds the straps of its net under the
pad at three points along each strap, 267 points for VDD and 258 for VSS. Sign-off's IR run
feeds the grid at exactly these points, so a different bump plan needs a new IR run.

Peak power is taken over the peak-load window of the workload (10,085.5 to 12,752.2 ns) at TT.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Peak power (mW)
     - Run
   * - One tile
     - 22.59
     - tile sign-off of top run 24
   * - Eight tiles
     - 180.7
     - counted from the tile's own run
   * - 40 SRAMs (*estimate*, typical view and 1.0 mW each set for sign-off)
     - 48.0
     - top run 24
   * - The top's own cells
     - 19.5
     - top run 24
   * - Block
     - 248.23
     - top run 24

The top's sign-off reports the block's 248.23 mW, of which 228.68 mW is its macros'. That part
counts each tile at the 22.59 mW of the tile's own sign-off (180.71 mW for eight), so the
remaining 47.97 mW is the SRAMs' (the 40.0 mW set for sign-off and 7.97 mW from their typical
view, as the power run lists it per instance). The top's own cells take the other 19.55 mW.

The static IR budget is 2.4% of the supply at peak power (3.0% at 1.25 times peak), shared
between the top's grid (2.0%) and each tile's own grid (0.4%). Static drop scales with current,
so the figures at 1.25 times peak are the measured ones times 1.25 (computed, not run). The top's
run treats the tiles as abstracts, so the two drops add where a tile's worst node lies under the
top's worst, which the sum below assumes. The sum is added from the two measured drops, since no
IR run covers both levels together.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 26 20

   * - Level
     - Share at peak
     - Share at 1.25x
     - Measured at peak
     - At 1.25x (computed)
   * - Top (*estimate*, SRAM power, tiles as abstracts)
     - 2.0%
     - 2.5%
     - 1.419% (9.93 mV) VDD, 1.357% VSS, top run 24
     - 1.77% VDD, 1.70% VSS
   * - Tile
     - 0.4%
     - 0.5%
     - 0.246% (1.72 mV) VDD, 0.248% VSS, tile of top run 24
     - 0.31% VDD, 0.31% VSS
   * - Sum
     - 2.4%
     - 3.0%
     - 1.66% VDD, 1.61% VSS
     - 2.08% VDD, 2.01% VSS

Cell count
----------

The plan put the tile at 21,000 cells and the top's own logic at 16,000 at synthesis, about
184,000 over the whole ring. Synthesis gave 24,398 for the tile (``INJ_DEPTH`` 3) and 6,152 for
the top, 201,336 in all. The final netlists hold far more, counted by cause from each cell's master
and the name the flow gives it (``scripts/handoff/cell_counts.py`` on the final netlists of top
run 24). Fill, tap and decap cells are not in the netlists, and the 8 tiles and 40 SRAMs are
macros.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 14 22

   * - Cause
     - Tile
     - Eight tiles
     - Top
     - Block
   * - Logic
     - 16,489
     - 131,912
     - 5,540
     - 137,452 (45.6%)
   * - Scan flops (every core and APB flop)
     - 7,880
     - 63,040
     - 541
     - 63,581 (21.1%)
   * - Other flops (TAP, reset synchronizers)
     - 0
     - 0
     - 76
     - 76
   * - Lockup latches
     - 14
     - 112
     - 10
     - 122
   * - Clock gates
     - 19
     - 152
     - 0
     - 152
   * - Clock tree buffers
     - 917
     - 7,336
     - 527
     - 7,863 (2.6%)
   * - Hold buffers
     - 5,135
     - 41,080
     - 1,945
     - 43,025 (14.3%)
   * - Repair buffers (slew, capacitance, long wires, setup)
     - 1,743
     - 13,944
     - 8,211
     - 22,155 (7.3%)
   * - Port buffers
     - 2,252
     - 18,016
     - 6,478
     - 24,494 (8.1%)
   * - Tie cells
     - 1
     - 8
     - 2,631
     - 2,639 (0.9%)
   * - Total as placed
     - 34,450
     - 275,600
     - 25,959
     - 301,559

The tile grew by 10,052 cells (41%) from synthesis, mostly hold buffers, port buffers and repair
buffers. The top grew by 19,807 (4.2 times), mostly repair buffers (8,211, including 5,246 on
long wires), port buffers (6,478 on its 8,932 signal pins) and one tie cell for every constant
SRAM pin (2,560 write mask bits). The corrected plan is therefore about 34,500 cells for the tile
and 26,000 for the top as placed, about 301,600 over the ring, 1.6 times the planned 184,000.
Both levels stay under their limits (42,000 and 32,000).

Software
--------

After a core reset or an MBIST run every pool size is 4 and ``STATUS.SIZES_RESET`` is set. Size
writes fail with ``pslverr`` until software clears that bit. The programming sequence is:

1. Read ``STATUS`` and check that ``SIZES_RESET`` is set.
2. Write 1 to ``STATUS.SIZES_RESET``.
3. Write the sizes, keeping the budget rule of the interface document for every destination.
4. If any size write ends with ``pslverr``, a reset came in between. Start again at step 1.

For the peak rate between two neighbours, the sender's request pool for its downstream neighbour
needs at least 40 credits (48 is the recommended value, with 1 for every other pool of that
destination).

Test
----

Scan uses ``test_mode``, ``scan_en`` and 116 chains, all on the west edge. Chains 0 to 111 are the
tiles' (stop ``n`` has chains ``14n`` to ``14n+13``) and 112 to 115 are the top's own. The
chains shift at 100 MHz (10 ns), as the specification gives. Memory BIST is started and read through the TAP. The chains, their order and
polarity, the TAP sequence and the results on the final netlists are in the test document, and
the cell-by-cell chain list is written from the final netlists by
``scripts/handoff/scan_chains.py``.
