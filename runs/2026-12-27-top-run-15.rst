Make signoff with the SRAMs facing the group's middle (top run 15)
=================================================================

``make signoff THREADS=8`` ran in a clean clone of ``789b9a1`` beside the project's checkout,
launched by ``scripts/clean_signoff.sh`` at 14:51. Against top run 14 it carries the mirrored
SRAMs (``c19f100``); the tile and its views are unchanged.

The same detailed route had been started two hours earlier in a scratch folder on the SRAM
trial's global-route database, which turned out byte for byte equal to run 15's own. That
route ended with no marker at 16:14, and at 16:49 a second clone of ``789b9a1`` (run 15a) took a
copy of run 15's build with the scratch route's ``7_route.odb`` and ran ``make signoff`` from the
clock correction stage on. Run 15's own route ended at 18:00 with the same counts and a
``7_route.odb`` byte for byte equal to the scratch one; run 15 was then stopped in its clock
correction stage, since from there it would only repeat run 15a. Everything after the route
below is run 15a's: the same scripts on the same databases, not one uninterrupted run.

.. image:: 2026-12-27-top-run-15.png
   :alt: Top run 15a after its finish stage: eight tiles in two rows, SRAM groups at the north and south edges

Tile
----

SIGNOFF PASS, 28 checks passed (lock and record included), with the figures of top runs 11 to
14 to the last digit (setup +18.5 ps at SS, hold +5.7 ps at FF, 58.6%, IR 0.274%/0.262%,
22.69 mW). ``final.odb`` is byte for byte top run 14's; the three timing views and the LEF
abstract are byte for byte those of top runs 13 and 14 (the GDS differs in its header's date
only). The tile's stages took 4,034 s.

Top to detailed route
---------------------

``4_place.odb`` and ``6_groute.odb`` are byte for byte those of the SRAM trial in
runs/2026-12-27-top-run-14.rst (21,036 own cells, target 588.2 ps, 102/4/22 padding buffers,
222 hold buffers, after repair hold +29.2/+18.4/+10.0 ps at SS/TT/FF). The detailed route
settled in 22 counts and 1 h 11 min with no marker, where top run 14's did not settle in 63
counts and 5 h 45 min:

.. list-table::
   :header-rows: 1

   * - Counts
     - Markers (``logs/7_route.log``)
   * - 1 to 11
     - 30,621, 5,789, 4,152, 297, 107, 95, 92, 92, 26, 25, 25
   * - 12 to 22
     - 10, 10, 7, 6, 6, 1, 4, 1, 1, 1, 0

Clock correction and ECO
------------------------

The clock correction (``logs/7_clock.log``) put 4 buffers ahead of the tile tree's root, one
ahead of the clock pins of ``u_stop2`` to ``u_stop5``, 1 or 2 ahead of each SRAM group buffer but
group 7's, and edited 7 leaves; setup at SS went from -51.7 to -30.8 ps, hold at FF from +0.6
to -6.8 ps (``reports/7_clock_before_timing.txt``, ``7_clock_after_timing.txt``). The ECO
(``logs/7_eco.log``, two rounds, 433 and 1 hold buffers, two delay cells at
``stop2_ej_rsp_ready`` and ``stop5_ej_rsp_ready``) ended at setup -27.9 ps SS, hold +5.9 ps FF,
no slew or capacitance pin over.

Top sign-off
------------

