Open risks
==========

The current layout of Cayenne-RS is top run 24, made at commit ``a888b64``. Its tile passes
sign-off (SIGNOFF PASS for ``cayenne_tile``). In the run itself the top's sign-off failed only its
record check, because the record still held the figures of release 1.0's layout, and the record
is renewed from top run 24 (Reproducibility). Every one of the project's own checks passes, flat
timing and clock skew across the hierarchy included. Sign-off still leaves risks: figures that
rest on a model or a view rather than on the thing itself, margins of a few picoseconds, and
everything that neither sign-off nor the own checks look at. Each risk below gives its figure,
the run that measured it, and what would close it. Figures are in tables so that a newer run can
replace them.

SRAM model
----------

The receive buffers use ``fakeregfile_64x64`` from the kit, which comes with a Liberty view at the
typical corner only and no layout.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Risk
     - Figure
     - What would close it
   * - Every corner reads the typical view, with a derate of 10% each way in place of real slow
       and fast views
     - Top run 24, paths at the SRAM pins in ``func``: into them setup +121.5 ps at SS and hold
       +7.2 ps at FF (``u_stop7/rb_wdata[171]`` into ``u_rb7.u_ram2``), out of them setup
       +329.7 ps at SS and hold +75.6 ps at SS. The tile's ``rb_*`` budgets are derived from the
       same view (tile port budgets document, Receive buffer).
     - Slow and fast views of the real SRAM, the tile's ``rb_*`` budgets derived again, and both
       levels timed again
   * - No GDS: the SRAMs are black boxes in the final GDS, so DRC and LVS see only their LEF pins
     - 40 empty cells in the top's GDS (top run 24)
     - The SRAM's layout and an LVS view, merged in the finish stage
   * - Power: the shipped view's internal power (1.345 pJ a clock edge) is removed and sign-off
       adds a fixed 1.0 mW per SRAM
     - 48.0 mW for the 40 SRAMs in the peak window, 19% of the block's 248.23 mW (top run 24).
       The top's IR drop rests on it.
     - A power model of the real SRAM, then the power and IR runs again
   * - Function: the simulations use the project's own model (``sim/fakeregfile_64x64.v``),
       which returns X when one address is read and written on one edge
     - MBIST and every bench case pass on it (top run 24)
     - The vendor's simulation model in the bench and the netlist simulations

Eject-ready inputs of the tiles
-------------------------------

