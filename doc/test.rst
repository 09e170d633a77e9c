Test: scan and memory BIST
==========================

Cayenne-RS is tested in two ways. Every flop of the core and APB clock domains is a mux-D scan
flop on one of 116 chains, which the tester loads and unloads through the ``scan_in`` and
``scan_out`` ports. The 40 receive-buffer SRAMs (``fakeregfile_64x64``) are tested by a March C-
controller inside the block, which the tester starts and reads through the IEEE 1149.1 TAP. The
two share no port except the clocks and resets. This document gives what a test engineer needs
for both, and the simulations of both on the final netlists. Figures marked with a run come from
top run 24, ``make signoff THREADS=8`` in a clean clone of commit ``a888b64`` whose build folder
was seeded with top run 21's tile and top databases, so that make reran only the top's flat ECO
and finish stages, both sign-offs, the own checks and the hand-off. Top run 25, one ``make
signoff`` from an empty build folder at ``9c45fd5``, made every database of both levels again
byte for byte, and its own checks gave the same results.

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Use in test
   * - ``test_mode``
     - in
     - 1 for scan shift and capture. It bypasses the two reset synchronizers. 0 for MBIST.
   * - ``scan_en``
     - in
     - 1 in shift: every scan flop takes ``SI`` and every clock gate is open. 0 in capture.
   * - ``scan_in[115:0]``, ``scan_out[115:0]``
     - in, out
     - One bit a chain. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
   * - ``core_clk``
     - in
     - Shift and capture clock of the core domain, and the MBIST clock
   * - ``apb_clk``
     - in
     - Shift and capture clock of the APB side of the register slave (39 scan flops on chain 112)
   * - ``core_rst_n``, ``apb_rst_n``
     - in
     - Held high in shift. In capture they reach the flops directly (see Reset in test mode).
   * - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, out
     - MBIST start and result. In scan test ``tap_trst_n`` is held low and ``tap_tck`` still.

Scan
----

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 22 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - Notes
   * - shift
     - 1
     - 1
     - 10 ns period (see below)
     - ``apb_clk`` must be driven with the same waveform as ``core_clk``
   * - capture
     - 1
     - 0
     - 888.888 ps (at speed)
     - ``apb_clk`` at 10 ns, asynchronous to ``core_clk``
   * - function
     - 0
     - 0
     - 888.888 ps
     -
   * - MBIST
     - 0
     - 0
     - 888.888 ps
     - started through the TAP

``test_mode`` is set before a test and held through it. ``scan_en`` may change only while the
clocks run at the shift period. The tiles' scan enable needs up to about 760 ps of setup at the
slow corner in their timing view (top run 24), so it must settle at least one shift period before
the first capture pulse, and launch-off-shift at speed is not supported. The constraints time
every mode at the slow, typical and fast corners, and sign-off's timing passed all four modes on
top run 24.

In shift, chain 112 crosses from ``core_clk`` to ``apb_clk`` and back through lockup latches, and
the constraints time the two clocks as one clock there. The tester must therefore pulse both
together. In capture the two domains are asynchronous, and their crossings are bounded rather than
timed as synchronous paths, so a pattern must not launch on one clock and capture on the other.

Shift clock
~~~~~~~~~~~

Shift runs at 100 MHz: the specification (Clocks, resets and modes), the constraints, sign-off's
``shift`` mode and the scan shift simulation below all use a 10 ns period for ``core_clk``. A
slower shift clock keeps every timed check, since setup only gains and hold does not depend on
the period.

In shift, a scan input may change from 0 to 4 ns after a rising edge of ``core_clk`` and is taken
at the next rising edge. A scan output is valid from 6 ns after a rising edge until the next
rising edge (4 ns output budget at the 10 ns period). Both budgets count from the clock as it
reaches the block's registers, whose latency from the ``core_clk`` pin is given in the integration
notes (Clocks). A tile chain's output changes after the falling edge, when its end latch opens,
and a chain of the top's own after the rising edge, so one strobe late in the low phase suits all
116 chains.

Chains
~~~~~~

Chains 0 to 111 are the tiles' own, 14 per tile: stop ``n`` holds chains ``14n`` to ``14n+13``,
and chain ``14n+k`` of the top is chain ``k`` of tile ``u_stop<n>``. Chains 112 to 115 hold the
top's 541 scan flops. Every chain sits on ``core_clk``, except that chain 112 carries the 39 flops
of the APB side on ``apb_clk``.

