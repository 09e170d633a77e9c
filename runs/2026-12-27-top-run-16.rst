Make signoff at 89785c8: both levels signed off in one run (top run 16)
=======================================================================

``make signoff THREADS=8`` ran in a clean clone of ``89785c8`` beside the project's checkout,
launched by ``scripts/clean_signoff.sh`` at 20:48 and uninterrupted to its end at 01:25 the next day. Against
top run 15 (``789b9a1``) it carries the top's setup repair by sizing (``2c39f92``), the tile's
TT and FF views with the earliest clock-to-output arcs (``6406e50``) and the top's record
renewed from the sizing trial (``89785c8``); the RTL is that of ``418604d``. The top's stages
run at a pinned 4 threads (``TOP_THREADS``), the tile's and sign-off at 8. A first launch at
``d7ad040`` was stopped after 8 minutes, in the tile's placement, because its
``runs/signoff.csv`` still held top run 7's figures, which no layout of the current flow could
meet (cell area 1,815.4 against about 2,209 um2); ``89785c8`` renewed them from the sizing trial.

.. image:: 2026-12-27-top-run-16.png
   :alt: Top run 16 after its finish stage: eight tiles in two rows, SRAM groups at the north and south edges

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step (``build/own/signoff_*.log``, ``make signoff`` output)
     - Result
   * - ``cayenne_tile`` sign-off
     - SIGNOFF PASS, 28 passed; lock and record included
   * - ``cayenne_top`` sign-off
     - SIGNOFF PASS, 30 passed; lock, levels and record included
   * - Own checks (final layout)
     - PASS: flat timing, clock skew, clock slew, SLVT share, utilization, scan shift, MBIST,
       scan false paths (8 of 8)
   * - ``make handoff``
     - PASS, 318 s; 21 of 21 hand-off checks (``build/handoff/checks.txt``)
   * - ``make signoff``
     - PASS, wall time 277 min (tile 57 min, top to its final GDS 168 min, sign-off of the
       top 28 min, own checks 20 min, hand-off 5 min)

Tile
----

The tile was built from its RTL in 57 min, and its ``final.odb`` is byte for byte top run 15's:
the ECO's round script changed in ``2c39f92``, but its setup options default to none, so the
tile's repair is as before. Sign-off figures are those of top runs 11 to 15: setup +18.5 ps at SS, +109.3 at TT,
+159.9 at FF; hold +19.2, +12.5, +5.7 ps; 5,447.1 um2 of cells over a 9,346.1 um2 core (58.6%),
die 9,792.2 um2 against the goal of 9,830; IR drop 0.274% on VDD and 0.262% on VSS; 22.69 mW;
24,383 cells at synthesis, 34,372 placed.

Top to detailed route
---------------------

With the new views the tree stage's database is byte for byte top run 15's, and the global
route's hold repair put in 430 hold buffers (run 15: 222) at the same worst slacks. The
detailed route settled with no marker after 15 counts in 52 min (30,767, 5,434, 4,098, 195, 76,
54, 54, 9, 9, 3, 1, 1, 1, 1, 0).

Clock correction and ECO
------------------------

The clock correction (``logs/7_clock.log``) put 4 buffers ahead of the tile tree's root, gave
the two TAP clock nets their chains, added one buffer on five early leaves and took one out on
two late ones, and left 21 edits; setup at SS went from -49.2 to -28.3 ps, hold at FF from
-0.6 to -9.6 ps. The ECO (``logs/7_eco.log``) repaired 361 slew nets, resized 4 cells for
setup, put in 614 hold buffers and two delay cells (``u_stop2/ej_rsp_ready``: hold -4.2 to
+8.2 ps, setup at SS +9.0; ``u_stop5/ej_rsp_ready``: -1.8 to +9.8, +8.0) in its first round,
and 4 buffers, 1 resized cell and 14 hold buffers in its second. It ended at setup +7.4 ps SS,
+130.5 TT, +184.6 FF, hold +22.1, +12.8, +3.7 ps, no slew or capacitance pin over.

Top sign-off
------------

