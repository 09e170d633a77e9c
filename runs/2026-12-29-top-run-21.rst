Tile pads counted at their own delay (top run 21)
=================================================

``make signoff THREADS=8`` in a clean clone of ``ab58f38``, launched by
``scripts/clean_signoff.sh`` at 03:56. Its build folder was seeded with top run 20's tile and
with the top's databases up to detailed route, whose inputs are the same at ``ab58f38``, so
make rebuilt the top from its clock correction on and then ran both sign-offs, the own checks
and the hand-off. RTL as at ``98a09f4`` (both repairs).

Cause and fix
-------------

On top run 20's trial of ``48ae437`` the clock correction put two pad buffers in front of the
clock pins of stops 3 and 4 for a gap of 27 ps to the latest tile, counting each pad as one
buffer of the tile tree's root chain (17.7 ps, SS and FF averaged). A pad also takes over the
drive of the tile's clock pin: one pad moved its tile by 35.3 ps at SS and 23.3 ps at FF, two
pads by 53.0 and 33.4 ps. Stops 3 and 4 came 23 ps after the latest tile, and output setup in
shift missed by 3.5 ps at ``u_stop3/scan_out[13]``. ``ab58f38`` counts a pad as 11.6 ps plus
one chain buffer, and each tile takes the pad count that brings it nearest the latest tile.

.. code-block:: text

   clock: u_stop3: 1 buffers ahead of its clock pin (26.8 ps before the latest tile, 29.3 ps estimated for the pads)
   clock: u_stop4: 1 buffers ahead of its clock pin (27.4 ps before the latest tile, 29.3 ps estimated for the pads)

.. list-table::
   :header-rows: 1

   * - Tiles' registers against the top's register mean, SS (ps)
     - stop 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Routed, before the correction
     - +16.5
     - +20.6
     - -1.8
     - -9.2
     - -9.9
     - -2.4
     - +20.0
     - +15.2
   * - Trial of ``48ae437``, after the correction
     - +10.0
     - +14.1
     - +26.8
     - +37.1
     - +36.8
     - +26.7
     - +13.5
     - +8.7
   * - Run 21, after the correction
     - +10.0
     - +14.1
     - +26.8
     - +14.8
     - +14.6
     - +26.7
     - +13.5
     - +8.7

After the correction setup read +11.4 ps at SS and hold -6.6 ps at FF, after ECO round 1
+1.0 and +1.9 ps, after round 2 +5.3 ps at SS, +126.7 at TT, +191.9 at FF and hold +23.8,
+11.1 and +1.9 ps (the ECO's own reports).

Tile
----

The tile is top run 20's. Its sign-off now compares it with the record renewed from that run
(``a38fa93``): SIGNOFF PASS, 28 passed, lock and record included; setup +41.3, +122.9,
+168.0 ps and hold +22.0, +12.2, +7.1 ps at SS, TT and FF.

Top
---

.. list-table::
   :header-rows: 1

   * - ``cayenne_top`` sign-off (``build/own/signoff_top.log``)
     - Run 20
     - Run 21
   * - Verdict
     - SIGNOFF FAIL; failed: slack, levels, record
     - SIGNOFF FAIL, 29 passed; failed: record only (cell area 2,392.4 um2 against the
       recorded 2,251.2 of top run 16, tolerance 45)
   * - Setup SS, TT, FF
     - -14.8, +108.0, +172.0 ps
     - +4.8 (``stop2_inj_req_data[138]``), +123.6, +184.8 ps
   * - Hold SS, TT, FF
     - +29.1, +19.3, +5.6 ps
     - +24.2, +13.6, +6.7 ps (``stop5_ej_req_ready``)
   * - Output setup in shift, SS
     - not read (-3.5 ps on the trial)
     - +24.3 ps (``u_stop3/scan_out[13]`` to ``scan_out[55]``)
   * - Cells, utilization
     - 25,853 placed, 54.2%
     - 6,152 at synthesis, 25,959 placed, 2,392.4 um2; 54.2%
   * - Power, IR drop
     - 248.17 mW, 1.419%
     - 248.23 mW, 1.419% on VDD, 1.357% on VSS
   * - Every other check
     - pass
     - pass, including DRC, LVS, routing (0 markers), clocks, gate-level bench (24 of 24),
       mutants and levels

.. image:: 2026-12-29-top-run-21.png
   :alt: The top of run 21 after its finish stage

Own checks and hand-off
-----------------------

Own checks on the final layout: FAIL, on flat timing only. Flat setup at SS read -0.4 ps in
func, capture and mbist (TNS -0.7 ps, two endpoints, both in stop 2), flat hold at FF +2.3 ps
(``stop5_ej_req_ready``). Clock skew 86.6 ps at SS and 64.6 ps at FF (limit 100); clock slew,
SLVT share (0%), utilization, scan shift (14 of 14 tile chains, 116 of 116 top chains), MBIST
(646 cycles a run) and the scan false paths (4 of 4 parts) pass. ``make handoff``: PASS in
416 s. ``make signoff``: FAIL (top record, own checks), 158 min.

.. code-block:: text

   flat_timing: FAIL worst setup -0.4 ps (func_SS), worst hold 2.3 ps (func_FF); 3 of 8 sessions failed, final layout, 275 s
     -0.4  stop2_ej_req_ready -> wire3935 -> eco_hold_cell_1 (BUFx2_ASAP7_75t_R) -> u_stop2/u_ej_req.u_output_gate.u_icg/ENA
     -0.3  stop2_inj_req_data[138] -> hold24876 (HB4xp67_ASAP7_75t_R) -> wire3911 -> u_stop2/u_inj_req.port_flit[138]/D

Setup at SS on the eject-ready inputs, sign-off's (tile views) against flat timing (tile
netlists), read from sign-off's timing tables and from a flat session of the project's own on
the same netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Stop
     - Clock pin
     - ``ej_req_ready`` view, flat (ps)
     - ``ej_rsp_ready`` view, flat (ps)
   * - 0, 1, 6, 7
     - leaf buffer
     - +24.4 +23.6, +31.4 +30.6, +33.6 +32.5, +16.6 +15.7
     - +11.1 +10.2, +5.9 +5.1, +6.9 +5.8, +11.8 +10.8
   * - 2, 3, 4, 5
     - pad at the pin
     - +5.5 -0.4, +37.8 +31.3, +18.4 +12.2, +39.7 +33.7
     - +23.0 +16.9, +11.0 +4.9, +9.3 +3.2, +23.2 +17.0

Flat timing reads the padded tiles 5.2 to 6.5 ps worse than their views and the others 0.8 to
1.1 ps worse. The pad drives the tile's clock pin with a sharper edge than the tree's leaf
buffer, while the view's fixed clock edge was measured with the tree's. The ECO, which reads
the views, put a BUFx2 hold cell at ``u_stop2/ej_req_ready`` (view hold -0.4 ps before, +9.6
after, setup +15.8 ps estimated), and flat timing read that input -0.4 ps at SS and +15.0 ps
of hold at FF. ``5adab67`` puts the pads in front of the leaf buffer that drives each pair of
tiles, so every tile pin keeps the tree's edge.