A lockup latch (``DLLx1``, transparent while its clock is low) closes every tile chain beside the
tile's ``scan_out`` pin. It is clocked by the tile's ungated register clock, so the hop to the next
block gains half a cycle of hold margin. In the top's own chains a lockup latch sits wherever two consecutive
cells differ in clock or in branch of the clock tree as the stitching saw it (the west column,
the east column, or one stop's region). It is clocked like the cell before it. Lockup latches do
not add a shift cycle, and they are not counted as scan cells.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Chains
     - Scan cells (top run 24)
     - Lockup latches
   * - 0 to 111 (tiles)
     - 562 or 563
     - one each, at the chain end
   * - 112
     - 135
     - 4: ``core_clk`` to ``apb_clk`` after cell 1, ``apb_clk`` to ``core_clk`` after cell 40,
       and two changes of branch after cells 59 and 128
   * - 113, 114
     - 135
     - 2 each, at changes of branch
   * - 115
     - 136
     - 2, at changes of branch

In all, the 116 chains hold 63,581 scan cells (7,880 in each tile and 541 in the top) and 122
lockup latches.

The table below is written by ``scripts/handoff/scan_chains.py`` (file ``summary.rst`` of its
output) from the final netlists of top run 24, and is replaced as a whole
when the figures are refreshed. "Lockup after cell" counts scan cells from ``scan_in``, "Tile or
top units" names the tile a chain lies in or the top's units it passes (``top`` stands for flops
named after top-level nets, such as the APB crossing's request and answer registers), and "Flush"
is the polarity of a pattern shifted from ``scan_in`` to ``scan_out``.

=====  ============  =============  =====  =======  =================  =================  =============================================================  ========
Chain  scan_in       scan_out       Cells  Lockups  Lockup after cell  Clocks             Tile or top units                                              Flush
=====  ============  =============  =====  =======  =================  =================  =============================================================  ========
0      scan_in[0]    scan_out[0]    562    1        end                core_clk           u_stop0                                                        true
1      scan_in[1]    scan_out[1]    563    1        end                core_clk           u_stop0                                                        inverted
2      scan_in[2]    scan_out[2]    563    1        end                core_clk           u_stop0                                                        inverted
3      scan_in[3]    scan_out[3]    563    1        end                core_clk           u_stop0                                                        inverted
4      scan_in[4]    scan_out[4]    563    1        end                core_clk           u_stop0                                                        inverted
5      scan_in[5]    scan_out[5]    563    1        end                core_clk           u_stop0                                                        inverted
6      scan_in[6]    scan_out[6]    563    1        end                core_clk           u_stop0                                                        inverted
7      scan_in[7]    scan_out[7]    562    1        end                core_clk           u_stop0                                                        true
8      scan_in[8]    scan_out[8]    563    1        end                core_clk           u_stop0                                                        inverted
9      scan_in[9]    scan_out[9]    563    1        end                core_clk           u_stop0                                                        inverted
10     scan_in[10]   scan_out[10]   563    1        end                core_clk           u_stop0                                                        inverted
11     scan_in[11]   scan_out[11]   563    1        end                core_clk           u_stop0                                                        inverted
12     scan_in[12]   scan_out[12]   563    1        end                core_clk           u_stop0                                                        inverted
13     scan_in[13]   scan_out[13]   563    1        end                core_clk           u_stop0                                                        inverted
14     scan_in[14]   scan_out[14]   562    1        end                core_clk           u_stop1                                                        true
15     scan_in[15]   scan_out[15]   563    1        end                core_clk           u_stop1                                                        inverted
16     scan_in[16]   scan_out[16]   563    1        end                core_clk           u_stop1                                                        inverted
17     scan_in[17]   scan_out[17]   563    1        end                core_clk           u_stop1                                                        inverted
18     scan_in[18]   scan_out[18]   563    1        end                core_clk           u_stop1                                                        inverted
19     scan_in[19]   scan_out[19]   563    1        end                core_clk           u_stop1                                                        inverted
20     scan_in[20]   scan_out[20]   563    1        end                core_clk           u_stop1                                                        inverted
21     scan_in[21]   scan_out[21]   562    1        end                core_clk           u_stop1                                                        true
22     scan_in[22]   scan_out[22]   563    1        end                core_clk           u_stop1                                                        inverted
23     scan_in[23]   scan_out[23]   563    1        end                core_clk           u_stop1                                                        inverted
24     scan_in[24]   scan_out[24]   563    1        end                core_clk           u_stop1                                                        inverted
25     scan_in[25]   scan_out[25]   563    1        end                core_clk           u_stop1                                                        inverted
26     scan_in[26]   scan_out[26]   563    1        end                core_clk           u_stop1                                                        inverted
27     scan_in[27]   scan_out[27]   563    1        end                core_clk           u_stop1                                                        inverted
28     scan_in[28]   scan_out[28]   562    1        end                core_clk           u_stop2                                                        true
29     scan_in[29]   scan_out[29]   563    1        end                core_clk           u_stop2                                                        inverted
30     scan_in[30]   scan_out[30]   563    1        end                core_clk           u_stop2                                                        inverted
31     scan_in[31]   scan_out[31]   563    1        end                core_clk           u_stop2                                                        inverted
32     scan_in[32]   scan_out[32]   563    1        end                core_clk           u_stop2                                                        inverted
33     scan_in[33]   scan_out[33]   563    1        end                core_clk           u_stop2                                                        inverted
34     scan_in[34]   scan_out[34]   563    1        end                core_clk           u_stop2                                                        inverted
35     scan_in[35]   scan_out[35]   562    1        end                core_clk           u_stop2                                                        true
36     scan_in[36]   scan_out[36]   563    1        end                core_clk           u_stop2                                                        inverted
37     scan_in[37]   scan_out[37]   563    1        end                core_clk           u_stop2                                                        inverted
38     scan_in[38]   scan_out[38]   563    1        end                core_clk           u_stop2                                                        inverted
39     scan_in[39]   scan_out[39]   563    1        end                core_clk           u_stop2                                                        inverted
40     scan_in[40]   scan_out[40]   563    1        end                core_clk           u_stop2                                                        inverted
41     scan_in[41]   scan_out[41]   563    1        end                core_clk           u_stop2                                                        inverted
42     scan_in[42]   scan_out[42]   562    1        end                core_clk           u_stop3                                                        true
43     scan_in[43]   scan_out[43]   563    1        end                core_clk           u_stop3                                                        inverted
44     scan_in[44]   scan_out[44]   563    1        end                core_clk           u_stop3                                                        inverted
45     scan_in[45]   scan_out[45]   563    1        end                core_clk           u_stop3                                                        inverted
46     scan_in[46]   scan_out[46]   563    1        end                core_clk           u_stop3                                                        inverted
47     scan_in[47]   scan_out[47]   563    1        end                core_clk           u_stop3                                                        inverted
48     scan_in[48]   scan_out[48]   563    1        end                core_clk           u_stop3                                                        inverted
49     scan_in[49]   scan_out[49]   562    1        end                core_clk           u_stop3                                                        true
50     scan_in[50]   scan_out[50]   563    1        end                core_clk           u_stop3                                                        inverted
51     scan_in[51]   scan_out[51]   563    1        end                core_clk           u_stop3                                                        inverted
52     scan_in[52]   scan_out[52]   563    1        end                core_clk           u_stop3                                                        inverted
53     scan_in[53]   scan_out[53]   563    1        end                core_clk           u_stop3                                                        inverted
54     scan_in[54]   scan_out[54]   563    1        end                core_clk           u_stop3                                                        inverted
55     scan_in[55]   scan_out[55]   563    1        end                core_clk           u_stop3                                                        inverted
56     scan_in[56]   scan_out[56]   562    1        end                core_clk           u_stop4                                                        true
57     scan_in[57]   scan_out[57]   563    1        end                core_clk           u_stop4                                                        inverted
58     scan_in[58]   scan_out[58]   563    1        end                core_clk           u_stop4                                                        inverted
59     scan_in[59]   scan_out[59]   563    1        end                core_clk           u_stop4                                                        inverted
60     scan_in[60]   scan_out[60]   563    1        end                core_clk           u_stop4                                                        inverted
61     scan_in[61]   scan_out[61]   563    1        end                core_clk           u_stop4                                                        inverted
62     scan_in[62]   scan_out[62]   563    1        end                core_clk           u_stop4                                                        inverted
63     scan_in[63]   scan_out[63]   562    1        end                core_clk           u_stop4                                                        true
64     scan_in[64]   scan_out[64]   563    1        end                core_clk           u_stop4                                                        inverted
65     scan_in[65]   scan_out[65]   563    1        end                core_clk           u_stop4                                                        inverted
66     scan_in[66]   scan_out[66]   563    1        end                core_clk           u_stop4                                                        inverted
67     scan_in[67]   scan_out[67]   563    1        end                core_clk           u_stop4                                                        inverted
68     scan_in[68]   scan_out[68]   563    1        end                core_clk           u_stop4                                                        inverted
69     scan_in[69]   scan_out[69]   563    1        end                core_clk           u_stop4                                                        inverted
70     scan_in[70]   scan_out[70]   562    1        end                core_clk           u_stop5                                                        true
71     scan_in[71]   scan_out[71]   563    1        end                core_clk           u_stop5                                                        inverted
72     scan_in[72]   scan_out[72]   563    1        end                core_clk           u_stop5                                                        inverted
73     scan_in[73]   scan_out[73]   563    1        end                core_clk           u_stop5                                                        inverted
74     scan_in[74]   scan_out[74]   563    1        end                core_clk           u_stop5                                                        inverted
75     scan_in[75]   scan_out[75]   563    1        end                core_clk           u_stop5                                                        inverted
76     scan_in[76]   scan_out[76]   563    1        end                core_clk           u_stop5                                                        inverted
77     scan_in[77]   scan_out[77]   562    1        end                core_clk           u_stop5                                                        true
78     scan_in[78]   scan_out[78]   563    1        end                core_clk           u_stop5                                                        inverted
79     scan_in[79]   scan_out[79]   563    1        end                core_clk           u_stop5                                                        inverted
80     scan_in[80]   scan_out[80]   563    1        end                core_clk           u_stop5                                                        inverted
81     scan_in[81]   scan_out[81]   563    1        end                core_clk           u_stop5                                                        inverted
82     scan_in[82]   scan_out[82]   563    1        end                core_clk           u_stop5                                                        inverted
83     scan_in[83]   scan_out[83]   563    1        end                core_clk           u_stop5                                                        inverted
84     scan_in[84]   scan_out[84]   562    1        end                core_clk           u_stop6                                                        true
85     scan_in[85]   scan_out[85]   563    1        end                core_clk           u_stop6                                                        inverted
86     scan_in[86]   scan_out[86]   563    1        end                core_clk           u_stop6                                                        inverted
87     scan_in[87]   scan_out[87]   563    1        end                core_clk           u_stop6                                                        inverted
88     scan_in[88]   scan_out[88]   563    1        end                core_clk           u_stop6                                                        inverted
89     scan_in[89]   scan_out[89]   563    1        end                core_clk           u_stop6                                                        inverted
90     scan_in[90]   scan_out[90]   563    1        end                core_clk           u_stop6                                                        inverted
91     scan_in[91]   scan_out[91]   562    1        end                core_clk           u_stop6                                                        true
92     scan_in[92]   scan_out[92]   563    1        end                core_clk           u_stop6                                                        inverted
93     scan_in[93]   scan_out[93]   563    1        end                core_clk           u_stop6                                                        inverted
94     scan_in[94]   scan_out[94]   563    1        end                core_clk           u_stop6                                                        inverted
95     scan_in[95]   scan_out[95]   563    1        end                core_clk           u_stop6                                                        inverted
96     scan_in[96]   scan_out[96]   563    1        end                core_clk           u_stop6                                                        inverted
97     scan_in[97]   scan_out[97]   563    1        end                core_clk           u_stop6                                                        inverted
98     scan_in[98]   scan_out[98]   562    1        end                core_clk           u_stop7                                                        true
99     scan_in[99]   scan_out[99]   563    1        end                core_clk           u_stop7                                                        inverted
100    scan_in[100]  scan_out[100]  563    1        end                core_clk           u_stop7                                                        inverted
101    scan_in[101]  scan_out[101]  563    1        end                core_clk           u_stop7                                                        inverted
102    scan_in[102]  scan_out[102]  563    1        end                core_clk           u_stop7                                                        inverted
103    scan_in[103]  scan_out[103]  563    1        end                core_clk           u_stop7                                                        inverted
104    scan_in[104]  scan_out[104]  563    1        end                core_clk           u_stop7                                                        inverted
105    scan_in[105]  scan_out[105]  562    1        end                core_clk           u_stop7                                                        true
106    scan_in[106]  scan_out[106]  563    1        end                core_clk           u_stop7                                                        inverted
107    scan_in[107]  scan_out[107]  563    1        end                core_clk           u_stop7                                                        inverted
108    scan_in[108]  scan_out[108]  563    1        end                core_clk           u_stop7                                                        inverted
109    scan_in[109]  scan_out[109]  563    1        end                core_clk           u_stop7                                                        inverted
110    scan_in[110]  scan_out[110]  563    1        end                core_clk           u_stop7                                                        inverted
111    scan_in[111]  scan_out[111]  563    1        end                core_clk           u_stop7                                                        inverted
112    scan_in[112]  scan_out[112]  135    4        1, 40, 59, 128     core_clk, apb_clk  top, u_apb, u_cfg, u_collar0, u_reset, u_mbist, u_collar1      inverted
113    scan_in[113]  scan_out[113]  135    2        77, 132            core_clk           u_mbist, top, u_reset, u_collar1, u_collar2, u_collar3         inverted
114    scan_in[114]  scan_out[114]  135    2        50, 105            core_clk           u_collar3, u_reset, u_collar4, u_collar5                       inverted
115    scan_in[115]  scan_out[115]  136    2        23, 82             core_clk           u_collar5, u_collar6, u_reset, top, u_mbist, u_cfg, u_collar7  true
=====  ============  =============  =====  =======  =================  =================  =============================================================  ========

The cell-by-cell order of each chain comes from the same generator, which reads the two final
netlists, follows every chain from its ``scan_in`` port through buffers, inverters, lockup latches
and the tiles' ``scan_in`` and ``scan_out`` pins, and fails on a chain that is broken, forks, loops
or leaves a scan cell out::

    python3 scripts/handoff/scan_chains.py --top-netlist TOP.v --tile-netlist TILE.v --out DIR

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File in ``DIR``
     - Contents
   * - ``chains/chain_NNN.csv``
     - One row per element of chain ``NNN`` from ``scan_in`` to ``scan_out``: position, the order
       in which its bit leaves, kind (scan cell, lockup latch or inverter), instance (tile cells as
       ``u_stop<n>/<cell>``), master, tile, clock, and the load and unload polarity of the cell
   * - ``lockups.csv``
     - Every lockup latch with its clock, the phase in which it is transparent, the cells before
       and after it and their clocks
   * - ``summary.csv``, ``summary.rst``
     - One line a chain, as in the table above

On top run 24 it reported ``116 chains, 63581 scan cells, 122 lockup latches, 8 tiles, lengths 135
to 563``. On top run 16 its order agreed cell for cell with the flow's stitching reports of both
levels, and its flush polarity with the scan shift simulation, on all 116 chains.
``make handoff-test`` runs it on a small netlist with a known answer and on two bad ones (a cut
chain and a forked chain), which it must reject.

Bit order and polarity
~~~~~~~~~~~~~~~~~~~~~~

Positions count from ``scan_in``, so cell 1 takes the bit on ``scan_in`` and cell ``L`` of a chain
of ``L`` scan cells drives ``scan_out``. After a capture, the first bit the tester sees on
``scan_out`` (before the first shift edge) is cell ``L``'s, and each shift edge brings the next
cell towards ``scan_in``, so cell ``p`` leaves as bit ``L - p + 1``, after ``L - p`` shift edges.
Loading is the mirror image: after ``L`` shift edges, cell ``p`` holds the bit applied before
edge ``L - p + 1``.

``SDFHx1`` and its larger sizes have only an inverted output ``QN``. A scan cell stores the value
on its selected input (``SI`` in shift, ``D`` in capture) and drives its complement, so the data
is inverted once at every cell. Lockup latches and buffers do not invert, and an inverter on a
chain would, though none of the 116 chains of top run 24 has one. For cell ``p``:

- the value seen on ``scan_out`` is the cell's value inverted ``L - p + 1`` times, so the last
  cell is always seen inverted and the cell before it true,
- the value the cell takes is the bit on ``scan_in`` inverted ``p - 1`` times,
- a pattern flushed from ``scan_in`` comes out after ``L`` shift edges, inverted when ``L`` is odd.

The generator counts inverters as well as cells, reports the load and unload polarity of every
cell in ``chain_NNN.csv``, and the flush polarity of every chain in its summary. For example,
chain 0 (562 cells) returns a flush pattern true, and its last cell,
``u_stop0/u_inj_req.entry[1].flit[8]``, is the first bit out and reads inverted.

Reset in test mode
~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 the two reset synchronizers are bypassed: ``core_rst_n`` and
``apb_rst_n`` drive the reset logic directly, so the tester controls reset without the
synchronizers' two-cycle delay. Every scan flop resets synchronously, through its ``D`` logic, so
in shift the resets do nothing and are held high. In capture, ``core_rst_n`` at 0 clears the MBIST
controller at the first ``core_clk`` edge, the collars at the second (through their own reset
flops) and the tiles and the top's core logic at the third (through the two flops of the reset
pipeline). These pipeline flops are on the chains, so a pattern can also set each tile's reset
directly. ``apb_rst_n`` at 0 resets the APB side at the next ``apb_clk`` edge. The constraints
time both resets in capture as paths of one clock period, and sign-off's crossing check assumes
that the tester holds them steady through a capture.

