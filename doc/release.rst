Release 1.1
===========

Release 1.1 of Cayenne-RS is the commit tagged ``release-1.1``. Its RTL is that of
``98a09f4``, which carries two repairs over release 1.0: a core reset just before the capture of
``MBIST_STATUS`` no longer reads a failed run as passed (``798ca38``), and a stop no longer
reserves two owned slots in a row when starvation passes from one class to the other
(``98a09f4``). Each repair has a testbench case that fails on the RTL before it.

Its layout is the one built by top run 24, ``make signoff`` in a clean clone of ``a888b64``
whose build folder was seeded with the databases of top run 21. The tile of that layout was
built from an empty folder in top run 20 (``b8b59c9``) and the top up to its ECO in top run 21
(``ab58f38``); the flow inputs of those stages are the same at ``a888b64``, so make reran only
the top's flat ECO stage, its finish stage, both sign-offs, the own checks and the hand-off.
No ``make signoff`` from an empty build folder has yet made this layout in one run, so the
layout is not yet signed off in the sense of the requirements, which ask for one ``make
signoff`` run that passes at both levels with every own check.

In top run 24 the tile passed sign-off and the top passed every check but its record, which
still held release 1.0's figures. The record was renewed from that run (``signoff run
--record``, ``c40ca0e``), and ``signoff run --release`` at ``c40ca0e`` then passed on both
levels' databases: SIGNOFF PASS for ``cayenne_tile`` (28 passed) and for ``cayenne_top``
(30 passed, lock, levels and record included). The later commits up to the release change
records and documents only.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - What is in 1.1
   * - ``cayenne_tile``
     - The ring stop, hardened once (137.4 x 71.3 um, 34,450 cells placed), SIGNOFF PASS in top
       run 24 and with ``--release``
   * - ``cayenne_top``
     - Eight tiles, 40 receive-buffer SRAMs, wrap hops, MBIST, TAP and APB slave (636.8 x
       265.7 um, 25,959 cells placed), SIGNOFF PASS with ``--release`` on top run 24's databases
   * - RTL
     - ``rtl/`` and ``sim/`` as frozen at ``98a09f4``
   * - Flow
     - ``make signoff`` rebuilds both levels from a clean checkout to GDS, runs ``signoff`` on
       each, the own checks and ``make handoff``; from an empty folder at ``THREADS=8`` this
       took 318 min in top run 20
   * - Hand-off views (built, not committed)
     - For each level, from the final databases by ``make handoff`` into ``build/handoff``: the
       filled GDS (the top's with the tile's layout merged), the LEF abstract (supply pins on
       M6 for the tile, M9 for the top), netlists for simulation and for LVS, Liberty models at
       SS, TT and FF, SPEF, the SDC of each mode as sign-off read it, the ordered scan chain
       list and a manifest with each file's checksum, source and size
   * - Documents
     - Specification, interface, integration notes, test description, open risks, tile port
       budgets, top floorplan, coverage, protocol models and design review (README, Documents)

Hand-off views of top run 24
----------------------------

``make handoff`` at the end of top run 24 built these files (the manifest
``build/handoff/manifest.rst`` lists every file with its SHA-256), and its checks passed: each
LEF and GDS read back in OpenROAD and KLayout, every port on a pin of its side and layer, the
supply pins on M6 and M9, the eight tiles in the top's GDS cell for cell the tile's own layout,
and the SPEF and netlists equal to what sign-off read. The manifest gives the top's sign-off as
it stood in that run (SIGNOFF FAIL, on the record alone). The checks do not compare the LVS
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

- No ``make signoff`` from an empty build folder has made the release layout in one run, and
  the one run that made it (top run 24) failed the top's record, renewed after it.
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
