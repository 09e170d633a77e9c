Coverage
========

The top-level testbench (``tb/cayenne_tb.sv``, with the reference model ``tb/cayenne_ref.sv``) is
judged for line and branch coverage of the RTL by the ``coverage`` check of ``signoff``. The check
builds the bench with Verilator's line coverage, runs the twelve cases listed in the design file,
and counts a line or a branch as covered when any case reaches it. Both arms of every ``if`` and
``?:`` and every case item are branches, and all instances of a module count as one. Each level
must reach 90% of its lines and 90% of its branches.

The top level counts every module of ``designs/cayenne_top.json``, the tile's included. The tile
level runs the same bench and counts the tile's modules as placed at stop 0, which is the bench
instance named in ``designs/cayenne_tile.json``. Both levels are judged in the function steps of
``scripts/ci.sh``, and a single level is run with, for example::

    signoff run signoff/cayenne_top.toml --only coverage -j 4

``coverage/uncovered.txt`` in the run's folder lists every line and branch that no case reached.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 22 26

   * - Level
     - Bench
     - Lines
     - Branches
     - Not reached
   * - Top
     - b99294f
     - 100% (596 of 596)
     - 99.1% (327 of 330)
     - the two ``test_mode`` arms in ``cayenne_reset``, Exit2-DR with TMS low in ``cayenne_tap``
   * - Top
     - 502bf5f
     - 100% (596 of 596)
     - 100% (330 of 330)
     - nothing
   * - Tile
     - b99294f
     - 100% (344 of 344)
     - 100% (171 of 171)
     - nothing
   * - Tile
     - 502bf5f
     - 100% (344 of 344)
     - 100% (171 of 171)
     - nothing

The RTL is the same in both rows. Nothing is excluded, and no coverage pragma is used.

Cases added for the top
-----------------------

The three branches the bench missed at b99294f are now reached by checks written from the
interface document and IEEE 1149.1.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Branch
     - Case
     - Check
   * - ``cayenne_tap.v:69``, Exit2-DR to Shift-DR
     - ``test=tap``
     - An IDCODE scan is paused in Pause-DR after bit 11 and resumed through Exit2-DR. It must
       shift out the whole IDCODE and then the bits shifted in.
   * - ``cayenne_reset.v:45``, core reset in ``test_mode``
     - ``test=reset``
     - A core reset is released once with ``test_mode`` high and once low. Inject ready must rise
       exactly two core cycles sooner in ``test_mode``, because the two-flop synchronizer is
       bypassed. The bench measures 3 and 5 cycles.
   * - ``cayenne_reset.v:46``, APB reset in ``test_mode``
     - ``test=reset``
     - An APB reset is pulsed in ``test_mode`` and ``ID`` is read right after release.

Note that the last case only exercises the APB bypass. An access may follow the release of
``apb_rst_n`` at once in either mode, so the ports give no way to tell the two paths apart.

Both new checks were run once against a copy of the RTL under ``build/`` with a fault planted, and
each failed its case. With Exit2-DR sent to Pause-DR on TMS low, ``test=tap`` reported
``IDCODE scan paused after bit 11 shifted out 000000000001``. With the core bypass removed,
``test=reset`` reported ``core reset to inject ready took 5 cycles in test_mode and 5 without``.

Time in CI
----------

The bench runs in about 31 s, as before. The coverage check rebuilds the bench with coverage and
repeats every case, which takes one to two minutes at either level with 4 threads on a shared
machine. The top's function step runs it beside the mutants, so that step grew by less.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step at 502bf5f, 4 threads
     - Without coverage
     - With coverage
   * - Top, lock, design, bench, mutants
     - 1038 s
     - 1096 s
   * - Tile, lock and design
     - 16 s
     - 74 s

CI itself runs ``signoff`` with 8 threads, and its time was not measured for this change.

The tile's function step in CI now runs the bench and mutants checks too, with the tile bench
described under "Mutants in the tile". At 4 threads the step took 237 s without the tile bench and
254 s with it, against 74 s for lock, design and coverage alone, so CI grows by about three
minutes. CI at 8 threads was not rerun for this change.