The synchronizer flops themselves still clear asynchronously when their reset falls, whatever
``test_mode`` holds, but their outputs are not used in test mode. The TAP is not affected by
``test_mode``. It is held in reset by ``tap_trst_n`` at 0, which keeps the MBIST request and
``tap_tdo`` at 0 through scan test.

Cells not scanned
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Cells
     - Count (top run 24)
     - Reason
   * - TAP flops (``u_tap``, ``tap_tdo``, ``mbist_run_request``)
     - 72
     - On ``tap_tck``, and several with an asynchronous reset from ``tap_trst_n``. The TAP must
       work independently of scan, as IEEE 1149.1 expects. Held in reset during scan test.
   * - Reset synchronizers (``u_reset.u_core_sync``, ``u_reset.u_apb_sync``)
     - 4
     - Asynchronous clear, no scan twin in the library. Bypassed in test mode.
   * - SRAMs (``u_rb<n>.u_ram<m>``)
     - 40
     - Memories, tested by MBIST. Their read data reaches scan flops in the tiles, so a capture
       pattern must treat it as unknown unless the pattern writes the SRAM first.
   * - Clock gates (``ICGx1``)
     - 19 per tile
     - No state. Their test enable is ``scan_en``, which opens them in shift.
   * - Lockup latches (``DLLx1``)
     - 122
     - Part of the chains, but not scan cells

