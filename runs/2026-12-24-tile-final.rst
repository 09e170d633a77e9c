Tile routed from the committed flow
===================================

This run rebuilt ``cayenne_tile`` from the committed flow (``make tile-final``) after the
placement density went to 0.60 and the eject ports' source and tag gained their reset, and then
ran ``signoff run signoff/cayenne_tile.toml -j 6`` in full. The flow is that of commit 4614772
and the RTL that of 5d6342a. Detailed routing took 29 minutes, and the sign-off run 23.

.. image:: 2026-12-24-tile-final.png

The run ended in SIGNOFF FAIL with 21 checks passed, among them placement, structure (with the
new allow entries), grid, routing (no violation), DRC, LVS, equivalence, crossings, coverage,
mutants, power and gatesim. Gatesim passes now that the collar's power-up assertion is gone.
The misses::

   fail setup/func/SS: -0.067776 ns, consume_count[3] to u_slot_pipe.s2_data[232]; 31 of 15793 endpoints miss
   fail hold/func/FF: -0.004448 ns, request_head_data[74] to s1_data[125]/SI; 50 of 15793 endpoints miss
   fail slew/func/SS: 19 pins over; worst fanout5411/A 0.3824 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst _26513_/Y 25.99 fF (at most 23.04)
   fail drop/VDD: 0.40586 % (at most 0.4)
   fail port_skew/func/SS/core_clk: 0.044997 ns (at most 0.044444); 1 of 4858 port registers over

The cause is the same as in the first sign-off run: the final global route of the detailed step
is not the one that repair saw, so a few long nets into the slot pipe carry more wire than
repair allowed for, and the clocks move a little. The drop at one clock leaf is new, and comes
with the 65% utilization that hold repair leaves. The fix is a repair round on the extracted
parasitics of the routed database, as a scripted ECO stage, which is not written yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (scratch placement)
     - This run
   * - Setup at SS
     - -25.0 ps, 30 endpoints
     - -67.8 ps, 31 endpoints
   * - Hold at FF
     - -8.0 ps, 102 endpoints
     - -4.4 ps, 50 endpoints
   * - IR drop, VDD
     - 0.355%
     - 0.406%
   * - Utilization
     - 64.7%
     - 65.1%
   * - Power
     - 22.5 mW
     - 22.4 mW
   * - Clock skew in the tile
     - 74.6 ps
     - 79.4 ps
