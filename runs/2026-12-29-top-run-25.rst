One make signoff from an empty build folder (top run 25)
========================================================

``make signoff THREADS=8`` in a clean clone of ``9c45fd5``, launched by
``scripts/clean_signoff.sh`` at 14:42 with an empty build folder. It built both levels from the
committed files to GDS, ran ``signoff`` on each, the own checks and the hand-off, without a
stop or a restart. RTL as at ``98a09f4`` (both repairs); flow as at ``a888b64`` (flat ECO
stage); the top's record as renewed in ``c40ca0e``.

Purpose
-------

Release 1.1's layout had been made by top run 24, whose build folder was seeded with earlier
runs' databases, and whose own top sign-off failed the record that was renewed after it. No
single ``make signoff`` from an empty folder had made that layout. This run is that one run.

Repeatability
-------------

``scripts/compare_builds.sh`` against top run 24's build, stage by stage: every database of
both levels is the same file, byte for byte.

.. code-block:: text

   PASS 13 stages of cayenne_tile identical
   PASS 15 stages of cayenne_top identical

So every figure of the layout is top run 24's (runs/2026-12-29-top-run-24.rst), and top run 24's
tile (top run 20) and top up to the ECO (top run 21) are what an empty build makes at this
commit.

Result
------

.. code-block:: text

   SIGNOFF PASS cayenne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cayenne_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff step: signoff run signoff/cayenne_top.toml -j 8 --out build/signoff/cayenne_top took 2463 s, exit 0
   flat_timing: PASS worst setup 3.2 ps (func_SS), worst hold 2.3 ps (func_FF); 8 sessions, final layout, 252 s
   clock_skew: PASS spread SS 86.6 ps, FF 64.6 ps (limit 100); 2 sessions, final layout, 194 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 25
   * - Tile sign-off
     - SIGNOFF PASS, 28 passed (lock and record included)
   * - Top sign-off
     - SIGNOFF PASS, 30 passed (lock, levels and record included; record 19 of 19 items)
   * - Top setup SS, TT, FF
     - +5.9 ps (every mode but shift; shift +24.3), +123.6, +184.8 ps
   * - Top hold SS, TT, FF
     - +24.2, +13.6, +6.7 ps
   * - Own checks
     - PASS: flat timing +3.2 ps setup at SS and +2.3 ps hold at FF (8 of 8 sessions); clock skew 86.6 ps at SS, 64.6 at FF; clock slew; SLVT 0% at both levels; utilization tile 58.7%, top 54.2%; scan shift 14 of 14 tile chains alone and 116 of 116 top chains; MBIST through the TAP, runs of 646 cycles; scan false paths 4 of 4 parts proved (2,192 s)
   * - Hand-off
     - PASS in 518 s; GDS sizes as top run 24 (tile 54.5 MB, top 135.9 MB; the files differ from top run 24 only in the GDS header date)
   * - Wall time
     - 354

Stage times: tile synthesis 14:42, tile final database 15:45 (63 min); top floorplan 15:46,
tree 16:27, global route 17:05, detailed route 18:11, ECO 19:01, flat ECO and finish 19:09;
top sign-off done 19:55, own checks 20:28, hand-off 20:36. make signoff: PASS, wall time 354 min.