Memory BIST
-----------

TAP
~~~

The TAP follows IEEE 1149.1. ``tap_trst_n`` resets it asynchronously and releases it without a
synchronizer, so the controller follows TMS from the first rising TCK edge after release. TMS and
TDI are sampled on the rising edge of ``tap_tck``, and ``tap_tdo`` changes on the falling edge
(0 outside the Shift states, never tri-stated). ``tap_tck`` may run at up to 50 MHz, and the block
is timed at a 20 ns period.

The instruction register is 4 bits long and captures ``0101``. Test-Logic-Reset loads
``IDCODE``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Instruction
     - Code
     - DR length
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32
     - ``0x1CA75001``: version 1 (bits 31:28), part ``0xCA75`` (bits 27:12), manufacturer 0
       (bits 11:1, for integration to set), bit 0 at 1
   * - ``MBIST_RUN``
     - ``1000``
     - 1
     - The run request. Capture-DR loads its present value, Update-DR sets it to the shifted bit.
       A change from 0 to 1 starts a run.
   * - ``MBIST_STATUS``
     - ``1001``
     - 42
     - ``{fail[39:0], busy, done}``, bit 0 first (below)
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1
     - Captures 0

Every register shifts least significant bit first: the first bit on TDO is bit 0, and the first
bit given on TDI ends in bit 0 of a 4-bit instruction after four Shift-IR edges.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 16 18 66

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``done``
     - 1 once a run has finished, until the next run starts or a core reset
   * - 1
     - ``busy``
     - 1 while a run is in progress
   * - ``2 + 5s + m``
     - ``fail[5s + m]``
     - 1 when SRAM ``m`` of stop ``s`` failed. Read as 0 while ``done`` is 0.

