Make signoff with the two RTL repairs (top runs 17 and 18)
=========================================================

Both runs are ``make signoff THREADS=8`` in a clean clone beside the project's checkout,
launched by ``scripts/clean_signoff.sh``, on the RTL of ``98a09f4`` (the MBIST fail bits kept
through a core reset, ``798ca38``, and the reservation toggle set only at owned slots,
``98a09f4``).

Top run 17 (``98a09f4``)
------------------------

Launched at 15:40. The tile was built in 61 min. Its sign-off failed one check:

.. list-table::
   :header-rows: 1

   * - ``cayenne_tile`` sign-off (``build/own/signoff_tile.log``)
     - Result
   * - Verdict
     - SIGNOFF FAIL, 27 passed; failed: clocks; not applicable: frozen, macros, antenna,
       rebuilt, levels, faults
   * - clocks
     - slew at TT 73.9 ps against 60 at ``ej_rsp_tag[0]$_SDFFE_PN0P_/CLK`` in func, shift and
       capture, 1 of 7,894 pins over
   * - record
     - passed, 18 of 18 (against the figures of top run 16)
   * - Setup SS, TT, FF (func and capture)
     - +15.6, +107.0, +159.7 ps (top run 16: +18.5, +109.3, +159.9)
   * - Hold SS, TT, FF
     - +22.4, +13.7, +6.9 ps
   * - Cells, area, power, IR
     - 24,398 at synthesis (was 24,383), 34,475 placed; 5,457.1 um2 (58.4% of the core);
       22.64 mW; 0.277% on VDD
   * - gatesim, bench, mutants, coverage
     - pass (24 of 24 gate-level runs, the new cases included)

.. image:: 2026-12-28-top-run-17-tile.png
   :alt: The tile of top run 17 after its finish stage

Cause. Sink clustering put the register on leaf ``clknet_leaf_82_clk_regs`` 37.3 um from its
leaf buffer, beside three sinks 5 to 19 um away. The tree stage's estimate read 24.9 ps for the
worst clock pin, and the register stayed in place through every later stage. Eleven sinks of
the tile sat more than 20 um from their leaf buffer. Fix (``cab7aab``): after
``clock_tree_synthesis`` the tree stage moves such a sink to the nearest leaf buffer of the same
tree when that is less than half as far; on this run's tree it moves 10 sinks (the register to
a leaf 5.9 um away) and keeps one clock gate at 26.0 um.

The top of run 17 went on, on this tile, at a lower priority (nice 15), to show the top on the
repaired RTL.

Top run 18 (``cab7aab``)
------------------------

Launched at 17:06. The tree stage moved the same 10 sinks (worst clock pin estimate 22.1 ps).
The tile's ECO stage stopped after 1,130 s: its first round routed clean and left setup
-12.8 ps at SS on 3 endpoints, and the second round's ``repair_timing -setup`` stopped with a
segmentation fault of OpenROAD in the buffer-removal move (``UnbufferMove``,
``estimateSlewsAfterBufferRemoval``). Fix (``057c417``): the later rounds pass
``-skip_buffer_removal``.

Run 18a continues run 18's clone, checked out at ``057c417``, with ``make signoff`` from the
tile's ECO stage on (the stages before it are unchanged and were kept); it is not one
uninterrupted run from a clean clone. It was launched at 18:10 while run 18's own ``make`` was
still in its last steps (sign-off, own checks and hand-off on the missing databases, until
18:18); those wrote only into the sign-off, own-check and hand-off folders, which run 18a
writes again, and the two share ``make.log``.

Run 18a's tile ECO: the first round ended as run 18's (setup -12.8 ps at SS); the second
resized 3 cells and ended at setup +9.1 ps SS, +113.4 TT, +166.5 FF, hold +19.5, +9.6, +5.3 ps.
The tile's sign-off then passed:

.. list-table::
   :header-rows: 1

   * - ``cayenne_tile`` sign-off, run 18a
     - Result
   * - Verdict
     - SIGNOFF PASS, 28 passed (lock and record included); not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
   * - Setup SS, TT, FF (func and capture)
     - +10.2, +111.8, +164.6 ps
   * - Hold SS, TT, FF
     - +19.5, +9.7, +5.7 ps
   * - Cells, area, power, IR
     - 24,398 at synthesis, 34,218 placed; 5,429.3 um2 of cells over the 9,346.1 um2 core
       (58.1%), die 9,792.2 um2; 22.59 mW; 0.278% (1.95 mV) on VDD
   * - record
     - passed, 18 of 18, against top run 16's figures (setup +10.2 against +18.5 ps, within
       17.8)
   * - gatesim, bench, mutants, coverage
     - pass (24 of 24 gate-level runs; mutants 30 of 30 and 20 of 20 with the tile bench)

Tops of runs 17 and 18a, as far as they got
-------------------------------------------

Neither top reached its sign-off inside the session; both runs were ended with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 17 (tile with the one slow clock pin, nice 15)
     - Top run 18a
   * - Global route
     - 435 hold buffers; after repair setup at TT +108.0 ps
     - 953 hold buffers; after repair setup -32.7 ps at SS (worst path from ``core_rst_n`` into
       ``u_mbist.element[2]``), hold +22.4, +17.7, +10.0 ps
   * - Detailed route
     - 1 to 2 markers from count 14 to its last; the route stage's reroute of ``net9991`` left
       2, then 4, and the flow went on
     - 0 markers after 26 counts in about 30 min (33,795, 6,122, 4,557, 197, 120, 26, 26, 3,
       3, 2 ... 1, 0)
   * - Clock correction and ECO
     - clock stage 30 edits; ECO round 1 setup -18.8 ps at SS, hold +10.0 ps at FF; round 2 in
       its detailed route when ended
     - clock stage running when ended

Not run on either top: the ECO's end, the finish stage, the top's sign-off, the own checks and
the hand-off views. The next ``make signoff`` from a clean clone of the current commit is the
run that can close this.
