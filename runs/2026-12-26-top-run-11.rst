Make signoff with the tile's M6 edge band and a placement that repeats (top run 11)
===================================================================================

``make signoff THREADS=8`` ran from 15:01 in a fresh clone of ``ddd4cb4`` beside the project's
checkout, launched by ``scripts/clean_signoff.sh``. Nothing in the clone was changed while it
ran. The commit carries three changes that top run 9 called for.

* The tile's abstract gives M6 as drawn in a band 0.3 um wide inside its west and east edges
  (``flow/views/abstract.tcl``). Top run 9's route ended with one marker, M6 spacing between
  ``ring_data[9]`` and ``u_stop7``'s west edge. That net left the ring pin on M4, climbed
  through M5 and M6 to M7 at x = 40.976 um, the last M7 track before the tile, and the via's M6
  pad ended at x = 41.003 um, 61 nm from the tile. The bloated abstract made M6 one wide
  obstruction over the tile, and the kit's spacing table asks 72 nm of a wide shape (32 nm of
  one at the minimum width). The tile has no M6 besides its supply straps, so the band now
  holds only the straps, as the VDD and VSS pin shapes they are.
* Neither level runs ``optimize_mirroring``, and the ECO's rounds go on after a round that
  made a miss larger, up to ``max_rounds``. Top run 10 had shown that the tile then builds the
  same way in two clones, and that its ECO stopped after one round that took setup from
  -29.2 to -52.1 ps.
* The route, clock correction and ECO stages route the nets that their markers name again
  (``flow/top/reroute.tcl``) before any fallback that routes every net. Top run 9's second ECO
  round had fallen back to a full reroute of about two hours over one marker.

The top's stage scripts now read their timing views through one procedure
(``flow/top/views.tcl``), and both finish stages stream through one KLayout script
(``flow/common/stream.py``), with the same results as before.

Trials before the run
---------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Abstract with the band, from top run 9's tile
     - the M6 obstruction runs from 0.3 to 137.076 um; 26 straps, no signal routing on M6
       (872,685 DEF net lines read)
   * - ``make views-abstract-bad`` on top run 9's tile
     - the database as it is passes; a VDD stub on M6 in the west band and a signal wire on
       M6 each stop the script with its message (3 of 3, 30 s)
   * - ``ring_data[9]`` alone routed again on top run 9's route (old abstract)
     - 9 markers after the first pass, 1 from the second on, again M6 at 61 nm from
       ``u_stop7`` (y = 106.5 um): the marker moves along the edge, as the abstract forces it
   * - Stream script on top run 9's tile and top run 7's top
     - GDS of the same size as the finish stages wrote (55,261,044 and 131,961,438 bytes),
       differing only in time stamps

Tile
----

