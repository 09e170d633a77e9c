Flat ECO stage (top run 24)
===========================

``make signoff THREADS=8`` in a clean clone of ``a888b64``, launched by
``scripts/clean_signoff.sh`` at 08:08. Its build folder was seeded with top run 21's tile and
top databases. The clock correction at ``a888b64`` is run 21's again (``8688767`` reverts the
leaf pads of top run 23), so make found the inputs of every stage up to the ECO unchanged and
ran the new flat ECO stage, the finish stage, both sign-offs, the own checks and the hand-off.
The tile is top run 20's, built from an empty folder in a clean clone of ``b8b59c9``, and the
top up to its ECO is top run 21's (top run 20's up to detailed route).

Cause and fix
-------------

Top run 21 met every sign-off check of the top but its record, and the own flat timing check
missed setup at SS by 0.4 ps at two stop-2 endpoints. Sign-off and the ECO time the tiles by
their views, and at the tiles padded at their clock pins the views read setup 5 to 6 ps
higher than flat timing with the tiles' netlists (run 21's record). ``a888b64`` adds a flat
ECO stage between the ECO and the finish stage. It writes both levels' netlists and the
top's extraction, picks threshold swaps (RVT to the LVT twin, drawn alike) of top-level cells
on each path under 3 ps of flat setup at SS, and keeps a swap only where hold at FF through
the cell stays at 3 ps or more. The routes are untouched.

.. code-block:: text

   flat: setup at SS -0.4 ps before the swaps
   flat: hold at FF 2.3 ps before the swaps
   flat: eco_hold_cell_1 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, setup at SS -0.4 to 7.9 ps at u_stop2/u_ej_req.u_output_gate.u_icg/ENA, hold at FF 12.5 ps through it
   flat: hold24876 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, setup at SS -0.3 to 41.0 ps at u_stop2/u_inj_req.port_flit[138]$_DFF_P_/D, hold at FF 62.2 ps through it
   flat: 2 swaps kept; hold at FF 2.3 ps after them

The stage took about 6 minutes. Before it was added, the same script run on run 21's ECO
database by hand chose the same two swaps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 21
     - Top run 24
   * - Tile sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Top sign-off
     - SIGNOFF FAIL, 29 passed; record failed
     - SIGNOFF FAIL, 29 passed; record failed (cell area 2,392.4 um2 against release 1.0's
       2,251.2, tolerance 45)
   * - Top setup SS, TT, FF
     - +4.8, +123.6, +184.8 ps
     - +5.9 (``stop1_ej_rsp_ready``), +123.6, +184.8 ps
   * - Top hold SS, TT, FF
     - +24.2, +13.6, +6.7 ps
     - +24.2, +13.6, +6.7 ps (``stop5_ej_req_ready``)
   * - Flat timing (own check)
     - FAIL, setup -0.4 ps at SS, hold +2.3 ps at FF
     - PASS, setup +3.2 ps at SS, hold +2.3 ps at FF, 8 of 8 sessions
   * - Cells, area, power, IR
     - 25,959 placed, 2,392.4 um2, 248.23 mW, 1.419%
     - 25,959 placed, 2,392.4 um2, 248.23 mW, 1.419% on VDD and 1.357% on VSS

Own checks on the final layout: PASS. Flat timing as above; clock skew 86.6 ps at SS and
64.6 ps at FF (limit 100); clock slew, SLVT share (0%), utilization (tile 58.7%, top 54.2%);
scan shift 14 of 14 tile chains and 116 of 116 top chains; MBIST 646 cycles a run; scan false
paths 4 of 4 parts proved. ``make handoff``: PASS in 407 s. ``make signoff``: FAIL (the top's
record), 94 min.

Record and release
------------------

``signoff run signoff/cayenne_top.toml --record`` on the same databases, in a second clone of
``a888b64``: the first attempt, started while the tile's sign-off of this run was still
running, failed levels ("no run of its own has judged this GDS") and wrote a power of
67.5 mW, without the tiles; it was discarded. The second, after the tile's sign-off, passed
(SIGNOFF PASS, 29 passed, record written and not compared), and its rows are committed in
``c40ca0e``. ``signoff run --release`` at ``c40ca0e`` on the same databases, each level with
its own output folder: ``cayenne_tile`` SIGNOFF PASS, 28 passed; ``cayenne_top`` SIGNOFF PASS,
30 passed (lock, levels and record included).

.. image:: 2026-12-29-top-run-24.png
   :alt: The top of run 24 after its finish stage
