Release 1.1
===========

Release 1.1 of Cayenne-RS is the commit tagged ``release-1.1``. Its RTL is that of
``98a09f4``, which carries two repairs over release 1.0: a core reset just before the capture of
``MBIST_STATUS`` no longer reads a failed run as passed (``798ca38``), and a stop no longer
reserves two owned slots in a row when starvation passes from one class to the other
(``98a09f4``). Each repair has a testbench case that fails on the RTL before it.

Its layout is signed off by top run 25: one ``make signoff THREADS=8`` in a clean clone of
``9c45fd5`` with an empty build folder, which built both levels to GDS, gave SIGNOFF PASS for
``cayenne_tile`` (28 passed) and for ``cayenne_top`` (30 passed; lock, levels and record
included), passed every own check and ``make handoff``, in 354 min. Each of its databases is
byte for byte the one that top run 24 made, whose build was seeded with the databases of top
runs 20 and 21, and ``signoff run --release`` at ``c40ca0e`` passed on both levels of top run
24's databases: SIGNOFF PASS for ``cayenne_tile`` (28 passed) and for ``cayenne_top`` (30
passed). The later commits up to the release change records and documents only.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - What is in 1.1
   * - ``cayenne_tile``
     - The ring stop, hardened once (137.4 x 71.3 um, 34,450 cells placed), SIGNOFF PASS in top
       run 25 and with ``--release``
   * - ``cayenne_top``
     - Eight tiles, 40 receive-buffer SRAMs, wrap hops, MBIST, TAP and APB slave (636.8 x
       265.7 um, 25,959 cells placed), SIGNOFF PASS in top run 25 and with ``--release`` on
       top run 24's databases, which are the same
   * - RTL
     - ``rtl/`` and ``sim/`` as frozen at ``98a09f4``
   * - Flow
     - ``make signoff`` rebuilds both levels from a clean checkout to GDS, runs ``signoff`` on
       each, the own checks and ``make handoff``; from an empty folder at ``THREADS=8`` this
       took 354 min in top run 25
   * - Hand-off views (built, not committed)
     - For each level, from the final databases by ``make handoff`` into ``build/handoff``: the
       filled GDS (the top's with the tile's layout merged), the LEF abstract (supply pins on
       M6 for the tile, M9 for the top), netlists for simulation and for LVS, Liberty models at
       SS, TT and FF, SPEF, the SDC of each mode as sign-off read it, the ordered scan chain
       list and a manifest with each file's checksum, source and size
   * - Documents
     - Specification, interface, integration notes, test description, open risks, tile port
       budgets, top floorplan, coverage, protocol models and design review (README, Documents)

Hand-off views of top run 25
----------------------------

``make handoff`` at the end of top run 25 built these files (the manifest
``build/handoff/manifest.rst`` lists every file with its SHA-256), and its checks passed: each
LEF and GDS read back in OpenROAD and KLayout, every port on a pin of its side and layer, the
supply pins on M6 and M9, the eight tiles in the top's GDS cell for cell the tile's own layout,
and the SPEF and netlists equal to what sign-off read. The checks do not compare the LVS
netlist with the GDS, nor the Liberty models' arcs with sign-off's timing (risks document,
Hand-off views and chip integration).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - ``cayenne_tile`` (MB)
     - ``cayenne_top`` (MB)
   * - GDS, with fill
     - 54.5
     - 135.9
   * - LEF abstract
     - 0.36
     - 1.54
   * - Netlist for simulation, for LVS
     - 4.2, 7.7
     - 3.4, 21.6
   * - SPEF (one extraction, every corner)
     - 69.4
     - 66.1
   * - Liberty at SS, TT, FF
     - 2.3 each
     - 7.5 to 7.6
   * - SDC, one a mode and corner
     - 9 files, 1.0 each
     - 12 files, 3.8 to 4.2 each

The ordered scan chain list (116 chains, 6.7 MB) is written beside them by
``scripts/handoff/scan_chains.py``.

Known open items
----------------

Nothing is left in ``signoff/pending``. The risks document lists what sign-off and the own
checks pass with little room or do not look at. The main ones are these:

- The SRAM (``fakeregfile_64x64``) has a typical-only timing view, a fixed 1.0 mW of power and
  no layout, so every figure at its pins, the block's power and the top's IR drop are
  estimates.
- The eject-ready inputs have a narrow window: sign-off's setup at SS is +5.9 ps
  (``stop1_ej_rsp_ready``) and hold at FF +6.7 ps (``stop5_ej_req_ready``); flat timing
  passes by +3.2 ps of setup and +2.3 ps of hold.
- The tiles' timing views assume a fixed clock edge per corner. At a tile driven through a pad
  at its clock pin they read setup 5 to 6 ps higher than flat timing, which the flat ECO stage
  makes up for.
- The top's own Liberty models take their clock-to-output arcs from the latest paths at every
  corner.
- No test patterns, fault coverage, simulation with delays, dynamic IR drop or
  electromigration check.