Mutants
-------

The ``mutants`` check of ``signoff`` changes one bit of the RTL at a time (an operator, condition,
constant or register inverted or stuck, or a reset lost) and runs all twelve cases on each mutant.
It draws 30 mutants over all modules and 20 more in control logic, and the bench must catch at least
26 and 14 of them. A mutant is caught when a case fails or hangs. One that a proof shows to change no
output is replaced by another draw. The top level is run with::

    signoff run signoff/cayenne_top.toml --only mutants -j 4

and ``mutants/mutants.csv`` in the run's folder lists every mutant with its verdict.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Bench
     - All modules
     - Control
     - Survivors
   * - 8834c5e
     - 27 of 30
     - 18 of 20
     - 1, 11, 22, 94, 108
   * - with the three checks below
     - 29 of 30
     - 19 of 20
     - 11, 94
   * - 10f4c29, RTL of 98a09f4
     - 29 of 30
     - 18 of 20
     - 11, 94, 108

Three survivors are answered by new checks, and two by the proofs under "Proofs of the surviving
mutants" below. Mutant 108 is caught by the bench up to the RTL of 418604d and changes no output
of the RTL of 798ca38 and later (see "Capture right after a core reset"). The numbers are those of
``mutants.csv`` for the default draw. The last row is ``signoff run signoff/cayenne_top.toml --only
design,bench,mutants -j 4`` on 10f4c29 (985 s); with the bench of e9a0516, whose credit-loop case
ran early in ``test=review`` and moved the later cases to other phases, mutant 1 survived too.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Answer
   * - 1
     - ``cayenne_return_acc.v:56``, stop 5. Accumulator 8 (source 4, requests) reads as empty
       when it holds exactly 4.
     - ``test=review``, light pool freed at once
   * - 11
     - ``cayenne_slot_counter.v:15``, stop 7. Bit 0 of the registered stop number stuck at 1.
     - Proved equivalent from a start with the stop flop at 7, see below
   * - 22
     - ``cayenne_insert_ctrl.v:70``, stop 6. Bit 2 of the request head's ring distance stuck at 1
       where it is compared with the distance to the slot's owner.
     - ``test=review``, flits beside a starving stop
   * - 94
     - ``cayenne_cfg.v:106``. The load condition of ``cfg_pool`` inverted.
     - Proved equivalent at the specified clock ratio, see below
   * - 108
     - ``cayenne_reset.v:56``. The flop that resets collar 6 stuck at 1.
     - ``test=mbist_fault``, capture right after a core reset

Light pool freed at once. Mutant 1 only matters at a round-robin return field, since the fullest
choice compares values and never looks at the empty flags. The old light-flow case ran flit for flit
the same with the mutant, so there the light accumulator was never at exactly 4 when a round-robin
field could take it. The new case holds both eject ports of stop ``d`` while stop ``d+3`` fills the buffer with 30
requests and 30 responses (pools of 30), and stop ``d+7`` queues four requests behind them on a pool
of 4, with a fifth waiting for a credit. After release the reads alternate between the classes, so
both heavy accumulators keep growing and the light one sits at exactly 4 until a round-robin field
takes it. The fifth flit must arrive within 322 cycles of the release (the derivation is beside the
case in the bench). On the RTL it takes 130 to 170 cycles at every stop. With the mutant, stop 5
never returns the four credits while the heavy stream runs, and the case fails with
``light pool 4/5/0 held behind two heavy accumulators: 4 of 5 flits in 1000 cycles, bound 322``.

Flits beside a starving stop. Under the flood of the starvation cases, stop ``v+6`` streams
requests to the flooding stop and starves, so its reserved slots are the only free ones that pass
stop ``v+4``. A flit from ``v+4`` to ``v+5`` leaves the ring before that owner and may use them.
Eight lone flits (four per class) are sent from ``v+4``. A flit that had to wait for its own stop to
starve and reserve would take 47 cycles or more beyond the idle latency, so the quickest of each
class must be faster. On the RTL the quickest flit of each class waits 5 cycles at most. Mutant 22 makes stop 6 see its request for stop 7
as five stops away, past the owner at distance 2, and the case fails with ``class 0 flits from stop
6 to 7 never took a slot reserved by stop 0: quickest waited 48 cycles``. Each flit must also stay
within the starvation bound of 54 cycles.

