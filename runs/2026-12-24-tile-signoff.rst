First routed tile and its sign-off run
======================================

This run took ``cayenne_tile`` from placement to GDS and through a full sign-off
run. It used the scripts of commit dcbb7be and the netlist of commit 7689223, on a
scratch placement with ``placement_density`` 0.60 instead of the committed 0.70
(see the congestion record of the same day), which commit 4614772 has since made
the setting. The RTL changed in commit 5d6342a, so this layout is one netlist
behind. The stage outputs in
``build/cayenne_tile`` (``5_cts.odb`` to ``final.gds``) are copies of that run, so
they do not follow the ``4_place.odb`` beside them until the density changes in the
settings. The synthesized netlist was checked to be the same file.

.. image:: 2026-12-24-tile-layout.png

Tree
----

The tree is built from ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5. With
three corners loaded, the tree builder stopped with CTS-0118, since it can't find a
layout for the dummy-load cell that it takes from a second corner's Liberty. Dummy
loads are therefore off. Registers still came within -36 and +23 ps of the mean at
SS, and clock-pin slew stayed under 22 ps at every corner.

Every input port needs about 30 ps of hold delay at FF, because its budget counts
from the mean arrival and no common clock path removes the derates. The scan hops
between flops on different leaves need up to 20 ps more. With only buffers, hold
repair inserted 8,148 cells at a 8 ps margin and legalization then failed at the
ring pins (DPL-0036). We freed ``HB3xp67`` and ``HB4xp67`` for this step only and
lowered the margin to 4 ps, which gave 4,026 cells and a legal placement. They take
the tile from 57% to 65%.

Routing
-------

Global route had no overflow (45.3% usage). Its parasitics read -34.4 ps of setup
at SS and -11.5 ps of hold at FF, which repair brought to +0.7 and +2.0 ps with 160
hold cells. The repaired placement, routed afresh in the detailed step, needed 11
extra congestion iterations to reach no overflow. The detailed router reached no
violations in ten passes (16,615 after the first), with 257 mm of wire and 414,733
vias. Fill covered all 240 rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Utilization
   * - Placement (ideal clocks)
     - +1.7
     -
     - 57%
   * - After the tree and repair
     - +4.3
     - +1.6
     - 65%
   * - Global route, before repair
     - -34.4
     - -11.5
     - 65%
   * - Global route, after repair
     - +0.7
     - +2.0
     - 65%
   * - Final global route
     - -13.3
     - -7.2
     - 65%
   * - Sign-off, extracted
     - -25.0
     - -8.0
     - 65%

Sign-off
--------

``signoff run signoff/cayenne_tile.toml -j 4 --out build/signoff/cayenne_tile`` ran
in full in 29 minutes and ended in SIGNOFF FAIL, with 22 checks passed. Placement,
grid, routing, DRC, LVS, equivalence, crossings, clocks, constraints, power (22.5 mW)
and IR passed. These failed::

   fail setup/func/SS: -0.025006 ns, s1_hdr[14] to u_slot_pipe.s2_data[240]; 30 of 15793 endpoints miss
   fail hold/func/FF: -0.008046 ns, u_ej_rsp.entry[1].flit[250] to u_ej_rsp.entry[0].flit[250]/SI; 102 miss
   fail slew/func/SS: 8 pins over; worst u_slot_pipe.s2_data[155]/D 0.383 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst _27043_/Y 25.54 fF (at most 23.04)
   fail latch: 14 latches not listed under [[allow]]
   fail constant_output: cfg_rdata[15], cfg_rdata[7]
   fail unread_input: rb_rdata[264], rb_rdata[268] to rb_rdata[271]
   fail gatesim: 24 of 24, cayenne_collar.v:120: Assertion failed in cayenne_tb.dut.u_collar3
   error record: runs/signoff.csv has no row for cayenne_tile

The setup, slew and capacitance misses share one cause. The final global route
differs from the one that repair saw, and a few long nets into the slot pipe now
end in 32 fF of wire (``place2034`` to ``s2_data[240]`` adds 98 ps of wire and
reaches the pin at 299 ps of slew). The hold misses are scan hops inside the
eject buffer whose clocks moved by the same change. A post-route round on the
extracted parasitics (repair, legalization, detailed route of the touched nets,
fill) is the next step and was not run for lack of time. The structure failures
are entries that ``signoff/cayenne_tile.toml`` does not yet allow. The gate-level
runs fail on the synthesized netlist as on the final one, at an assertion in the
top's MBIST collar, so they say nothing yet about the layout. No row was recorded
in ``runs/signoff.csv``, since the run is not clean. Every miss has its row in
``signoff/pending``.