SIGNOFF FAIL, 28 passed, failed: slack and record. Clocks passed (35 of 35): the TAP clock's
worst pin now reads 42.1 ps at TT against 60 (``u_tap.dr_shift[12]``; 123.9 ps on top run 11),
which judges the TAP clock chain (``3891372``). Electrical passed (25 of 25): no slew pin over,
the worst ``u_stop4/ring_in_data[147]`` at 87.1 ps against 100 at SS, which judges the slew
buffer move (``fd962ab``). DRC, LVS, routing, IR, power, gate-level bench and the rest passed.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff run signoff/cayenne_top.toml``)
     - Top run 15a
   * - Setup at SS, TT, FF (func, capture and mbist alike)
     - -27.9, +123.3, +178.0 ps; shift mode +117.4, +325.2, +453.9 ps
   * - Hold at SS, TT, FF (every mode)
     - +24.8, +17.8, +8.2 ps
   * - Setup misses at SS (func, capture, mbist)
     - ``cfg_wdata[6]`` into ``u_stop4`` -27.9 ps and into ``u_stop3`` -24.3 ps;
       ``stop2_ej_rsp_ready`` into ``u_stop2`` -5.3 ps
   * - Record
     - ``cell_area_um2`` 2,209.1 against top run 7's 1,815.4 (the record is still top run 7's)
   * - IR drop (its share, at peak power)
     - VDD 1.606% (11.2 mV at ``sram_delay_278``), VSS 1.327%, at most 2% each
   * - IR drop, both levels, computed at 1.25 x peak
     - VDD (0.274 + 1.606) x 1.25 = 2.35%, VSS (0.262 + 1.327) x 1.25 = 1.99%, at most 3%
   * - Power
     - 247.82 mW (229.54 mW of it the SRAMs' and tiles' own figures)
   * - Die, utilization, cells
     - 169,176.5 um2; 54.1%; 6,166 own cells at synthesis, 24,247 placed (2,209.1 um2)
   * - Wire, DRC, routing markers
     - 921,952 um; 0; 0

Own checks (``make own-checks``, final layout): flat timing FAIL, clock skew PASS, clock
slew PASS, SLVT share PASS (0% at both levels), utilization PASS (tile 58.6%, top 54.1%), scan
shift PASS (tile 14 of 14 chains alone, top 116 of 116), MBIST PASS (March C- through the TAP,
646 cycles a run), scan false paths PASS (4 of 4 parts proved). ``make handoff`` then built
the hand-off views of both levels from run 15a's databases, and its checks passed (326 s).
Run 15a's ``make signoff`` took 121 min from the clock stage on and ended FAIL (the top's
sign-off and flat timing).

.. list-table::
   :header-rows: 1

   * - Flat timing session
     - Setup
     - Hold
   * - func, capture, mbist at SS
     - -35.5 ps (``cfg_wdata[6]`` into ``u_stop4/size_value[6]``; -31.7 into ``u_stop3``, -3.6
       from ``cfg_wdata[4]``)
     - +18.3 ps
   * - func, shift, capture, mbist at FF
     - +178.0 ps (shift +450.4)
     - -4.3 ps (``u_stop3/rb_wdata[223]`` into ``u_rb3.u_ram3``, TNS -136.4 ps)
   * - shift at SS
     - +113.7 ps
     - +18.3 ps

Clock skew across the hierarchy: 71.3 ps at SS and 62.1 ps at FF over 63,745 pins (at most
100; top run 11: 74.3 and 53.3):

.. list-table::
   :header-rows: 1

   * - Group (``build/own/clock_skew/func_SS.rpt``, ``func_FF.rpt``)
     - SS earliest to latest, ps
     - FF earliest to latest, ps
   * - sram (80 clock pins)
     - 711.7 to 736.3
     - 434.9 to 459.9
   * - top (513)
     - 733.0 to 783.0
     - 457.6 to 497.0
   * - u_stop0, u_stop1, u_stop2, u_stop3
     - 721.5-763.3, 726.0-767.8, 735.3-777.4, 724.2-766.3
     - 445.6-476.8, 449.7-480.9, 455.6-486.9, 446.2-477.6
   * - u_stop4, u_stop5, u_stop6, u_stop7
     - 723.3-765.4, 736.2-778.3, 725.1-766.9, 719.9-761.6
     - 445.3-476.7, 456.4-487.7, 448.8-480.1, 443.9-475.3

Causes
------

- Setup: ``cfg_wdata[6]`` runs from the west column 600 um to the east tiles through six
  buffers; its detailed route read about 50 ps slower than its global route, and the top's
  ECO repaired no setup, since setup repair with buffering had stopped with GRT-0703 on the
  routed top at ``5d44d0a``. The delay cell at ``stop2_ej_rsp_ready`` was chosen on its
  placement estimate (setup +5.7 ps) and read -5.7 once routed.