Capture right after a core reset. MBIST_STATUS masks the fail bits with ``done`` as seen in TCK,
and ``done`` goes through two TCK flops while the fail bits reach the TAP without a synchronizer.
The case lowers ``core_rst_n`` 5 ns after the TCK edge that enters Select-DR-Scan, so the capture
two edges later still reads ``done`` as 1. Up to the RTL of 418604d a core reset cleared the fail
bits, so this capture had to read them as 0, like a clean run, and mutant 108 (collar 6 never
reset) failed the case with ``core reset left fail bits 0100000000 beside the lagging done``. Since
798ca38 the fail bits take no reset and only a run's start clears them, so the capture must show
the run's fail bits, and the case then sweeps the reset from 0 to 60 ns before the capture edge
(test document, MBIST_STATUS).

Mutant 108 then changes no output. Collar 6's other registers load the controller's outputs in
every cycle, and the controller's reset clears those one cycle before the collar's own reset
would, so the two designs differ only in the read pipeline flop ``check_stage`` for one cycle, and
through it only in collar 6's fail bit, when a read was in flight at the reset. A read is in flight
only while a run is busy, when ``done`` is 0, and the TAP shows the fail bits only once ``done``
reads 1 again, after the next run's start has cleared them. This is argued, not proved, and
``signoff`` lists the mutant as a survivor.

Mutant 11 changes nothing from a start in which the stop flop already holds 7. Stop 7's
``stop_id`` is tied to 7, so the flop loads 1 into bit 0 on every edge, and the two designs can
differ only in the first cycle after power-up, where the flop may hold another value. The proof
below covers every start with the flop at 7. A start with another value can leave the two tiles
with different state after the first edge. Every legal start holds ``core_rst_n`` low for at least
40 ns with the clock running, and we expect that reset to clear or overwrite whatever the first
cycle left, but that part is argued, not proved. The proof in ``signoff`` starts from zeros under
any inputs, a released reset included, so it cannot rely on that reset and leaves the mutant
undecided.

Mutant 94 loads ``cfg_pool`` from ``request_pool`` in every cycle except the one in which the core
side starts an access. The APB side loads ``request_pool`` on the edge that raises ``req`` and
holds it until the answer returns, and the core side sees ``req`` two core edges later through its
synchronizer. The value loaded one cycle before the access is therefore the same, and a tile uses
``cfg_pool`` only in the cycle of ``cfg_valid``. Both steps are proved below.

Each check was run once on a copy of the RTL under ``build/`` with its mutant planted. Only the case
named above failed, and the eleven others passed. The same bench passes all twelve cases on the
unchanged RTL.

The new cases add about 28,000 core cycles to ``test=review`` (132,334 to 165,606) and a capture to
``test=mbist_fault`` (4,232 to 5,244). The twelve cases took 31.0 to 32.4 s in all over three runs, against 29.7 and 34.1 s
for the previous bench on the same machine, whose load moves these figures by a few seconds. The
mutants check took 1024 s before the change and 811 s after it, at 4 threads.

Mutants in the tile
-------------------

The tile's check draws its mutants from the tile's RTL and runs the same twelve cases, with the tile
at stop 0 (the bench instance named in ``designs/cayenne_tile.json``). The mutated tile is
simulated as Yosys reads it, without the RTL's assertions. It is run with::

    signoff run signoff/cayenne_tile.toml --only mutants -j 4

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Bench
     - All modules
     - Control
     - Survivors
   * - c223bf2
     - 29 of 30
     - 19 of 20
     - 17, 97
   * - with the case below
     - 29 of 30
     - 20 of 20
     - 17
   * - with the tile bench
     - 30 of 30
     - 20 of 20
     - none
   * - 10f4c29, RTL of 98a09f4, with the tile bench
     - 30 of 30
     - 20 of 20
     - none
   * - 04864b4, RTL of 98a09f4, with the tile bench's eject runs
     - 30 of 30
     - 20 of 20
     - none