``ej_req_ready`` and ``ej_rsp_ready`` drive the load enable of a 268-bit register inside the tile,
and the tile's view asks a window of 231 ps at SS there (hold 175.3 ps, setup 55.9 ps at
``ej_req_ready``, as the top floorplan document gives it under Clock tree and routing). The top's 400 ps budget, the
derates on clock paths that share only the tree's trunk with the budget's reference register, and
the uncertainties leave little more. On top run 5 these inputs missed hold by up to 77.3 ps at SS
with 60 ps of setup to spare, and the ECO's delay-cell ladder brought them to -3.6 to +8.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Risk
     - Figure
     - What would close it
   * - A clock shift of a few tens of picoseconds between the tiles and the top's registers
       breaks hold or setup on these pins
     - Top run 24: setup +5.9 ps at SS (``stop1_ej_rsp_ready``) and hold +6.7 ps at FF
       (``stop5_ej_req_ready``) into the tiles' views (*estimate*). Flat timing reads setup
       +3.2 ps at SS (``stop4_ej_rsp_ready``) and hold +2.3 ps at FF (``stop5_ej_req_ready``),
       the worst of the whole block in both.
     - A tile whose ready inputs ask a shorter hold (the load-enable tree buffered inside the tile
       so that its view's window shrinks), then the top rebuilt on it

Thin margins that sign-off passes
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Margin
     - Figure
     - Where and run
     - What would close it
   * - Top hold at FF
     - +6.7 ps (*estimate*)
     - ``stop5_ej_req_ready`` into ``u_stop5``, top run 24, in every mode. Tile write data into an
       SRAM follows with +7.2 ps (``u_stop7/rb_wdata[171]`` into ``u_rb7.u_ram2``).
     - A hold margin in the top's ECO, and the SRAM's real hold at FF
   * - Top setup at SS
     - +5.9 ps (*estimate*)
     - ``stop1_ej_rsp_ready`` into ``u_stop1``, in ``func``, ``capture`` and ``mbist``, top run
       24. ``stop6_ej_rsp_ready`` follows with +6.9 ps and ``stop6_inj_req_data[66]`` with
       +7.0 ps.
     - A setup margin at the agent inputs that the top's hold repair must keep
   * - Tile hold at FF
     - +7.1 ps
     - Tile of top run 24
     - A larger hold margin in the tile's ECO
   * - ``scan_out`` in shift at SS
     - +24.3 ps
     - A tile chain's end latch, which opens on the falling edge, to the pin against the 4 ns
       output budget (``u_stop3/scan_out[13]`` to ``scan_out[55]``), top run 24
     - None needed at the timed 10 ns, as long as the tester strobes no earlier than the test
       document gives

Timing across the hierarchy
---------------------------

Sign-off times the top with each tile as its Liberty view. The project's own checks read the
tiles' netlists and extraction with the top's. On top run 24 flat timing passes in all eight
sessions, with +3.2 ps of setup at SS and +2.3 ps of hold at FF, after the flat ECO stage
swapped two top-level cells from RVT to LVT. Clock skew across both levels is 86.6 ps at SS and 64.6 ps at FF, which meets the
limit of 100 ps with little room.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Risk
     - Figure
     - What would close it
   * - Flat timing reads setup at SS a few picoseconds below the tiles' views at the tiles
       whose clock pin is driven by a pad buffer
     - Before the flat ECO stage (top run 21): -0.4 ps from ``stop2_ej_req_ready`` through the
       ECO's delay cell into ``u_stop2/u_ej_req.u_output_gate.u_icg``, and -0.3 ps from
       ``stop2_inj_req_data[138]`` into ``u_stop2/u_inj_req.port_flit[138]``, where the views read
       +5.5 and +4.8 ps; 5.2 to 6.5 ps apart at the padded stops 2 to 5, 0.8 to 1.1 ps at the
       others. The flat ECO stage swaps top-level cells on such paths to their LVT twins (two on
       top run 24, after which flat timing reads +7.9 and +41.0 ps there) and keeps 3 ps of hold
       at FF through each. It cannot mend a miss with no RVT cell of the top on its path.
     - Views with the clock edge measured on the finished top (next row)
   * - The tiles' views are taken at a fixed clock edge per corner
     - 50 ps at SS, 42 at TT, 38 at FF, from the 51.7 to 52.8, 41.2 to 42.5 and 36.2 to 37.7 ps
       that the top's tree gave the tile clock pins on top run 12's global route; 30 ps more
       edge moves a tile's hold check by about 6 ps at FF. On top run 21 sign-off's path
       reports show about 22 ps at SS and 13 ps at FF at the clock pins of stops 2 to 5, each
       behind a pad buffer, and 47 to 48 ps at SS and 30 to 32 ps at FF at the other tile clock
       pins that they pass. At FF an edge of 12 ps makes the tile's clock-to-output about 3.7 ps
       earlier than the view's (``rb_wdata[223]``, the tile alone)
     - Views written at the edge that the finished top gives, or with checks and arcs as tables
       over the clock pin's edge
   * - The tiles' TT and FF views take each clock-to-output arc from its earliest path
       (``6406e50``), so the top's setup at those corners reads up to 12.5 ps (FF) and 17.0 ps
       (TT) fast on paths out of a tile
     - Setup at TT and FF has 123.6 and 184.8 ps to spare on top run 24, and flat timing, which
       reads the tiles' netlists, passes at FF with +190.6 ps
     - An early and a late view at each corner
   * - Hold and setup windows of the agent inputs are narrow once the views carry the tile's
       OCV
     - On a probe of top run 12's global route with placement parasitics, ``stop1_ej_rsp_ready``
       reads +30.1 ps of setup and -19.5 ps of hold at SS, a window of about 10 ps; each side
       counts 5% of about 700 ps of clock path between the budget's reference register and
       the capture register, with no reconvergence credit across the reference pin. On top
       run 21 the ECO put one delay cell at ``stop2_ej_req_ready``, which took its hold from
       -0.4 to +9.6 ps in the ECO's own timing, where the next larger cell (``HB3xp67``) would
       have left setup at SS at -27.5 ps. Sign-off read +5.5 ps of setup there and flat timing
       -0.4 ps; on top run 24 the flat ECO stage made the cell LVT, and flat timing reads +7.9 ps.
     - A shorter clock insertion delay to the tiles (the balancing chains add about 140 ps at
       FF), or budgets that count from the capturing tile's own clock
   * - Clock skew across both levels
     - 86.6 ps at SS and 64.6 ps at FF, against 100 ps (top run 24)
     - Met; the margin rests on the clock correction stage, which a change of the top's tree
       must keep
   * - The tiles' input views are pessimistic below 100 ps: every input's setup is taken at the
       100 ps edge, though most pins see 20 to 40 ps
     - The agent inputs into the tiles read -18.4 ps of setup at SS after global route on top
       run 8
     - Limits nearer each pin's own edge, which the top's cell limit allows only with fewer
       buffers than the 5,200 that the tile's own edges asked for
   * - The own clock-slew check passes only because no SDC limits the slew of clock paths
     - Sign-off's own limit (60 ps) holds, with 33.0 ps at most (top run 24)
     - A clock slew limit in the SDC of both levels

Reproducibility
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Risk
     - Figure
     - What would close it
   * - The top's build was compared with another build of the same scripts, not with a second
       clean clone
     - Top run 24 (``make signoff`` in a clean clone of ``a888b64``) took top run 21's tile and
       top databases and rebuilt only the top's flat ECO and finish stages. Top run 20 built the
       tile and the top up to detailed route in a clean clone of ``b8b59c9``, and top run 21 the
       top's clock correction and ECO in a clean clone of ``ab58f38``. Two clones built the tile
       identically at all 13 stages (top run 11).
     - ``scripts/compare_builds.sh`` on two top builds from two clean clones of one commit
   * - The top's detailed route does not always settle in time
     - Top run 24's route, which top run 20 made, settled with no marker after 28 counts
       (61 min). Top run 14, on the floorplan before the SRAMs faced the group's middle, kept 2
       markers after 63 counts and about 5 h 45 min (M6 at ``u_stop4``'s east edge).
     - Routes that settle on more databases of the mirrored floorplan

Closed since top run 9: the M6 marker at the wrap tiles' edges (the tile's abstract gives M6 as
drawn in a band 0.3 um inside its west and east edges; top run 11's route ended with no marker),
and the placement that differed between launches (no ``optimize_mirroring``, and an ECO that
takes one more round after a round that made a miss larger; two clones built the tile
identically and it passed sign-off, top run 11), and the release layout made only in a seeded
build (top run 25, one ``make signoff`` from an empty build folder at ``9c45fd5``, made every
database of both levels byte for byte as top run 24 and passed sign-off at both levels, the
top's record included, and every own check).

Test
----

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Risk
     - Figure
     - What would close it
   * - No test patterns: no automatic test pattern generation, fault coverage or simulation of
       capture
     - Only shift is simulated (116 of 116 chains, top run 24), and only without delays
     - ATPG on the final netlist with the chain list from ``scripts/handoff/scan_chains.py``,
       its patterns simulated with delays
   * - Sign-off's equivalence and RTL checks compare the netlist with ``scan_en`` and
       ``test_mode`` at 0 and leave out ``scan_out``
     - The scan paths are checked by the own scan shift simulation, and the false paths of
       ``scan_in`` in capture and of ``scan_out`` outside shift by the own proof on the final
       netlists (4 of 4 parts proved, top run 24). Capture itself is not simulated.
     - A sequential check of shift and capture, or ATPG's own design rule checks
   * - Cells outside the chains lower fault coverage
     - 72 TAP flops, 4 reset synchronizer flops, the logic between the SRAMs and the tiles' read
       registers (test document, Cells not scanned)
     - Coverage figures from ATPG, and test points if they are low
   * - Power in shift: every one of the 63,581 scan flops can toggle at the shift clock
     - Not measured
     - A power and IR run on a shift workload
   * - MBIST runs March C- with all-zero and all-one words only
     - No checkerboard or retention test, and a fail bit names an SRAM, not a row or a bit
     - A richer algorithm if the SRAM's vendor asks for it
   * - Gate-level simulations run without cell or wire delays
     - Scan shift, MBIST and sign-off's gate-level simulation (top run 24)
     - A simulation with delays from the extracted layout

Hand-off views and chip integration
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Risk
     - Figure
     - What would close it
   * - The top's Liberty views take every clock-to-output arc from its latest path at every
       corner, as OpenSTA's model writer gives it, so a chip timer reads hold on paths out of
       the macro optimistically at TT and FF
     - Up to 12.5 ps at FF and 17.0 ps at TT on the tile's own outputs (top run 24's tile); not
       measured on the top's views
     - Earliest arcs in the top's TT and FF views, as the tile's views have them
   * - The top's Liberty views are checked for their pins only
     - ``make handoff`` compares pins against the netlist; their arcs were not compared with
       sign-off's timing of the block
     - A chip-level timing run with the views against the same paths in flat timing
   * - The LVS netlist of the hand-off is not compared with the GDS by the hand-off
     - Sign-off's LVS covers the layout, not the written file
     - LVS of the delivered GDS against the delivered netlist
   * - The macro has not been placed in a chip
     - No placement or orientation tried
     - A trial placement and route in a chip floorplan
   * - The clock latency at ``core_clk`` must be matched by the chip's tree
     - 828.3 ps at SS, 629.7 at TT, 518.7 at FF to the budgets' reference register (top run 24,
       integration notes, Clocks)
     - The chip's clock plan, with the agent paths timed across the boundary

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Risk
     - Figure
     - What would close it
   * - Static drop only, with ideal supplies at the bump points, and no dynamic drop
     - Top 1.419% on VDD and tile 0.246% at peak (top run 24)
     - A dynamic IR run on the peak window
   * - The top's run treats the tiles as abstracts, and the two drops are added
     - VDD 2.08% and VSS 2.01% at 1.25 times peak against 3.0% (computed from top run 24's
       runs at peak)
     - One IR run with the tiles' grids in it
   * - Power from activity without cell delays, so glitch power is left out
     - 248.23 mW (top run 24)
     - Activity from a simulation with delays
   * - No electromigration check of the grid or of signal wires
     - Not measured
     - An EM check with the kit's current limits, if it has them

Not covered by sign-off or the own checks
-----------------------------------------

Sign-off notes these limits of its own runs on both levels of top run 24. They are listed here so
that nobody reads more into a pass than it holds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - What is not checked
   * - DRC
     - The deck ran on 346 of the top's 1,728 windows and 36 of the tile's 112. The 442,781
       markers at the top and 21,466 in the tile that lie in 16 and 13 rules which stock blocks
       break too are not judged.
   * - LVS
     - ASAP7 has no LVS deck: metal and vias are traced to the cells' pins, no device is
       extracted, and the tiles are traced only to their pins at the top.
   * - Antenna
     - The kit has no antenna rules.
   * - Corners
     - One set of RC rules serves the slow and the fast corner. Sign-off runs no crosstalk delay
       or noise analysis.
   * - Electrical
     - Neither Liberty nor the SDC limits fanout.
   * - Crossings
     - The shift mode is not searched. ``tap_trst_n``, ``core_rst_n`` and ``scan_in`` are listed
       with a reason and not verified. The check looks at structure only.
   * - Faults
     - No fault is planted in a copy of the project for sign-off (no ``[[fault]]`` entry).

Weaknesses of verification
--------------------------

The documents Coverage and Protocol models list these weaknesses of the bench and the models,
by section.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Where
     - Weakness
   * - Coverage (opening section)
     - Lines and branches count once for all instances of a module, so one tile reaching a line
       covers all eight.
   * - Coverage, Cases added for the top
     - The APB reset bypass in ``test_mode`` is exercised, but the ports cannot tell it from the
       synchronized path.
   * - Coverage, Mutants
     - Mutants 11, 94 and 108 of the top survive and are argued equivalent in prose; 11 and 94
       are also proved under stated assumptions (``make formal``), 108 is not. The tool's proof
       starts from zeros and cannot use the reset that mutant 11's argument needs.
   * - Coverage, Mutants in the tile
     - Mutant 17 is equivalent at the top's ports. The tile bench catches it, but that bench
       counts for the tile's mutants check and not at a release.
   * - Coverage, Class turns at the read port
     - The top's bench checks the turns at one release per stop, with both eject ports held and
       then opened together. Every read is checked only by the tile bench's ``test=eject``, which
       does not count at a release, so a turn fault that shows only with one port toggling or part
       full is seen by the tile bench alone.
   * - Coverage, Capture right after a core reset
     - Since the fail bits take no reset (798ca38), a collar that misses a core reset changes no
       output (mutant 108), so no case can show a collar's lost reset.
   * - Coverage, Mutants (light pool)
     - The light-pool case of ``test=review`` catches mutant 1 only at the phase at which it runs:
       with the credit-loop case placed before it (bench of e9a0516), mutant 1 survived.
   * - Coverage, Time in CI
     - CI's own time with the coverage check, at 8 threads, was not measured.
   * - Protocol models, Scaling
     - The models have three stops and small pools, buffers and counts.
   * - Protocol models, Forward progress
     - The 70-cycle starvation bound of the design is derived from the model's pattern, not
       model-checked.
   * - Protocol models, Left out
     - The one read per cycle, the port stage, the accumulator choice (and its 56-field limit),
       queues behind the head, size writes to more than one pool, the eject buffer's linked
       lists, the SRAM read and write hazard, configuration reads, resets and MBIST are not
       modelled. The starvation policy is exact only in ``ring_progress``. Deadlock is checked as
       an invariant, and a liveness check did not finish in five minutes.
   * - Protocol models, Decisions for the specification
     - The RTL applies a size write one cycle later than the model, which the specification
       argues is safe.
   * - Protocol models (opening section)
     - The models are not part of CI.