- Flat hold at FF: the tile's FF view gave each output's clock-to-output arc from its latest
  path. On this tile the latest arrival at ``rb_wdata[223]`` is 214.2 ps and the earliest 205.2
  (rise, FF, nominal delay, the tile alone), so the top read hold into ``u_rb3.u_ram3`` at +8.8
  ps where flat timing reads -4.3.
- Flat setup at SS reads the ``cfg_wdata[6]`` paths 7.6 ps slower than the top's view does.

Fixes, tried on this run's databases
------------------------------------

- ``2c39f92``: the top's ECO repairs setup by cell sizing only (``-skip_buffering
  -skip_gate_cloning -skip_buffer_removal``). Its ECO stage, run again in a scratch copy of run
  15a's build on ``7_clock.odb``, resized 5 cells in its first round (1 up, 4 to a faster
  threshold voltage) and 2 in its second, and ended at setup +4.7 ps SS (``stop2_ej_rsp_ready``),
  +129.5 TT, +183.4 FF, hold +24.6/+14.2/+4.6 ps, no slew or capacitance pin over. The same
  stage with buffering allowed made the same first-round repair and was stopped in that
  round's route to free the cores. The trial's finish stage and the top's sign-off followed in
  the same copy:

  .. list-table::
     :header-rows: 1

     * - Trial of ``2c39f92`` on run 15a's databases
       - Figure
     * - Sign-off: slack
       - PASS, 84 of 84 items; setup +3.9 ps at SS (``stop2_ej_rsp_ready``; func, capture and
         mbist alike), +126.9 TT, +178.0 FF; hold +24.8, +17.7, +8.2 ps
     * - Sign-off: the other checks
       - all passed but record (as on run 15a); lock N/A, since the copy did not sit beside the
         locked limits; levels failed at first, since the copy lacked the tile's sign-off
         folder, and passed once that was copied in (``--only levels``); power (66.26 mW) and IR
         drop (1.155%) were read without the tiles' own power and do not count
     * - Flat timing
       - setup +7.7 ps at SS (was -35.5); hold -4.3 ps at FF in the four FF sessions, as before
         (the old views); 4 of 8 sessions fail
     * - Clock skew, clock slew, SLVT share, utilization
       - PASS: 71.3 ps SS, 62.1 ps FF; 0%; 58.6% and 54.1%
- ``6406e50``: the tile's TT and FF views move each clock-to-output arc to the pin's earliest
  path (by up to 10.6 ps at FF and 14.4 ps at TT on this tile); SS keeps the latest. With the
  new FF view the top's hold into ``u_rb3.u_ram3/wdata_in[31]`` on run 15a's final database
  reads +0.3 ps (an OpenSTA session of the project's own, extracted wires, func mode; +8.8
  with the old view, as sign-off read it), against -4.3 ps in flat timing. The rest of the
  difference is not explained yet; the view's clock edge at FF (38 ps) is slower than the 12 ps
  that this top's tree gives the tile clock pins. In a scratch copy of run 15's build the
  changed TT and FF views left the tree stage's database byte for byte as it was, and the
  global route's hold repair put in 430 hold buffers where run 15 put 222, ending at the same
  worst slacks (hold +10.0 ps at FF, setup -39.7 ps at SS on the flow-mode scan hop). Its
  detailed route settled with no marker after 15 counts in 48 min (30,767, 5,434, 4,098, 195,
  76, 54, 54, 9, 9, 3, 1, 1, 1, 1, 0); the stages after it were not run.

Not run on these fixes: one clean ``make signoff``, and any run of the views' change past
detailed route. The views' change reruns the top from its tree stage, and a clean ``make
signoff`` takes about six hours (tile 67 min, top to global route 49 min, route 71 min, clock
correction and ECO 82 min, finish, sign-off and own checks about an hour).