``done`` and ``busy`` cross into TCK through separate synchronizers, so a capture in the last TCK
cycle of a run can show both or neither. The fail bits are captured only while the synchronized
``done`` is 1, when they no longer change: a core reset leaves them as they are, and only a run's
start clears them. A capture that meets a core reset therefore shows the run's result (``done`` 1
with its fail bits) or the reset's (every bit 0).

Fail bit map
~~~~~~~~~~~~

SRAMs 0 to 3 of a stop hold payload bits 63:0, 127:64, 191:128 and 255:192, and SRAM 4 holds the
16-bit header with its other 48 bits written as zero in function (all 64 bits are tested). The
table gives the fail bit of each SRAM, and its bit in ``MBIST_STATUS`` is that number plus 2.

.. list-table::
   :header-rows: 1

   * - Stop
     - ``u_ram0``
     - ``u_ram1``
     - ``u_ram2``
     - ``u_ram3``
     - ``u_ram4``
   * - 0 (``u_rb0``)
     - 0
     - 1
     - 2
     - 3
     - 4
   * - 1 (``u_rb1``)
     - 5
     - 6
     - 7
     - 8
     - 9
   * - 2 (``u_rb2``)
     - 10
     - 11
     - 12
     - 13
     - 14
   * - 3 (``u_rb3``)
     - 15
     - 16
     - 17
     - 18
     - 19
   * - 4 (``u_rb4``)
     - 20
     - 21
     - 22
     - 23
     - 24
   * - 5 (``u_rb5``)
     - 25
     - 26
     - 27
     - 28
     - 29
   * - 6 (``u_rb6``)
     - 30
     - 31
     - 32
     - 33
     - 34
   * - 7 (``u_rb7``)
     - 35
     - 36
     - 37
     - 38
     - 39

