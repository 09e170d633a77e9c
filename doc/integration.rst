Integration notes
=================

``cayenne_top`` is delivered as a hard macro with its GDS, LEF, Liberty views (slow, typical and
fast), netlist, SPEF and the SDC for each mode. Twelve copies serve the twelve compute clusters.
Each copy is independent: it shares no signal with another except the clocks, the resets and the
test controls.

Placement and power
-------------------

The macro's agent pins are on its north edge (stops 0 to 3) and south edge (stops 4 to 7), in stop
order, and every other pin is on its west edge. Signal pins use layers up to M7. M8 and M9 inside
the macro carry only power, and the chip's VDD and VSS bumps must sit over it in a checkerboard at
a 50 um pitch, because the block's static IR budget (2.0% at the top and 0.4% in each tile, 2.4% at
peak power in all) assumes feeds at that pitch under every bump pad.

Clocks and resets
-----------------

``core_clk`` runs at 1.125 GHz in function and 10 MHz in scan shift. ``apb_clk`` (100 MHz) and
``tap_tck`` (50 MHz at most) are asynchronous to it and to each other. Every reset may be asserted
at any time without regard to any clock, and must be held low for at least 40 ns with
``core_clk`` and ``apb_clk`` running. ``tap_trst_n`` is not synchronized, as IEEE 1149.1
expects.

Software
--------

After a core reset or an MBIST run every pool size is 4 and ``STATUS.SIZES_RESET`` is set. Size
writes fail with ``pslverr`` until software clears that bit. The programming sequence is:

1. Read ``STATUS`` and check that ``SIZES_RESET`` is set.
2. Write 1 to ``STATUS.SIZES_RESET``.
3. Write the sizes, keeping the budget rule of the interface document for every destination.
4. If any size write ends with ``pslverr``, a reset came in between. Start again at step 1.

For the peak rate between two neighbours, the sender's request pool for its downstream neighbour
needs at least 40 credits (48 is the recommended value, with 1 for every other pool of that
destination).

Test
----

Scan uses ``test_mode``, ``scan_en`` and 116 chains, all on the west edge. Shift runs at 10 MHz.
Chains 0 to 111 are the tiles' (stop ``n`` has chains ``14n`` to ``14n+13``) and 112 to 115 are the
top's own. Each tile chain ends in a lockup latch. ``SDFHx1`` has only an inverted output, so a
chain's data is inverted at every scan cell. The chain description with the cell order is written
by the flow as part of the hand-off views.

The scan outputs are valid only in shift mode (``test_mode`` and ``scan_en`` high, 10 MHz). Each
tile chain leaves through its lockup latch, which opens on the falling edge, so outside shift a
scan output changes late in every fast cycle and must not be sampled. The tester strobes them
only while ``scan_en`` is high, and no logic inside the macro reads them. The constraints
therefore time the scan outputs in shift mode only. Likewise the scan inputs have no setup
requirement into the core clock outside shift: with ``scan_en`` low every scan cell takes its
functional input, so the value on ``scan_in`` moves no register. They keep their hold
requirement in every mode, and their setup into the APB clock's cells.

Memory BIST is run through the TAP. Load ``MBIST_RUN`` (instruction ``1000``) with 0 and then 1,
wait at least 1 us, then load ``MBIST_STATUS`` (``1001``) and shift out 42 bits: ``done`` first,
then ``busy``, then the 40 fail bits. The run discards all traffic.

TDO changes on the falling edge of ``tap_tck``. The timing of the macro assumes that the tester
strobes TDO just before its next change, at the following falling edge, so the TAP's output
budget (10 ns) counts from the falling edge.
