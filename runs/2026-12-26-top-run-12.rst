Make signoff on a new machine (top run 12)
==========================================

The machine that held top run 11's build was replaced, so every stage of both levels was built
again from committed files. ``make signoff THREADS=8`` ran in a clean clone beside the project's
checkout, launched by ``scripts/clean_signoff.sh`` at ``6fbf153``. Its tile stopped twice in the
ECO stage, and each time the clone was moved to the commit with the fix and ``make signoff``
run again in it with the same fixed environment, so that only the stages whose inputs had
changed ran again. The stages before the tile's ECO ran once, at ``6fbf153``; everything from
the tile's ECO on ran at ``ebb931c``.

Three changes since top run 11 were to be judged here: the TAP clock's far registers get a
chain of clock buffers (``3891372``), the top's ECO moves a slew buffer to the centre of its
loads (``fd962ab``), and the tile's ECO keeps an extra hold margin on paths from its inputs
(``6fbf153``), against flat timing's -1.9 ps at FF on top run 11.

Tile ECO
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
   * - ``6fbf153``: 15 ps more hold on paths from the inputs
     - Round 1 read -20.9 ps of hold at FF against the margin; ``repair_timing`` put in 244 hold
       buffers and left 813 endpoints to -2.9 ps (RSZ-0064); the stage then stopped with a
       segmentation fault in ``insert_buffer`` (odb's ``makeNewInstName``) at its first delay
       cell, ``s1_data[228]``, as the top's ECO had on top run 5.
   * - ``496fa23``: delay cells made in the database at both levels (the top's ladder, moved to
       ``flow/common/eco.tcl``)
     - Round 1 made its delay cells (one BUFx2 each on the ring inputs' last misses, hold then
       +8.2 to +9.6 ps against the margin, setup at SS +77.8 ps or more) and changed 1,854
       cells (1,646 without the margin). Its route left 20,032 markers in its first iteration,
       626 in the 11th, 124 in the 24th and 319 in the 27th, after 58 min, all within 20 um of
       the tile's north-west corner (x 0 to 25 um, y 55 to 71 um), where about 290 of the
       inject pins lie. It was stopped there, since the run could not finish in the session
       otherwise.
   * - ``ebb931c``: no extra input margin
     - The same ECO as top run 11's: round 1 changed 1,646 cells and routed 3,009 nets again,
       round 2 changed 16 cells; setup +18.6 ps at SS, hold +5.0 ps at FF. The route stage's
       database read -29.2 ps of setup before repair in both runs. The ECO and finish stages took
       1,707 s.

Tile sign-off
-------------

SIGNOFF PASS with 28 checks, lock and record included, in 896 s beside the top's stages, with
top run 11's figures to the last digit: setup +18.5 ps at SS, +109.3 at TT, +159.9 at FF; hold
+19.2, +12.5 and +5.7 ps; 5,447.1 um2 of cells over 9,346.1 um2 (58.6%); IR drop 0.274% (VDD)
and 0.262% (VSS); 22.69 mW; skew 41.8 ps, worst port register 25.9 ps from the mean.

The tile's final database, written as the simulation netlist by the hand-off's netlist script
and counted by ``scripts/own/hold_by_cause.py``, holds 5,130 hold buffers in 34,372 cells
(14.9%): 848 on input ports, 3,971 on scan shift paths and 311 other (tile port budgets
document, Hold buffers by cause).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 12
     - Top run 11
   * - Placement (ideal clocks)
     - +6.0 ps
     - +6.0 ps
   * - Clock tree, before repair
     - setup -86.5 ps at SS, hold -77.8 ps at FF
     - not kept
   * - Global route and repair
     - setup -4.8 ps at SS, hold +10.1 ps at FF
     - -4.8 ps (the flow-mode scan hop ``scan_lockup_114_0`` into ``u_collar4``), +10.1 ps

A smaller input margin, tried beside the run
---------------------------------------------

The tile's ECO was run once more on this run's ``7_route.odb`` in a scratch copy of
``ebb931c`` with an input hold margin of 6 ps and 4 threads (the flow pins 8, so its route is
not the flow's). Repair put in 679 hold buffers (671 without the margin) and no delay cell, round
1 changed 1,664 cells, and its route went 16,974, 3,705, 3,539 and then to 0 markers, as the
run's own ECO did (16,871, 3,857, 3,364, 270, 5, 2, 2, 0). After round 2 (5 cells) the finish
stage and ``signoff run --only slack,electrical`` read setup +11.7 ps at SS and hold +6.4 ps at
FF, no slew or capacitance pin over, 5,481 um2 of cells (59%). Flat timing was not run on this
tile, since no top was built with it; the margin is not in the flow.

Hold at the paths where flat timing failed
------------------------------------------

The tile alone, read at FF on its ECO's last parasitics with its own constraints in func (no
input margin), gives these hold slacks on the paths that flat timing named on top run 11:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - This run's tile
     - With the 6 ps margin
   * - ``ej_rsp_ready``
     - ``ej_rsp_valid`` register
     - +25.1 ps
     - +25.1 ps
   * - ``inj_req_data[94]``
     - ``u_inj_req.port_flit[94]``
     - +16.8 ps
     - +18.0 ps
   * - ``ej_req_ready``
     - ``ej_req_valid`` register
     - +35.6 ps
     - +35.1 ps
   * - ``cfg_wdata[0]``
     - ``size_value[0]``
     - +21.1 ps
     - +20.8 ps

Flat timing read -1.9 ps on the first two (top run 11, whose tile is this run's). Flat hold on
these paths is therefore 19 to 27 ps below the tile alone, not the few picoseconds that the
tile's ECO margin was set for, and a margin in the tile's repair would have to be near 30 ps on
every agent input to cover it. The difference has not been read path by path. The tile port
budgets document gives the top's earliest arrivals at these pins within 1 ps of where the
tile's own constraints put them (top run 7), which leaves the clock side: in the flat session
the budget counts from a top register's early clock arrival and the capture is a tile register
at its late arrival, about 470 ps of tree at FF with derates of 0.95 and 1.05, where the tile
alone has about 150 ps of tree. That is the next thing to read, on a flat session of this run's
top.

In the tile alone the path from ``ej_rsp_ready`` (``report_checks -format full_clock_expanded``
at FF) launches at the reference register's early clock arrival, 139.7 ps through
``clkbuf_2_3_0_clk_regs`` and ``clkbuf_leaf_136_clk_regs``, and is captured at 149.0 ps late
arrival through the same first four buffers, with 0.0 ps of clock reconvergence pessimism
credited: the early and late delays of the shared part (79.8 against 90.2 ps) both count. In the
flat session the shared part is the top's trunk as well, several times longer.

The flat path was then reported on this run's top at global route (``6_groute.odb``) with the
final tile, both written by ``scripts/own/placed_views.tcl`` with parasitics estimated from
placement, in one func session at FF with the clocks propagated through the built tree (a probe
outside the own checks, whose placed stage keeps ideal clocks; the top had no final layout yet).
``stop1_ej_rsp_ready`` into ``u_stop1``'s ``ej_rsp_valid`` read -18.0 ps, and
``stop6_inj_req_data[94]`` into ``u_stop6`` -7.9 ps. The top SDC's budget for the agent ports
counts from the register nearest the core clock's mean arrival over the flat design, which
there is a tile register, ``u_stop2/u_inj_rsp.entry[0].flit[38]``: the data launch at its early
arrival, 574.8 ps, and the capture at ``u_stop1``'s register at its late arrival, 646.7 ps.
The two clock paths share the top's trunk to ``tile_clock_buffer_1_0``, 288.7 ps early against
326.8 ps late, and again 0.0 ps of reconvergence pessimism is credited. Those 38 ps on the shared
trunk, against about 10 ps in the tile alone, account for most of the difference. Top sign-off
reads each tile as its view; which reference register it chooses, and how it reads these paths,
was not compared with this probe.

The top's detailed route started at 23:50 and gave, by count, 30,760, 6,092, 5,103, 451, 255,
238, 218, 192, 153, 121, 97, 96, 96, 47, 47, 47, 42 and 317 markers, the same as top run 11
wherever run 11's record gives a count (1, 4, 10 and 14). It was at its 18th count, 1 h 40 min
in and slowed by CI and the scratch runs beside it, when this record was committed; the run
was stopped there with the session, so top run 12 has no clock correction, ECO, top sign-off
or own checks. Its build up to the global route is kept outside the project and can be
continued by ``make signoff`` in a clone at ``ebb931c``.
