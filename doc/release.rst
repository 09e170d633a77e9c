Release 1.0
===========

Release 1.0 of Cayenne-RS is the commit that the README names as such. Its layout is the one
built by ``make signoff`` in a clean clone of ``89785c8`` (top run 16). The later commits up to
the release change records, documents, ``runs/signoff.csv`` and ``signoff/pending`` only, so the
release commit rebuilds that layout.

Its RTL is that of ``418604d``. The two repairs that came after it (``798ca38``, the MBIST fail
bits through a core reset; ``98a09f4``, the reservation toggle) are not in its layout, and no
layout that contains them is signed off yet (README, Status).

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - What is in 1.0
   * - ``cayenne_tile``
     - The ring stop, hardened once (137.4 x 71.3 um, 34,372 cells placed), SIGNOFF PASS in top
       run 16 and SIGNOFF PASS (28 checks) with ``--release``
   * - ``cayenne_top``
     - Eight tiles, 40 receive-buffer SRAMs, wrap hops, MBIST, TAP and APB slave (636.8 x
       265.7 um), SIGNOFF PASS in top run 16 and SIGNOFF PASS (30 checks) with ``--release``
   * - RTL
     - ``rtl/`` and ``sim/`` as frozen at ``418604d``
   * - Flow
     - ``make signoff`` rebuilds both levels from a clean checkout to GDS in about four and a half hours
       at ``THREADS=8``, runs ``signoff`` on each, the own checks and ``make handoff``
   * - Hand-off views (built, not committed)
     - For each level, from the signed-off databases by ``make handoff`` into
       ``build/handoff``: the filled GDS (the top's with the tile's layout merged), the LEF
       abstract (supply pins on M6 for the tile, M9 for the top), netlists for simulation and
       for LVS, Liberty models at SS, TT and FF, SPEF, the SDC of each mode as sign-off read it,
       the ordered scan chain list and a manifest with each file's checksum source and size
   * - Documents
     - Specification, interface, integration notes, test description, open risks, tile port
       budgets, top floorplan, coverage, protocol models and design review (README, Documents)

Hand-off views of top run 16
----------------------------

``make handoff`` at the end of top run 16 built these files from ``89785c8`` (the manifest
``build/handoff/manifest.rst`` lists every file with its SHA-256), and its 21 checks passed: each
LEF and GDS read back in OpenROAD and KLayout, every port on a pin of its side and layer, the
supply pins on M6 and M9, the eight tiles in the top's GDS cell for cell the tile's own layout,
and the SPEF and netlists equal to what sign-off read. They do not compare the LVS netlist with
the GDS, nor the Liberty models' arcs with sign-off's timing (risks document, Hand-off views and
chip integration).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - ``cayenne_tile`` (MB)
     - ``cayenne_top`` (MB)
   * - GDS, with fill
     - 55.0
     - 135.4
   * - LEF abstract
     - 0.36
     - 1.54
   * - Netlist for simulation, for LVS
     - 4.2, 7.7
     - 3.3, 21.5
   * - SPEF (one extraction, every corner)
     - 70.4
     - 64.5
   * - Liberty at SS, TT, FF
     - 2.3 each
     - 7.5 each
   * - SDC, one a mode and corner
     - 9 files, 1.0 each
     - 12 files, 4.1 to 4.3 each

The ordered scan chain list (116 chains, 6.7 MB) is written beside them by
``scripts/handoff/scan_chains.py``.

Known open items
----------------

Nothing is left in ``signoff/pending``. The risks document lists what sign-off and the own
checks pass with little room or do not look at. The main ones are these:

- The SRAM (``fakeregfile_64x64``) has a typical-only timing view, a fixed 1.0 mW of power and
  no layout, so every figure at its pins, the block's power and the top's IR drop are
  estimates.
- Flat timing passes by +0.8 ps of hold at FF, at an eject-ready input, whose hold and setup
  window is narrow.
- The tiles' timing views assume a fixed clock edge per corner, measured on top run 12's
  global route.
- The top's own Liberty models take their clock-to-output arcs from the latest paths at every
  corner.
- No test patterns, fault coverage, simulation with delays, dynamic IR drop or
  electromigration check.