The draw is the same in the first three rows. On the RTL of 98a09f4 it differs (mutant 97 is now a
change in ``cayenne_eject_ctrl.v``, caught by ``test=workload``, and the check proved mutants 9, 20
and 25 equivalent and drew others in their place); that row is the tile's function step of CI at
10f4c29 (190 s at 8 threads), where mutant 17 was again caught by the tile bench alone. The check
took 307 s before the first change and 259 s after it, at 4 threads. With the tile bench the whole
tile step (lock, design, bench, mutants and coverage) took 254 s at 4 threads, and the mutants check
alone 252 s of it. The last row is the tile's function step of CI at 04864b4 (199 s at 8 threads),
with the same draw and the same verdicts as a run at 188ce19 beside it, apart from the tile-bench
run that caught mutant 17 first.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Answer
   * - 17
     - ``cayenne_slot_pipe.v:110``. Bit 4 of the value that clears ``s2_crd`` inverted, so a
       consumed credit field, and the first field after reset, leaves the tile as ``0x10`` instead
       of empty.
     - Caught by the tile bench, which watches ``ring_out_crd``
   * - 97
     - ``cayenne_insert_ctrl.v:125``. The condition that sets the reservation toggle stuck at 1,
       so a starving stop reserves every slot it owns instead of every second one.
     - ``test=review``, starving without a credit

Starving without a credit. Under the earlier floods a stop starves for 24 to 31 cycles at a time
before its first reservation comes back, so mutant 97 adds one reservation in each episode. That
costs the flood a slot and delays one return field, which the bounds of those cases allow. The new
case keeps a stop starving for as long as it needs. A head that has started starving keeps its
timer when its credit goes, because the timer clears only on an insert (specification, Rules
settled by the protocol models). Stop ``v+7`` streams requests to ``v+1`` on a pool of 48, which
fills every slot that passes stop ``v`` except the ones ``v`` reserves, since those flits pass ``v``
and the ownership rule keeps them out. Stop ``v`` offers one request for ``v+5``, and a size write
lowers that pool to 0 after the head has started starving and before its reservation comes back.
The stream then loses exactly the slots that stop ``v`` reserves, one in 16, and takes 750 slots in
the 800 cycles measured. A write that lands before the onset or after the insert leaves the stream
all 800 slots, and the case tries the next of three offsets (4, -8 and 16 cycles from the offer to
the write). A sweep on the RTL found the write in time from -12 to 20 cycles at every stop, and the
first offset starves all eight. Any other count fails, and so does a stop that never starves in
three tries. With mutant 97 the stream gets 700 slots, and the case fails with ``stream 7 to 1 past
stop 0, starving with its pool at 0, took 700 of 800 slots: expected 750 (every second owned slot
reserved) or 800``. In the check's own run of the mutant the case failed in the same way at all
eight stops.

Mutant 17 cannot be seen at the top's ports. The field ``0x10`` has a count of 0, so no stop
consumes it, and it is not ``0x80``, so no stop takes it for a reservation. It rides on to the
slot's owner, which rewrites the field in S2 as it does for every owned slot. The mutant only
changes the ring links between stop 0 and that owner, inside ``cayenne_top``, and ``signoff`` does
not let the bench reach inside the design. The slot pipe's own assertion, that an owned field is
empty or a reservation when it comes back to its owner, does catch it in an RTL simulation, but
the mutants check simulates without assertions.