The tile's flow and sign-off repeated what top run 10 and its ECO trial had shown. Its ECO's
first round made setup worse, and the second, which the old rule would not have run, met it.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold FF
   * - Route (``7_route.odb``, same bytes as top run 10's)
     - -29.2 ps
     - -9.6 ps
   * - ECO round 1 (1,646 cells changed, 3,009 nets routed again)
     - -52.1 ps
     - +5.0 ps
   * - ECO round 2 (16 cells changed)
     - +18.6 ps
     - +5.0 ps
   * - Sign-off
     - +18.5 ps
     - +5.7 ps

Sign-off gave SIGNOFF PASS with 28 checks, the locked limits included, in 822 s beside the
top's stages: setup +18.5 ps at SS, +109.3 at TT, +159.9 at FF; hold +19.2, +12.5 and +5.7 ps;
5,447.1 um2 of cells over 9,346.1 um2 (58.6%), die 9,792.2 um2; IR drop 0.274% (VDD) and 0.262%
(VSS); 22.69 mW; skew 41.8 ps, worst port register 25.9 ps from the mean. The tile's stages took
3,608 s.

A second clone of ``ddd4cb4`` (``make tile-final THREADS=8``, launched from a login shell, not
through the script's fixed environment) built the tile at the same time. ``scripts/compare_builds.sh``
found all 13 stages identical, from ``1_synth.v`` to ``final.def``.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 11
     - Top run 9
   * - Placement (ideal clocks)
     - 21,472 own cells, +6.0 ps
     - 21,340, +15.0 ps
   * - Global route and repair
     - 1,802 slew buffers, 150 hold buffers; setup -4.8 ps at SS (the flow-mode scan hop
       ``scan_lockup_114_0`` into ``u_collar4``), hold +10.1 ps at FF
     - 1,821 and 202; -10.8 ps (the same hop), +10.1 ps
   * - Detailed route
     - 53 counts, 0 markers, 1 h 20 min
     - 58 iterations, 1 marker (M6 at ``u_stop7``'s west edge), 1 h 49 min

.. list-table:: Markers in the detailed route, by count
   :header-rows: 1

   * - Count
     - 1
     - 4
     - 10
     - 14
     - 19
     - 22
     - 28
     - 53
   * - Markers
     - 30,760
     - 451
     - 121
     - 47
     - 4
     - 2
     - 1
     - 0

The report of the 11th count (iteration 10) put 79 of its 97 markers in the south SRAM rows (x
520 to 560 um, y 20 to 40 um) and 14 at the SRAM row at x = 80 um, none at a wrap edge. The last ones, from
the 20th count on, were shorts of ``sram_clock_7`` (a clock net, on M6 and M7) against
``u_stop7``'s obstruction at the inner side of its east band (x = 178.14 um) and against a VSS
strap there, and M6 shorts between SRAM write-data nets at x = 541 um; the router cleared them
itself, and the reroute of marked nets was not needed.

Clock correction
----------------

The clock stage (``reports/7_clock.txt``) made 12 edits and routed 10 nets again with no marker:
one buffer on an early leaf of the top's register tree, one buffer ahead of each of ``u_stop3``
and ``u_stop4``, and one or two buffers ahead of each SRAM group's buffer. Arrivals are midway
between early and late, on each database's own extraction.

.. list-table::
   :header-rows: 1

   * - At SS
     - Routed tree
     - Corrected tree
   * - Register mean
     - 784.0 ps
     - 784.3 ps
   * - Tiles' registers from the mean
     - -14.2 to +3.2 ps
     - -6.7 to +3.9 ps
   * - SRAM groups from the mean
     - -75.9 to -41.7 ps
     - -38.1 to -19.7 ps
   * - SRAM clock pins
     - 704.2 to 744.9 ps
     - 743.1 to 767.1 ps
   * - Top registers and latches
     - 757.9 to 864.7 ps
     - 757.9 to 864.7 ps

At FF the tiles sat -6.8 to +6.7 ps from the mean before and +0.4 to +6.5 ps after, the SRAM
groups -51.7 to -24.9 ps before and -26.2 to -8.4 ps after.

The top's latest clock pins in the stage's reading are the nine scan lockup latches of the top's
chains (``scan_lockup_112_0`` to ``scan_lockup_115_1``, 831.3 to 864.7 ps at SS), each on an
ordinary leaf beside flip-flops that read up to 804.1 ps. The top SDC's arrival procedures read a
register at its active edge, which for these negative latches is the falling one, so they read
the falling edge's way through the tree. The own skew check reads every clock pin at the rising
edge.

ECO
---

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - 1
     - 1,374 cells added, removed or changed, 1,427 nets routed again with no marker; setup
       +19.3 ps at SS, +126.1 at TT, +174.1 at FF; hold +23.3, +20.1 and +10.2 ps; 4 slew
       violators by the flow's count
   * - 2
     - 13 cells changed, 16 nets routed again with no marker; setup +18.3 ps at SS, hold
       +10.2 ps at FF; the same 4 slew violators

The four are the ``scan_en`` branch into ``u_collar6``'s reset and control flops (357 ps against
320 ps at SS in the flow's own mode, which leaves ``scan_en`` free). Sign-off's modes hold
``scan_en`` constant. The stage took 33 min.

Sign-off
--------

``signoff run signoff/cayenne_top.toml`` gave **SIGNOFF FAIL, 27 passed**, with three checks
failing:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and answer
   * - clocks
     - ``u_tap.dr_shift[28]`` and ``[31]``: 123.9 ps of clock slew at TT against 60 ps
     - both on the leaf ``clknet_3_4_0_tap_tck``, whose two registers lie 208 um from its
       buffer. The clock correction now gives a test clock's register that lies more than 80 um
       from its leaf buffer a chain of BUFx12, one for every 80 um (``3891372``). Rerun from the
       clock stage on a copy of this run (run 11d), the stage built that chain (3 buffers, 13
       edits, 11 nets routed again); the copy was lost with the machine before its sign-off.
   * - electrical
     - 4 pins of the ``scan_en`` branch into ``u_collar6`` at 357 ps of slew against 320 ps at SS
     - the ECO's slew buffer for that branch stood 75 um from its loads. The ECO now moves a
       slew buffer more than 20 um from its loads to their centre (``fd962ab``); not yet run.
   * - record
     - cell area 2,247 um2 against 1,815.4 um2 in ``runs/signoff.csv``
     - the file holds top run 7's figures, and the top's flow has changed since (slew buffers on
       the SRAM data nets, the corrected tree); it is renewed with ``--record`` on the next run
       that passes every other check.

The other figures: setup +18.3 ps at SS, +124.3 at TT, +170.0 at FF; hold +23.3, +20.6 and
+8.6 ps; DRC, LVS and routing clean; IR drop 1.371% on VDD and 1.272% on VSS at the bump points
(limit 2%); 248.66 mW; 24,790 cells; utilization 54.1%; 931,819 um of wire.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing across the hierarchy
     - FAIL: setup +4.7 ps at SS; hold -1.9 ps at FF in all four FF sessions, on paths from the
       top's agent ports through the tiles' inputs (``stop1_ej_rsp_ready`` into ``u_stop1``,
       ``stop6_inj_req_data[94]`` into ``u_stop6``), where the tile alone read at least +5.7 ps
       of hold. Top run 7 read -139.3 ps setup and -3.5 ps hold.
   * - Clock skew across the hierarchy
     - PASS: 74.3 ps at SS, 53.3 ps at FF (top run 7: 129.2 and 86.7 ps)
   * - Clock slew
     - PASS
   * - SLVT share
     - PASS, 0% at both levels
   * - Utilization
     - PASS, tile 58.6%, top 54.1%

The scan shift, MBIST and scan false-path checks and the hand-off were not read before the
machine that held the build was replaced; their results are not known for this run.

IR drop across the hierarchy, computed from the two measured drops at 1.25 times peak power:
VDD (0.274% + 1.371%) x 1.25 = 2.06%, VSS (0.262% + 1.272%) x 1.25 = 1.92%, against 3% per
rail.

What it calls for
-----------------

* The tile's ECO repairs hold on paths from its inputs to 15 ps above their budgets
  (``6fbf153``), which covers the 7.6 ps that flat timing read below the tile alone.
* The next ``make signoff`` in a clean clone carries the TAP clock chain, the slew buffer move
  and this margin, and its figures are written to ``runs/signoff.csv`` with ``--record``.

The build of this run, its layout picture among it, was lost with the machine, so this record
has no picture; the figures above were read from its reports before that.
