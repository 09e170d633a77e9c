Tile on the routed outline, and its repair ECO
==============================================

The routed tile of run 4 held 5,412 um2 of cells and taps, 1.18 times the scan netlist with its
port buffers, and 4,180 of its cells were hold buffers on the port registers. The outline was
sized for 5% of growth, so routing ended at 65% against the specification's 58%. Run 5 sizes the
outline for the growth that run 4 showed (``tree_repair_growth`` 1.18), which made the die
137.376 x 71.280 um (2.07:1). The global-route repair also keeps margins now (setup 25 ps, hold
6 ps, slew and capacitance 15%), since the detailed step's own global route and the extracted
wires read 20 to 70 ps worse than its estimate on the slot pipe's long nets.

.. image:: 2026-12-25-tile-outline.png

Run 5 (flow at 9547cc3, RTL 418604d) was routed with no repair after detailed routing and run
through ``signoff run signoff/cayenne_tile.toml -j 4`` in full (30 minutes). Placement, the
tree and routing were all clean, and the misses fell to a few endpoints::

   fail setup/func/SS: -0.020915 ns, u_slot_pipe.s1_crd[4] to u_slot_pipe.s2_data[249]; 3 of 15793 endpoints miss
   fail hold/func/FF: -0.012672 ns, u_ej_req.entry[3].flit[177] to u_ej_rsp.entry[3].flit[152]/SI; 26 of 15793 endpoints miss
   fail hold/func/TT: -0.007457 ns; 2 of 15793 endpoints miss
   fail slew/func/SS: 20 pins over; worst fanout5501/A 0.3634 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _37426_/Y 24.02 fF (at most 23.04)
   SIGNOFF FAIL cayenne_tile (not signed off): 22 passed; failed: ir, slack, clocks, electrical; open: record

The ``ir`` and ``clocks`` failures are stale pending rows only: the drop fell to 0.279% and the
worst port register to 29.6 ps from the mean, both inside their limits, so the rows were removed.
The slew misses are on the ``scan_en`` fanout tree, which ``repair_design`` passes over because
case analysis holds the net constant in every repair session.

The ECO stage (``make tile-eco``, ``flow/tile/eco.tcl``) reads the routed database, extracts it
in a session of its own (the SPEF matches sign-off's figures to 0.1 ps), lifts the case on
``scan_en`` for ``repair_design``, repairs setup and hold with small margins, legalizes only the
new and resized cells, and updates the global route incrementally. A first version routed only
the changed nets among the kept wires, and on the earlier tile that left 8 to 21 M2 shorts
beside the new cells through every pass. The stage therefore routes every signal net afresh
along its guides, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (4614772)
     - Run 5, routed
     - Run 6, after the ECO
   * - Die
     - 130.896 x 66.960 um
     - 137.376 x 71.280 um
     - same
   * - Utilization (cells and taps over the core)
     - 65.1%
     - 57.7%
     - 58.2%
   * - Setup at SS
     - -67.8 ps, 31 endpoints
     - -20.9 ps, 3 endpoints
     - -8.8 ps, 5 endpoints
   * - Hold at FF
     - -4.4 ps, 50 endpoints
     - -12.7 ps, 26 endpoints
     - +2.3 ps
   * - Slew, capacitance
     - 19 and 3 pins
     - 20 and 1 pins
     - none
   * - IR drop, VDD
     - 0.406%
     - 0.279%
     - 0.279%
   * - Clock skew in the tile, worst port register
     - 79.4 ps, 45.0 ps
     - 52.5 ps, 29.6 ps
     - 52.1 ps, 29.4 ps
   * - Power
     - 22.4 mW
     - 22.7 mW
     - 22.7 mW

Run 6 (flow at c4b3ff2) ran the ECO on run 5's routed database and the full sign-off run
again (-j 4, 33 minutes). The ECO added 139 cells (hold and repair buffers), and its detailed
route took 20 minutes at 8 threads with no violation left. Its own extraction read setup
-8.8 ps at SS and hold +1.4 ps at FF, the same as sign-off's setup to 0.1 ps::

   fail setup/func/SS: -0.008772 ns, u_slot_pipe.s1_crd[5] to u_slot_pipe.s2_data[249]/D; 5 of 15793 endpoints miss
   SIGNOFF FAIL cayenne_tile (not signed off): 22 passed; failed: ir, slack, clocks, electrical; open: record

The ``ir``, ``clocks`` and ``electrical`` failures, and the hold row under ``slack``, are pending
rows with nothing left under them, which were then removed. The one real miss is the setup of
five endpoints into ``s2_data[249]``, where the repair's estimate of +11.6 ps did not survive
the fresh detailed route. The ECO's repair used a 10 ps setup margin.

The bench changed while run 6 was in progress (commit bf121dd added a mutant check to
``test=review``), so its mutants step (29 of 30, 20 of 20 in control) and gatesim may have run
the newer bench. The bench step itself ran the bench of c4b3ff2. The top took its views from run
5's final database, before the ECO, since it had to start before the ECO was done.