The tile's configuration therefore adds a second bench, ``tb/cayenne_tile_tb.sv``, which places
one tile on an open ring and drives its west edge as the stop before it would. It is written from
the specification (Ring timing and slot ownership, Credits). Random flits for other stops fill
about 40% of the slots, and the credit fields of slots the tile does not own are empty,
reservations, returns to other stops, or returns to this stop that repay credits it holds for the
slot's owner. Both agent ports offer 200 flits each to the other seven stops. The bench checks
these rules:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Check
   * - Pass-through latency
     - Every slot leaves three cycles after it came in, unchanged unless the tile inserted into it
   * - Insert
     - Only into a slot that came in free, with the offered flit of that class in order, its
       source the tile's stop, and into a slot reserved by another stop only for a flit that
       leaves the ring at or before that owner
   * - Credit field
     - Always empty, a return or a reservation, in every cycle after reset. A return to this stop
       leaves empty, the tile's own slot leaves empty, reserved, or (in ``test=eject`` only) with
       a return of no more credits than the tile's buffer reads freed for that pool, and every
       other field passes unchanged
   * - Reservations
     - Never two consecutive owned slots reserved (specification, Forward progress), in every run
   * - End
     - All 400 flits inserted within 20,000 cycles, and at least one return to this stop checked;
       on a flooded ring, at least 50 reservations
   * - Eject side
     - Only in ``test=eject``, described under "Class turns at the read port" below. Without it
       the tile must never raise ``rb_wen`` or an eject port's valid

With ``+test=flood`` every slot that reaches the tile carries a flit between two other stops, except
the tile's own slots that it reserved 24 cycles before, which come back free, and, in 4% of the
others, a reserved slot of another stop that came free. The heads can then be inserted only through
reservations, so both classes starve, in turn. The four open-ring runs (stops 0, 3, 5 and 6) take
about 0.1 s each and insert all 400 flits in 1,081 to 1,481 cycles, with 236 to 252 returns
consumed. The two flood runs (stop 4 seed 5, stop 7 seed 7) insert them in 6,023 and 5,932 cycles
with 272 and 253 reservations; on the RTL before 98a09f4, which set the reservation toggle between
owned slots, they failed with ``stop 4 reserved two owned slots in a row`` (6 and 3 times). With
mutant 17 planted in a copy of the RTL under ``build/`` and built without assertions, each of the
four open-ring runs failed at once, for example with ``credit field 10 on ring_out of stop 0, which
is none of empty, a return or a reservation``. In the mutants check the tile bench's first run
(``+stop=0 +seed=1``) caught it. The bench is an ``[[extra_bench]]`` of
``signoff/cayenne_tile.toml``, so it counts for the tile's coverage and mutants checks but not at a
release, where the top's bench alone still gives 29 of 30.

Mutant 97 was also planted at stop 0 in a copy of the RTL under ``build/``. Only ``test=review``
failed there, and the eleven other cases passed. With the offsets moved to 40, 50 and 60 cycles,
which land after the insert, the case failed at every stop with ``stop 7 never starved with its
pool lowered to 0 in 3 tries`` and the like. The new case adds 25,408 core cycles to
``test=review`` (165,606 to 191,014). Run alternately on the same machine, the twelve cases took
27.1 and 28.3 s with the previous bench and 29.4 and 29.9 s with this one, and ``tb/run.sh`` then
reported 29.6 s over the twelve.

Class turns at the read port
----------------------------

The specification (Eject buffer) has one read per cycle, for a class whose list is not empty and
whose eject port has room, with the classes taking turns when both are eligible. Every delivery
check holds whatever the order between the classes, so the turns need checks of their own. With
the condition of ``read_prefer``'s update in ``cayenne_eject_ctrl.v:73`` inverted, the flop is set
by every cycle without a read and kept through reads, so responses win every read while both
classes wait. With that fault in every tile (a copy of the RTL under ``build/``), the twelve cases
of the top's bench of 188ce19 and the six runs of its tile bench, which sent no flit to its stop,
all passed. Two checks now see it.

The tile bench's ``+test=eject`` sends 600 flits of both classes to the stop from the other
seven, in 55% of the slots while fewer than 64 are unread, holds each eject port's ready low, high
or random in phases of 30 to 150 cycles, and keeps the receive buffer as a model behind the
``rb_*`` ports. The rest of the traffic is as in the open-ring runs. A read seen on ``rb_ren`` in
cycle ``r`` was issued in ``r - 1``, so an entry counts as readable from the cycle after its
write on ``rb_wen``, and a port's place as used from its read on ``rb_ren`` until its flit is
taken.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Check
   * - Buffer write
     - One cycle after the flit's S1 cycle, with its header and payload, into an entry that holds
       no unread flit (specification, Tile pipeline)
   * - Buffer read
     - Of an entry written one cycle before or earlier and not yet read, for a class whose port
       has one of its five places free (specification, Tile units)
   * - Read in every cycle
     - No cycle without a read while a class is eligible
   * - Class turns
     - A class that is eligible at two reads in a row is read at one of them
   * - Eject ports
     - Each flit taken on the port of its class, in order per source and class, with its tag and
       payload; a slot whose flit is ejected leaves free unless the tile inserts into it
       (interface document, Agent ports)
   * - Returns
     - The return fields in the tile's own slots carry no more credits than its reads freed for
       each pool, and none for the tile's own stop
   * - End
     - All 600 flits ejected and every freed credit returned, and at least 50 reads with both
       classes eligible

