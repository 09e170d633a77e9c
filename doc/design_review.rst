Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and a second
time by reading the plan against the requirements. Each row below is a failing case that the
review showed, the fix that the specification now carries, and the test or run that shows the fix
works. Bench runs are named as the testbench names them (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - critical
     - A registered eject ``ready`` cannot tell the output register in time whether its flit was
       taken, so the port repeats or drops a flit, or runs at 144 Gb/s.
     - ``ready`` drives the load enable of the eject output register directly.
     - Bench ``test=eject_ready`` (ready toggling every cycle and at random, no loss or duplicate)
       and ``test=workload`` (288 Gb/s)
   * - O2
     - major
     - An always-on ownership rule caps a lone stream at (9 - distance)/8 of a flit per cycle
       (stop 2 to stop 6 at 180 Gb/s).
     - Ownership binds only reserved slots, and a stop reserves only while a head has waited 24
       cycles.
     - Bench ``test=review`` (lone far stream at one flit per cycle, starving stop against flooding
       upstream stops), Murphi pipeline model
   * - O3
     - major
     - Plain round-robin return gives one (target, class) per owned slot, holding a heavy flow
       beside two light ones to 0.625 flit per cycle.
     - Every fourth return field round-robin over non-empty accumulators, the rest to the fullest
       (see R3).
     - Bench ``test=review`` (one heavy and two light flows into one stop)
   * - O4
     - minor
     - A self-addressed return comes back to its owner in a full field, breaking the empty-owned-field
       invariant.
     - Credits a stop owes itself go straight to its own pool.
     - Bench ``test=review`` (self-addressed traffic with pools of 4), RTL assertion that an owned
       field arrives empty or reserved by its owner
   * - L1
     - critical
     - ``head_ok`` from registered state ignores the insert of its own cycle, so a pool of 4 with 3
       outstanding sends two flits and a new head rides on the old head's check.
     - ``head_ok`` and ``rule_ok`` are picked at the flop input between a candidate for the present
       head and one for the entry behind it with its pool raised by one.
     - Murphi pipeline model (the registered-only variant gives an overdraw counterexample), bench
       ``test=review`` (back-to-back heads one credit below size), RTL assertion that outstanding
       never exceeds size
   * - L2
     - major
     - MBIST under traffic takes the SRAMs from the tiles, so flits are lost, March data is ejected
       and credits go to wrong pools.
     - MBIST holds the tiles in reset for its run and discards traffic, with sizes back to 4.
     - Bench ``test=mbist`` (MBIST mid-traffic, then traffic again)
   * - L3
     - major
     - The APB request and acknowledge do not survive a reset of one side, so a held request writes
       48 after a core reset has restored every size to 4.
     - Four-phase level handshake, the core side takes a request only after seeing it low,
       ``pslverr`` when the core is or was in reset, and a sticky ``SIZES_RESET`` bit.
     - Bench ``test=resets`` (each reset alone in each cycle of an APB transfer, at its minimum
       length, then an access in the first cycle after it)
   * - L4
     - minor
     - A synchronized release of ``tap_trst_n`` makes the TAP miss the first TCK edges.
     - ``tap_trst_n`` resets and releases the TAP directly.
     - Bench ``test=tap`` (Shift-IR entered on the TCK edges right after release)
   * - B1
     - critical
     - A checkerboard of bumps fed as one point each reads several percent of drop at the top.
     - Each bump is fed as several points on the straps under its pad, with a dense M8 and M9
       mesh, and the strap pitch is set from an early IR run of the placed top.
     - Early IR run of the placed top, signoff ``ir`` at both levels
   * - B2
     - major
     - The shipped SRAM view charges about 6 mW per SRAM and signoff adds 1.0 mW on top.
     - Flow and signoff read a run-time copy of the SRAM view without internal power.
     - signoff ``power`` at the top shows 40 mW of SRAM macro power
   * - B3
     - major
     - TDO launched on the falling edge with its 10 ns counted from the rising edge is about 150 ps
       short in every mode.
     - TDO's output delay counts from the falling edge of TCK.
     - signoff ``timing`` at the top, every mode
   * - B4
     - minor
     - Power averaged over the whole workload includes the idle set-up and understates peak drop.
     - The workload prints ``peak_start_ns`` and ``peak_end_ns``, and power is taken over that window.
     - signoff ``power`` and ``ir`` at both levels
   * - B5
     - minor
     - An outline set from synthesis area for 58% reads 63% to 72% after scan, tree and repair.
     - Outline from synthesized area times 1.15, confirmed on the first routed tile.
     - The project's floorplan check on the placed and routed tile and top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - Software programs fifteen pools of one destination to 1, a lone core reset (or MBIST) puts
       them back to 4, and the sixteenth write of 48 succeeds. The pools then hold 108 credits
       against 64 entries.
     - ``SIZES_RESET`` is set by every core reset including the MBIST hold, and while it is set
       every size write is refused with ``pslverr``. Software clears it before programming.
     - Bench ``test=resets`` and ``test=apb`` (size write after a core reset between two size
       writes ends with ``pslverr`` and changes nothing)
   * - R2
     - major
     - MBIST started while an APB read waits resets the core side of the handshake. The APB side,
       watching only ``core_rst_n``, waits for an acknowledge that never comes, and ``apb_pready``
       stays low until ``apb_rst_n``.
     - The APB side's copy of the core reset is taken after the MBIST hold joins the pipeline, and
       every APB access during MBIST ends with ``pslverr``.
     - Bench ``test=mbist`` (six APB reads started 4 to 54 ns before the MBIST start: each ends,
       those still waiting with ``pslverr``, and the next access completes)
   * - R3
     - major
     - "Fullest first" starves a one-credit pool behind a heavy stream, and "no accumulator waits
       more than four owned slots" cannot be met with 14 accumulators and one field per owned slot.
     - One rule in the specification, the RTL and the reference model: every fourth return field
       round-robin over non-empty accumulators, the rest to the fullest, with a bound of 56 return
       fields.
     - Bench ``test=review`` (heavy stream from stop 0 to stop 1 while stop 3 sends to stop 1 with
       a pool of 1)
   * - R4
     - major
     - The tile synthesizes to 7,880 flops at ``INJ_DEPTH`` 3, not the planned 6,000 (the eject
       staging of five places per port, the per-lane insert select copies and the accumulator
       choice). Twelve chains would hold 657 flops each, over the limit of 600.
     - The tile has 14 chains (563 flops each) and the top's ``scan_in`` and ``scan_out`` are 116
       bits wide. The top's own 4 chains are unchanged.
     - The project's floorplan check on the placed tile (chain count, lengths and balance)