.. list-table::
   :header-rows: 1

   * - Figure (``signoff run signoff/cayenne_top.toml``)
     - Top run 16
     - Top run 15a
   * - Setup at SS, TT, FF (func, capture and mbist alike)
     - +7.5, +128.1, +179.1 ps
     - -27.9, +123.3, +178.0 ps
   * - Setup in shift at SS, TT, FF
     - +117.5, +324.2, +449.2 ps
     - +117.4, +325.2, +453.9 ps
   * - Hold at SS, TT, FF (every mode)
     - +22.3, +15.7, +6.8 ps
     - +24.8, +17.8, +8.2 ps
   * - IR drop (the top's share, at peak power)
     - VDD 1.607% (11.2 mV at ``sram_delay_278``), VSS 1.328% (9.3 mV), at most 2% each
     - 1.606%, 1.327%
   * - IR drop, both levels, computed from the two measured drops at 1.25 x peak
     - VDD (0.274 + 1.607) x 1.25 = 2.35%, VSS (0.262 + 1.328) x 1.25 = 1.99%, at most 3%
     - 2.35%, 1.99%
   * - Power
     - 247.98 mW (229.54 mW of it the SRAMs' and tiles' own figures)
     - 247.82 mW
   * - Die, utilization, cells
     - 169,176.5 um2 (goal 172,100); 54.1%; 6,166 own cells at synthesis, 24,654 placed
       (2,251.2 um2)
     - same die; 54.1%; 24,247 placed (2,209.1 um2)
   * - Wire, vias, DRC, routing markers
     - 922,728 um, 338,222; 0; 0
     - 921,952 um; 0; 0
   * - Clocks: worst clock slew (a TAP clock pin, ``u_tap.dr_shift[12]``)
     - 43.1 ps at TT, at most 60
     - 42.1 ps
   * - Record (against ``runs/signoff.csv`` of ``89785c8``)
     - passed, 19 of 19 items; cell area 2,251.2 against the trial's 2,209.1 um2 (within 44.2),
       setup +7.5 against +3.9 ps (within 17.8), power 247.98 against 247.82 mW
     - failed (top run 7's figures)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Flat timing session (``build/own/flat_timing.log``)
     - Setup
     - Hold
   * - func, capture, mbist at SS
     - +8.3 ps (``stop5_ej_rsp_ready`` into ``u_stop5``'s output gate)
     - +16.4 ps
   * - func, shift, capture, mbist at FF
     - +179.1 ps (shift +441.7)
     - +0.8 ps (``stop1_ej_rsp_ready`` into ``u_stop1/ej_rsp_valid``)
   * - shift at SS
     - +119.0 ps
     - +16.4 ps

On top run 15a the SS sessions but shift had failed setup by 35.5 ps and the four FF sessions
hold by 4.3 ps (``u_stop3/rb_wdata[223]`` into ``u_rb3.u_ram3``); now all eight pass. The
worst hold flat is at an eject-ready input, whose window the risks document lists.

Clock skew across the hierarchy: 71.1 ps at SS and 63.7 ps at FF over 63,745 pins (at most
100; top run 15a: 71.3 and 62.1):

.. list-table::
   :header-rows: 1

   * - Group (``build/own/clock_skew/func_SS.rpt``, ``func_FF.rpt``)
     - SS earliest to latest, ps
     - FF earliest to latest, ps
   * - sram (80 clock pins)
     - 706.8 to 733.3
     - 431.5 to 456.5
   * - top (513)
     - 727.7 to 777.9
     - 450.8 to 495.3
   * - u_stop0, u_stop1, u_stop2, u_stop3
     - 716.2-758.0, 722.8-764.6, 732.3-774.4, 721.3-763.4
     - 441.9-473.1, 447.7-479.0, 453.2-484.6, 444.0-475.3
   * - u_stop4, u_stop5, u_stop6, u_stop7
     - 720.3-762.4, 733.2-775.3, 721.8-763.5, 714.8-756.6
     - 443.0-474.4, 454.1-485.4, 446.7-478.0, 440.4-471.8

Clock slew PASS (no SDC limits clock paths; sign-off's 60 ps holds); SLVT share 0% at both
levels (0 of 34,372 and 0 of 24,654); utilization tile 58.6%, top 54.1%; scan shift tile 14 of
14 chains alone, top 116 of 116; MBIST (March C- through the TAP on both final netlists) passes with runs of 646 cycles; scan false paths 4 of 4 parts proved.

Release runs
------------

``signoff run --release`` ran on top run 16's databases, from a clone of ``d2dec46`` (record
renewed from this layout, ``signoff/pending`` empty) beside the locked limits, its ``build``
linked to top run 16's, each level with an ``--out`` folder of its own:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``cayenne_tile``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``cayenne_top``
     - SIGNOFF PASS, 30 passed (lock, levels and record included); not applicable: frozen,
       antenna, rebuilt, faults

Scratch build ahead of the run
------------------------------

The same flow had run ahead in a scratch folder: a copy of top run 15's build, whose tile
stages, views and top stages to detailed route were built at ``6406e50`` (the same scripts and
views as ``89785c8``), continued by ``make signoff`` at ``89785c8`` from there. Its databases are byte for byte top run 16's at every
stage compared: the tile's ``final.odb``, and the top's ``4_place.odb``, ``5_cts.odb``,
``6_groute.odb``, ``7_route.odb``, ``7_clock.odb``, ``7_eco.odb``, ``final.odb`` and ``final.def``
(the GDS differs in its header's date). Its ``make signoff`` ended PASS after 168 min (lock N/A
there, since the folder did not sit beside the locked limits). Its results gave the documents'
figures ahead of top run 16, and in clones of ``89785c8`` beside the locked limits,
``signoff run --release`` passed on it (tile 28 checks, top 30) and ``signoff run --record``
wrote ``runs/signoff.csv`` from it, the tile and the top each in a clone of its own. Top run 16's sign-off read every
figure of both levels as the scratch build's did, to the last digit, but the RTL simulation's
time.

Not run
-------

Not run on this layout: a simulation with cell and wire delays, capture patterns or any
pattern generation, a flat IR run of both levels together (the sum above is computed), and
timing of the SRAMs with anything but their typical view (risks document).