The two runs in ``signoff/cayenne_tile.toml`` take 1,212 cycles (stop 1, seed 4) and 1,413 cycles
(stop 4, seed 7), with 329 and 236 reads at which both classes were eligible, and the buffer full
(64 unread entries) at some point in both runs. The six earlier runs print the same lines as with
the bench of 188ce19. The stimulus needs its held phases: with ready held high throughout, a
scratch copy of the bench saw no read with both classes eligible and failed the end bound.

The top's ``test=review`` now checks the turns at the release of its light-pool case, at every
stop: both eject ports are held while the buffer fills with about 30 requests and 30 responses,
then released together, and each port must pass at least 20 flits in the first 40 cycles (its five
held flits, then one flit per two cycles; the derivation is beside the bound in the bench). The
check adds no stimulus. On the RTL every stop passes 22 and 22, and ``tb/run.sh`` passed all twelve
cases at f919df3.

Each check was run on copies of the RTL under ``build/`` with one fault planted, built without the
RTL's assertions. The tile bench's two eject runs failed on every fault below, with these first
messages at stop 1:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Fault
     - First message
   * - ``cayenne_eject_ctrl.v:73``, ``read_prefer`` updated when no read issues
     - ``class 0 passed over at two reads in a row with a buffered flit and room``
   * - ``cayenne_eject_port.v:28``, six places instead of five
     - ``class 1 read with 5 of 5 places of its port in use``
   * - ``cayenne_eject_ctrl.v:61``, responses read only when requests are ready too
     - ``no read with class 1 eligible``
   * - ``cayenne_eject_ctrl.v:209``, header bit 0 of the write data inverted
     - ``buffer written with header 9797 for the ejected flit 9796``
   * - ``cayenne_eject_ctrl.v:213``, write enable dropped for even tags
     - ``flit 9796 ejected in cycle 2 not written to the buffer in the next cycle``
   * - ``cayenne_eject_ctrl.v:213``, write enable raised for every valid slot
     - ``buffer written with no flit ejected in the cycle before``
   * - ``cayenne_eject_ctrl.v:231``, read address bit 0 inverted
     - ``read of entry 1, which holds no unread flit``
   * - ``cayenne_eject_ctrl.v:244``, the freed credit's class inverted
     - ``stop 1 wrote field 42 into its own slot, owing 1 credits to pool (4, 0)``
   * - ``cayenne_eject_port.v:111``, eject tag inverted
     - ``class 0 flit from stop 4 ejected with tag a1, sent with tag 5e``
   * - ``cayenne_slot_pipe.v:63``, an ejected flit's valid bit kept
     - ``slot whose flit 9796 was ejected at stop 1 left with header 9796``

With every message printed (a scratch copy of the bench), the write-enable fault also gave ``class
0 flit from stop 0 ejected that was not sent``, and the fault at line 61 gave the end check's
``396 of 460 flits sent to stop 1 ejected``. With the first fault in a copy of the tile whose
``INJ_DEPTH`` was 6, both eject runs failed in the same way and the six other runs passed. In the
top's bench, the first fault in all eight tiles made ``test=review`` fail at every stop with
``stop 0 passed 9 requests and 35 responses in the first 40 cycles after the release, at least 20
each with the classes taking turns``.

Proofs of the surviving mutants
-------------------------------

