Runs
====

Each row is one run of the tile back end, at 4 threads. Setup is the worst slack at
SS and hold the worst at FF, both in ``func``, as the stage's own report or
sign-off gives them. Overflow is the global route's, DRC the detailed router's
markers, and area the utilization of cells and taps over the core. The records
beside this file give cause and fix for the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Placement
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 5d2d2ff
     - committed, density 0.70
     - global route, stopped
     - +0.3 (tree)
     - 0
     - 0.0 (tree)
     - 433
     - not run
     - 64%
     - 2026-12-24-tile-congestion.rst
   * - 2
     - a52805d
     - scratch, density 0.60, 12 chains
     - global route (scratch)
     - -75.7 (before repair)
     - -9,075
     - -35.1
     - 0, then 165 after repair
     - not run
     - 65%
     - 2026-12-24-tile-congestion.rst
   * - 3
     - dcbb7be
     - scratch, density 0.60
     - sign-off
     - -25.0
     - -141.7
     - -8.0
     - 0
     - 0
     - 65%
     - 2026-12-24-tile-signoff.rst