Starting a run and reading the result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is one or more TCK cycles. TMS and TDI are set while TCK is low and taken by the rising
edge that ends the cycle, and the state is the one the TAP is in during the cycle. The sequence
starts after ``tap_trst_n`` has been released (or after five cycles with TMS at 1).

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 20 44

   * - Cycles
     - TMS
     - TDI
     - State
     - Effect
   * - 1
     - 0
     - 0
     - Test-Logic-Reset
     - to Run-Test/Idle
   * - 2 to 5
     - 1, 1, 0, 0
     - 0
     - Idle, Select-DR, Select-IR, Capture-IR
     - the IR captures ``0101``
   * - 6 to 9
     - 0, 0, 0, 1
     - 0, 0, 0, 1
     - Shift-IR
     - ``MBIST_RUN`` (``1000``) shifted in, least significant bit first
   * - 10, 11
     - 1, 0
     - 0
     - Exit1-IR, Update-IR
     - the instruction takes effect on the falling edge in Update-IR
   * - 12 to 14
     - 1, 0, 0
     - 0
     - Idle, Select-DR, Capture-DR
     -
   * - 15
     - 1
     - 0
     - Shift-DR
     - the request bit, 0
   * - 16, 17
     - 1, 0
     - 0
     - Exit1-DR, Update-DR
     - the request is cleared on the falling edge in Update-DR
   * - 18 to 23
     - 1, 0, 0, 1, 1, 0
     - 0, 0, 0, 1, 0, 0
     - Idle to Update-DR, as in 12 to 17
     - the request rises on the falling edge in Update-DR (cycle 23), which starts the run
   * - 24 onwards
     - 0
     - 0
     - Run-Test/Idle
     - wait at least 1 us (50 cycles at 50 MHz)
   * - next 10
     - 1, 1, 0, 0, 0, 0, 0, 1, 1, 0
     - 0, 0, 0, 0, 1, 0, 0, 1, 0, 0
     - Idle to Update-IR, as in 2 to 11
     - ``MBIST_STATUS`` (``1001``) loaded
   * - next 3
     - 1, 0, 0
     - 0
     - Idle, Select-DR, Capture-DR
     - the status is captured on the rising edge that leaves Capture-DR
   * - next 42
     - 0 (1 in the last)
     - 0
     - Shift-DR
     - TDO gives ``done``, ``busy``, then ``fail[0]`` to ``fail[39]``, each valid from the falling
       edge of its cycle
   * - next 2
     - 1, 0
     - 0
     - Exit1-DR, Update-DR
     - back to Run-Test/Idle