Two survivors of the top, 11 and 94, are answered by formal proofs in Yosys and SymbiYosys
(mutant 108 is argued above). ``make formal``
(``tests/formal/run.sh``) runs every proof and then each on a wrong variant, which must fail. It
took 207 s on one thread and is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Mutant
     - Proof
     - Result
     - Time
   * - 11
     - Stop 7's tile, original against mutant, both starting with the stop flop at 7
     - 21,495 signals proved equal
     - 102 s
   * - 11, wrong variant
     - Bit 1 of the stop flop stuck at 0 instead
     - 112 signals unproven
     - 97 s
   * - 94
     - Register crossing, ``cfg_pool`` of original and mutant whenever ``cfg_valid`` is high
     - proved (PDR), access reached
     - 2 s
   * - 94, wrong variant
     - The same with ``apb_clk`` free to rise on every core edge
     - counterexample at step 15
     - 1 s
   * - 94
     - The tile's pool path with ``cfg_pool`` replaced while ``cfg_valid`` is low, against the
       original
     - 965 signals proved equal
     - 1 s
   * - 94, wrong variant
     - The same with ``cfg_pool`` replaced in every cycle
     - 252 signals unproven
     - 3 s

Mutant 11. ``tests/formal/stop_flop.sh`` reads the tile's RTL twice and plants the mutant in the
second copy, where bit 0 of the stop flop reads as 1. Both copies get ``stop_id`` tied to 7 and a
start value of 7 in the stop flop, which Yosys then finds constant in both. ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` prove every matched signal of the two tiles equal. The
clock gates' latches are first turned into logic on a global clock (``clk2fflogic``), because the
SAT models of Yosys have none for a latch. The start value is the one assumption, so a power-up
state with another value in the stop flop is not covered (see "Mutants" above).

Mutant 94, crossing. ``tests/formal/cfg_pool_crossing.sv`` holds the APB side and one core side
that carries both ``cfg_pool`` flops, the original and the mutant's, so that both designs start
from the same power-up state. The two flops start alike. ``core_clk`` toggles on every step of the
global clock, and ``apb_clk`` is free except that it rises only after three rising edges of
``core_clk`` since its last rise (eleven at the specified periods of 888.888 ps and 10 ns). Both
resets are low for the first four core cycles and free afterwards, and the APB inputs and
``cfg_rdata`` are free. PDR proves that the two flops hold the same value whenever ``cfg_valid`` is
high. A cover run of the same model reaches a pool write after ``request_pool`` has changed, at
step 27, so the assumptions leave the access reachable. With two core edges per APB edge the proof
still passes, and with one it fails: two APB edges then fit between the synchronizer's sample of
``req`` and the access, and an APB reset in between lets the pool change. The proof therefore
needs ``apb_clk`` slower than half of ``core_clk``. Metastability is not modelled, since every
flop samples its input cleanly.

Mutant 94, tile. Inside the tile, ``cfg_pool`` reaches only the configuration registers, their
pool flop only the credit pools, and the pools' readback only the configuration registers. The
script first checks these three facts on the tile's RTL. ``tests/formal/pool_path.v`` then joins
the configuration registers and the credit pools as the tile does, with every other input free,
and gives the mutant's side a second pool input, which it reads in place of ``cfg_pool`` while
``cfg_valid`` is low. Yosys proves the two sides equal in every signal except the pool as it
enters, the pool flop and the readback word built from it, which differ by design. The size and
outstanding counters, ``cfg_rdata``, the size write and the credit flags are among the signals
proved. Together the two proofs show that the top with mutant 94 behaves as the original, from the
same power-up state, whenever ``apb_clk`` is slower than half of ``core_clk``.

Proofs of the scan false paths
------------------------------

Outside shift (in func, capture and mbist, and in the flow's own mode) the top's constraints make
two scan exceptions inside ``core_clk``: a false path to every ``scan_out`` port, and a false path
for setup from every ``scan_in`` port into ``core_clk``. The tile's constraints make none, and its
scan ports keep their budgets in every mode. The written reasons are that no logic reads a scan
output, and that with ``scan_en`` low a scan input moves no register. The chains and their scan
multiplexers exist only in the netlists, so ``scripts/own/scan_false_paths.sh`` proves both on
the final netlists of a build::

    scripts/own/scan_false_paths.sh --tile TILE.v --top TOP.v

With no argument it reads both final netlists under ``build/signoff``. It prints one line for each
part and ends with ``scan_false_paths: PASS`` or ``FAIL``, which it also writes to
``build/own/scan_false_paths.txt``.

Scan inputs. Yosys flattens each level into the Liberty functions of its kit cells, which
``scripts/own/cell_models.sh`` writes, and holds ``scan_en`` at 0. At the top, ``test_mode`` is
held at 1 for capture and at 0 for func and mbist. The constants are propagated, and every
register is kept even where nothing reads it. The script then follows every scan input forward
through the logic to the register pins, memory pins and output ports it still reaches. The
Liberty function of ``SDFHx1`` keeps a consensus term of D and SI, so SI still reaches the flop
with SE at 0. For each pin reached, the script therefore evaluates the pin's function over every
value of its inputs, taking every net outside the scan inputs' cone as a free variable, and the pin
passes only if no scan input changes it. The top is proved with the tile as a box. A tile's scan
input is accepted there only while that tile's ``scan_en`` pin is constant 0, since the tile's
own proof covers it. The chains must be there too: with ``scan_en`` free every scan input must
reach a register.

Scan outputs. No cell may read the net of a ``scan_out`` port. Behind the port, through buffers and
inverters, every net back to a lockup latch or a tile's scan output must have no other sink. The
top's own chains end at a functional register, whose own loads may share the buffers to the port,
and the script lists them, since they read the register rather than the scan output.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Level
     - Part
     - Result on the final netlists of top run 7
   * - Tile
     - Scan inputs, ``scan_en`` 0
     - 14 scan inputs reach 28 register pins (the first scan cell of each chain, whose model has
       two flops), and none of them depends on a scan input
   * - Tile
     - Scan outputs
     - 14 of 14 come from a lockup latch and are read by nothing but their port
   * - Top
     - Scan inputs, capture and func
     - 116 scan inputs reach 8 register pins (the first cells of the top's four chains), none of
       which depends on them, and 112 tile scan inputs, with every tile at ``scan_en`` 0
   * - Top
     - Scan outputs
     - 116 of 116 are read by nothing but their port. 112 come from a tile's scan output. The four
       top chains end at ``mbist_address[5]``, two collar fail bits and a collar mismatch flop,
       each of which has one or two of its own loads on the buffers to the port

The proof took 66 s on one thread for both levels, with the netlists of top run 7. Each part was
seen to fail on a planted fault. ``tests/cases/scan/run.sh`` (``make scan-cases``, in CI) runs
the script on small hand-written netlists of one tile and of a top with one tile and a chain of
its own. It must pass on the stitched ones and fail on each of these.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Planted fault
     - Failure
   * - ``scan_in[1]`` gated into a scan cell's D in the tile
     - ``FAIL cayenne_tile scan_en_low: scan_in reaches register ... first ... and changes it``
   * - A register reading the tile's ``scan_out[0]`` net
     - ``FAIL cayenne_tile: scan_out[0] is read by reader/D on the port net``
   * - ``scan_in[2]`` ANDed with ``test_mode`` into a register at the top
     - fails in capture only, ``FAIL cayenne_top capture: scan_in reaches register ... reader ...``,
       while the func case passes
   * - A register reading a tile's scan output ahead of the port buffer
     - ``FAIL cayenne_top: scan_out[1] from u_stop0/scan_out is read by tap_inv/A``
   * - No netlist
     - ``scan_false_paths: FAIL missing ...``

``tests/cases/own/run.sh`` (``make own-bad``) adds a case on the real tile netlist, with
``scan_in[3]`` wired to the D pin of one scan cell, which the proof rejects in 45 s.

Exclusions
----------

An exclusion is a ``[[coverage.exclude]]`` entry in the level's configuration under
``signoff/``, naming the module and the text of the line as ``uncovered.txt`` gives it, with a
written reason. The check fails when an entry matches nothing, and a ``coverage_off`` pragma in
the RTL fails it too. A gap is answered with a case in the bench first.