Writing 0 first makes sure that the request rises even when it was left at 1 by an earlier run.
The same steps, with the same TAP driver, are what the top's testbench uses (``tb/cayenne_tb.sv``,
tasks ``tap_ir``, ``tap_dr`` and ``mbist_start``), and they were simulated on the final netlists
of top run 24 (below).

Run length and results
~~~~~~~~~~~~~~~~~~~~~~

The request crosses into ``core_clk`` through a two-flop synchronizer, and the run starts on the
third core edge after it rises. The controller is then busy for 646 core cycles (64 for the first
write element, 128 for each of the four read-and-write elements, 64 for the last read and 6 to
drain the compare pipeline), which is 574 ns at 1.125 GHz. ``done`` reaches TCK through two TCK
flops. A status capture from about 620 ns after the request rises therefore shows the result,
and the 1 us wait above leaves margin. MBIST runs on ``core_clk`` in function (``test_mode`` and
``scan_en`` at 0), at the functional period, which the ``mbist`` mode of the constraints times.
A rise of the request during a run, or while the core is in reset, is ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Situation
     - ``MBIST_STATUS``
     - Bits as shifted out of TDO
   * - No run since the core reset
     - ``0x00000000000``
     - 42 zeros
   * - Run in progress
     - ``0x00000000002``
     - 0, 1, then 40 zeros
   * - Run passed
     - ``0x00000000001``
     - 1, 0, then 40 zeros
   * - Run failed, for example SRAM 4 of stop 5
     - ``0x00080000001``
     - 1, 0, then a 1 in the 30th fail position (``fail[29]``)
   * - Run failed in SRAM 2 of every stop (the bench's planted fault)
     - ``0x08421084211``
     - ``fail`` reads ``0x2108421084``

``done`` stays as the run left it until the next run or a core reset, and the fail bits until the
next run; after a core reset they read as 0, with ``done``. A TAP reset clears neither.

Block behaviour during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run clears ``done`` and every fail bit, and holds the eight tiles and the top's core logic in
reset through the equal-depth reset pipeline, while the controller, the collars and the fail bits
stay out of that reset. Everything in the ring is discarded: the slots, inject queues, receive
buffers and credit pools restart empty, every pool size returns to 4 and ``STATUS.SIZES_RESET`` is
set. While the tiles are held, the agent ports show ``ready`` and ``valid`` low. An APB access
ends with ``apb_pslverr``, except that one already waiting when the run starts can still end
normally within 40 ns, because the APB side sees the core reset through a synchronizer. After the
run the tiles leave reset together, and software must clear ``SIZES_RESET`` and program the pool
sizes again (integration notes, Software). A TAP reset during a run does not stop it.

Simulations on the final netlists
---------------------------------

Both simulations are the project's own checks, run by ``make own-checks OWN_STAGE=final`` within
``make signoff`` on the final netlists of top run 24.
They run in Verilator with zero-delay models of the kit's cells (``scripts/own/cell_models.sh``)
and the project's SRAM model, so they show function, not timing.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What runs
     - Result on top run 24
   * - Scan shift, tile alone (``scripts/own/scan_shift.sh``)
     - ``scripts/own/scan_shift_tb.sv`` on the tile's netlist: ``scan_en`` at 1, a 10 ns clock,
       a random bit into every chain for 1,075 cycles (the longest chain plus 512). Each bit must
       leave ``scan_out`` after exactly its chain's length, inverted on a chain of odd length.
       ``scan_in`` changes and ``scan_out`` is read in the low phase.
     - 14 of 14 chains, 52 s
   * - Scan shift, top
     - The same bench on both netlists, with ``test_mode`` and ``scan_en`` at 1, ``apb_clk`` tied
       to ``core_clk``, both resets high and ``tap_trst_n`` low. Lengths of chains 112 to 115
       come from the flow's stitching report, the others from the tile's.
     - 116 of 116 chains, 816 s
   * - MBIST through the TAP (``scripts/own/mbist_gates.sh``)
     - The top's testbench case ``test=mbist`` (seed 6) on both netlists at the 0.8889 ns period:
       three runs under random traffic (a plain run, a second request during the run, a TAP reset
       during the run), each started and read through the TAP as above. The bench checks the
       fail bits, the hold at the agent ports, the APB errors and that traffic restarts.
     - pass, runs of 646, 646 and 646 cycles at the ports, build 448 s, run 61 s

Sign-off's gate-level simulation of top run 24 also ran all twelve testbench cases on the final
netlist, ``test=mbist`` and ``test=mbist_fault`` included (a stuck bit in SRAM 2 of every stop,
read as fail bits ``0x2108421084``), and passed. The project's bad-input cases (``make own-bad``)
plant one stuck SRAM bit under the plain MBIST run and a wrong chain length under the scan shift
check, and each check must fail on them. Not run: capture with test patterns, any automatic test
pattern generation or fault coverage, a simulation with cell and wire delays, and the power drawn
in shift. These are listed in the risks document (Test).
