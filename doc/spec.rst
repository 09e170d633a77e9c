Cayenne-RS specification
========================

Cayenne-RS is a one-way ring of eight stops for a GPU cluster interconnect. It moves one 280-bit slot
per cycle at 1.125 GHz (888.888 ps at the SS corner, 0.63 V, 100 C) in ASAP7. A stop injects a flit
into a passing slot only against a credit for the flit's destination and class, so a destination
never rejects a flit and the ring never stalls. The ring is built from one hardened tile,
``cayenne_tile``, placed eight times inside ``cayenne_top``, which also holds the receive-buffer
SRAMs, the two wrap-around hops, memory BIST, a TAP and the APB slave.

The ports and registers, and what happens when requests meet, are in the interface document. This
document describes how the block works inside.

Slot format
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Bits
     - Field
     - Meaning
   * - ``data[255:0]``
     - payload
     - Opaque to the ring
   * - ``hdr[15]``
     - valid
     - The slot carries a flit
   * - ``hdr[14:12]``
     - dest
     - Destination stop
   * - ``hdr[11:9]``
     - src
     - Source stop
   * - ``hdr[8]``
     - class
     - 0 request, 1 response
   * - ``hdr[7:0]``
     - tag
     - Agent's own, returned on eject
   * - ``crd[7]``
     - class
     - Class of the returned credits, or with ``count`` 0 a reservation by the slot's owner
   * - ``crd[6:4]``
     - target
     - Stop that receives the credits
   * - ``crd[3:0]``
     - count
     - Credits returned, 0 means the field carries no credits

The credit field has three legal values: empty (all zero), a return (``count`` from 1 to 15) and a
reservation (``crd[7]`` set, ``crd[6:0]`` zero).

Ring timing and slot ownership
------------------------------

Every tile passes a slot through in exactly three cycles, in registers S1 (west edge), S2 (middle)
and S3 (east edge). The links between tiles and the two wrap hops have no register, so the ring
holds exactly 24 slots and a slot goes round in 24 cycles.

All tiles leave reset in the same cycle and count cycles in a 3-bit counter ``cycle`` that is 0 in
the first cycle in which ``rst_n`` is high. Stop ``s`` sees in S1, in a cycle where the counter
reads ``t``, a slot owned by stop ``(t - 3s) mod 8``. Each stop owns one slot in eight. The rule is
the same at every stop because a slot moves one stop in three cycles and 24 is a multiple of 8. It
only holds while every tile has the same latency and the hops have none, which is why the
pass-through latency is fixed.

A stop's owned slots reach its S1 when ``t = 4s mod 8``. Stops 0, 2, 4 and 6 see their owned slots
in cycles 0, 8, 16 and so on, and stops 1, 3, 5 and 7 four cycles later.

Ring distance from stop ``s`` to stop ``x`` is ``(x - s) mod 8``, except that a stop's distance to
itself is 8: a self-addressed flit goes once round the ring.

Credits
-------

Pools. Each stop keeps 16 credit pools, one per destination and class. A pool has a size (7 bits,
reset 4) and an outstanding count (7 bits, reset 0). A flit of class ``c`` for destination ``d``
may be inserted only while ``outstanding < size`` for pool ``(d, c)``. The insert raises
outstanding by one. The destination's receive buffer has 64 entries shared by every source and
class, and 16 pools of 4 per destination fill it exactly.

Freeing. The destination frees a buffer entry in the cycle it issues the entry's SRAM read, and
owes one credit to the pool ``(src, class)`` of the flit's header. The credit goes to a return
accumulator for ``(src, class)``. A stop has 16 accumulators of 7 bits. The two for its own stop are
never used: credits a stop owes itself go straight to its own pool.

Return. Only the owner writes the credit field of a slot, so the origin of a return is the slot's
owner and needs no bits. When an owned slot passes S2, the owner writes into it either a
reservation (below) or a return from one accumulator: ``class``, ``target`` = the accumulator's
source, ``count`` = the accumulator's value limited to 15. The count is taken from the
accumulator in the same cycle. The target, when the slot reaches its S1, subtracts ``count`` from
the outstanding count of pool ``(owner, class)`` and clears the field. An owned field is therefore
always empty, or the owner's own reservation, when it comes back to its owner.

Which accumulator. The fields that carry credits are numbered (empty fields and reservations are
not). Every fourth one goes round-robin over all non-empty accumulators, and the others go to the
fullest one (the lowest index ``2*source + class`` among equals). One heavy flow therefore gets
three fields in four and carries up to 45 credits per 32 cycles, while no non-empty accumulator
waits more than 56 return fields (14 accumulators times 4). The choice may be made from accumulator
values up to eight cycles old, because an accumulator only grows between the choice and the write,
so a chosen one is never empty when its field is written.

Budget rule. For each destination, the pools of all sources that point at it must not hold more
than 64 credits together. Software keeps the rule with the procedure for moving credits in the
interface document, and the ``SIZES_RESET`` interlock stops a reset from leaving a mix of old and
new sizes.

Forward progress
----------------

A slot is open to every stop unless its owner has reserved it. A stop whose request or response head
has held a credit and still waited 24 cycles without a slot is starving. While starving, it reserves
every second slot it owns (the first owned slot at which it is starving, after one at which it was
not, carries a reservation) and carries returns in the others. It stops reserving once no head has
waited 24 cycles.

Into a reserved slot that it does not own, a stop may insert only a flit whose ring distance to its
destination is no greater than the distance to the slot's owner. Such a flit leaves the ring at or
before the owner, so a reserved slot always comes back to its owner free. A starving stop therefore
gets a slot within about two revolutions, while a lone stream on a quiet ring can still use every
slot, because nothing reserves.

Rules settled by the protocol models
------------------------------------

Writing the Murphi models (see the model document) forced a few decisions that the plan left open.
They hold for the RTL too.

- The candidate for the next head is used whenever the head register loads, whether the old head
  was inserted or the register was empty. It is raised by one only when the inserted head used the
  same pool. An empty head register gives ``head_ok`` 0, and nothing bypasses the port stage into
  the head register.
- A class is eligible when its head is valid, ``head_ok`` is 1, and the slot is unreserved or
  ``rule_ok`` is 1. When both are eligible, the class not chosen at the last insert wins, and the
  round-robin state changes only on an insert.
- ``rule_ok`` is 1 in the stop's own slot for every destination, so either class, a self-addressed
  flit included, may use a slot the stop reserved itself.
- Each class has its own starvation timer, which counts cycles in which its head holds a credit and
  is not inserted, and clears on an insert. The reservation toggle is set again at every owned slot
  where the stop is not starving.
- The owner rewrites its own slot's credit field in S2 every time, so a reservation lasts exactly
  one revolution.

One difference remains between the model and the RTL. The tile model applies a size write to the
``head_ok`` candidates of the cycle in which the size register changes, while the RTL uses the new
size from the next cycle, so one insert can still pass on the old size (cycle ``k+2`` in the
interface document). This cannot break the budget rule, because the procedure for moving credits
reads ``OUTSTANDING`` after the write has completed, when that insert is already counted.

Tile pipeline
-------------

A slot is free at a stop when it is empty or its flit is ejected there. The insert decision for the
slot in S1 is::

    insert = free && head_ok[c] && (unreserved || rule_ok[c])

for the chosen class ``c``. ``head_ok`` (the head's pool has a credit) and ``rule_ok`` (the
ownership rule for the owner of the slot in S1) are flops, computed one cycle earlier from two
candidates each: one for the present head and counts, and one for the entry that becomes head if the
present head is inserted, with its pool's outstanding count raised by one when it is the same pool.
The insert of that cycle picks between the candidates at the flop input. A pool is never overdrawn,
and a new head never rides on the old head's check. A return taken from S1 in cycle ``k`` is
registered and subtracted at the end of cycle ``k+1``, so it first allows an insert in cycle
``k+3``. A self return first allows an insert two cycles after the cycle in which ``rb_ren`` is high
for its read. The delay keeps the subtractor off the late insert signal, and it is safe because
returns only add credit.

The 272-bit select of the insert mux therefore depends only on the S1 slot's valid, dest and
reservation bits and a few flops, and it is replicated per byte lane to keep its fan-out low.

Cycle by cycle, for the slot in S1 in cycle ``k``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - ``k``
     - Eject match (``valid && dest == stop_id``). Credit consume when ``count != 0`` and
       ``target == stop_id`` (the count is registered and subtracted in ``k+1``). Insert decision
       and mux into S2. The used pool's outstanding count
       rises at the end of the cycle. An ejected flit takes the head of the free list, its
       SRAM write is registered at the tile edge and it is appended to its class list.
   * - ``k+1``
     - Slot in S2. If the stop owns it, the credit field is written (reservation, return or empty).
       The SRAM write of an ejected flit happens at the end of this cycle.
   * - ``k+2``
     - Slot in S3, driven on ``ring_out``.
   * - ``k+3``
     - Slot in S1 of the next stop.

Tile units
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - Slot pipe
     - S1, S2 and S3 registers, eject match, insert mux, credit field consume and produce
   * - Inject queue (two)
     - Registered port stage, a FIFO of ``INJ_DEPTH`` entries and the head register, per class
   * - Insert control
     - Round-robin between eligible class heads, ``head_ok`` and ``rule_ok`` precompute, starvation
       timers and reservations
   * - Credit pools
     - 16 size and outstanding pairs, configuration writes and readback
   * - Return accumulators
     - 16 counters per (source, class), the choice of the next return field
   * - Eject buffer control
     - Free list and two per-class linked lists over the 64 entries, SRAM write and read ports,
       the read arbiter and the freeing of credits
   * - Eject port (two)
     - Four staging entries and the output register, whose load enable takes ``ready`` directly.
       A read takes three cycles to reach the port, so five places are the fewest that keep one
       flit per cycle.
   * - Slot counter
     - The 3-bit cycle count and the owners of the slots in S1 and S2

``INJ_DEPTH`` is a parameter of the tile from 3 to 6. The first synthesis gave 24,408 cells at 3,
25,447 at 4, 25,979 at 5 and 28,152 at 6 (ASAP7, flattened, before placement), so it is set to 3,
the nearest to the planned 21,000. The tile stays about 16% over that estimate, mostly in flops
(7,880 at depth 3 against about 6,000 planned): the eject staging, the 35 copies of the insert
select and the accumulator choice add about 1,500.

Eject buffer
------------

Each stop's receive buffer holds 64 entries of 272 bits (payload and header) in five
``fakeregfile_64x64`` SRAMs at the top. The free list and two linked lists (one per class) are
kept in the tile with a 6-bit next pointer and the 3-bit source of every entry. An entry is written
from S1's flit and appended to its class list. It is readable from the next cycle.

One read is issued per cycle, for either class. A class is eligible when its list is not empty and
its eject staging has room for the flit, counting reads in flight, and the classes take turns when
both are eligible. The entry is freed when its read is issued, and its credit goes to the
accumulator of its source and class, or straight to the own pool for a self-addressed flit.

The SRAM read data returns in the cycle after the SRAM's read edge and is registered at the tile
edge. The eject staging then holds it until the output register takes it. A read is never issued
for the entry whose write is registered in the same cycle, so the SRAM never reads and writes one
address on one edge. The macro's output is undefined in that case, and the project's model returns
X.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``u_stop0`` to ``u_stop7``
     - The eight tiles. Stops 0 to 3 in the north row west to east, 4 to 7 in the south row east to west.
   * - Receive buffer (eight)
     - Five ``fakeregfile_64x64`` per stop behind one wrapper. Four hold the payload, the fifth the
       16-bit header with its other 48 bits written as zero.
   * - Wrap hops (two)
     - Stop 3 to stop 4 on the east side and stop 7 to stop 0 on the west side. 280 wires each in
       the RTL, buffered by the flow, with no register.
   * - MBIST controller
     - March C- sequencer at core clock, started and read through the TAP. It holds the tiles in
       reset while it runs.
   * - MBIST collar (eight)
     - Input pipeline registers, input muxes on the SRAM ports, 64-bit comparators and a sticky fail
       bit per SRAM, beside each SRAM group
   * - TAP
     - IEEE 1149.1 controller and instruction register, reset and released by ``tap_trst_n`` directly
   * - APB slave
     - APB side in ``apb_clk`` and core side in ``core_clk``, joined by a four-phase level handshake.
       The core side drives ``cfg_*``.
   * - Reset
     - Synchronizers for ``core_rst_n`` and ``apb_rst_n``, and a core reset pipeline of equal depth
       to every tile with the MBIST hold joined at its head

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - ``core_clk``
     - ``core_clk``
     - 888.888 ps (10 ns in shift)
     - main
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - asynchronous
   * - ``tap_tck``
     - ``tap_tck``
     - 20 ns
     - asynchronous

Setup uncertainty is 27 ps and hold uncertainty 10 ps on every clock, with 5% on-chip variation on
cells and nets, and 10% on the SRAM, whose view is typical only.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - 888.888 ps
     - 0
     - 0
     - Functional paths, SRAMs on the tile ports
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - Scan chains at 100 MHz
   * - ``capture``
     - 888.888 ps
     - 1
     - 0
     - At-speed capture
   * - ``mbist``
     - 888.888 ps
     - 0
     - 0
     - SRAMs on the collars

Core reset. ``core_rst_n`` clears a two-flop synchronizer asynchronously and is released through it.
The synchronizer output is ANDed with the MBIST hold and fed to a pipeline of two flops for each
tile and one branch for the top's own core logic, all of equal depth, so every stop leaves reset in
the same cycle. Every core flop takes a synchronous reset from this pipeline, so scan flops need no
reset pin. The MBIST controller and the collars take the synchronizer output before the hold joins
it, so they keep their state through an MBIST run. The fail bits take no reset: only a run's start
clears them. Each collar takes it through a flop of its own placed beside it, so the long run from
the west column carries no logic and the collars leave reset one cycle after the controller.

APB crossing. The APB side holds the address, data and direction in flops and raises ``req``. The
core side synchronizes ``req``, performs the access once on its rising edge, stores the answer in
flops and raises ``ack``. The APB side synchronizes ``ack``, ends the transfer with the stored
answer and drops ``req``. The core side drops ``ack`` when it sees ``req`` low, and the APB side
starts no new request until it sees ``ack`` low. After its own reset, the core side takes a
request only once it has seen ``req`` low, so a request held over a core reset is never performed.
The APB side keeps a synchronized copy of the core reset taken after the MBIST hold joins it. It
ends a transfer with ``apb_pslverr``, without raising ``req``, when that copy shows the core in
reset, and it ends a waiting transfer with ``apb_pslverr`` when the copy falls while it waits.
Answers are data held stable by the handshake, so only ``req``, ``ack`` and the reset copy cross
through synchronizers.

TAP. ``tap_trst_n`` resets and releases the TAP directly, as IEEE 1149.1 expects, so a tester that
drives TMS right after release is followed from the first edge. TDO changes on the falling edge of
TCK. The ``MBIST_RUN`` request is a TCK-domain level, synchronized into the core clock, and a run
starts on its rise. ``done`` and ``busy`` are synchronized into TCK, and the fail bits are captured
only while the synchronized ``done`` is 1, when they are stable: a core reset leaves them as they
are, and a capture of ``MBIST_STATUS`` can follow the write of ``MBIST_RUN`` that starts a run only
after a new instruction is loaded, when the synchronized ``done`` has fallen.

Test
----

Every core and APB flop is a scan flop, except the TAP's. Chains are stitched in placement order by
the project's own script, at most 600 flops each and within 5% of each other at each level. The
tile has 14 chains, and the top stitches its own flops into 4 chains, so ``scan_in`` and
``scan_out`` are 116 bits wide. The plan had 12 chains per tile for about 6,000 flops. The tile
has 7,880, which would give 657 a chain, so it has 14 chains of 563 (see the design review, R4). A lockup latch (DLLx1) goes wherever consecutive scan cells are on
different clocks or on different branches of the top's tree, and at the end of every tile chain.
Clock gates are ICGx1 behind a wrapper, with the test enable on ``scan_en``. In ``test_mode`` the
reset synchronizers are bypassed so the tester controls reset directly. Test logic adds no stage
to the ring path.

Main sizes and margins
----------------------

Credit loop. With the pipeline above, a credit used by an insert in cycle ``k`` at stop ``s`` comes
back as follows when stop ``s+1`` is the destination:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Insert to the destination's S1 (S2, S3, link)
     - 3
   * - Append to the class list, read issue, credit in the accumulator
     - 2
   * - Wait for the destination's next owned slot in S2, and for the accumulator choice, which
       may be up to eight cycles old
     - 0 to 13
   * - Ride from the destination's S3 to the source's S1 (seven stops less one stage)
     - 20
   * - Consume in S1, subtract, ``head_ok`` recomputed, next insert
     - 3
   * - Total
     - 28 to 41

A pool therefore needs about 40 credits to keep one flit per cycle going to one destination. The
peak-load workload programs 48 for the neighbour's request pool and 1 for the other 15 pools of each
destination (63 of 64 entries), which leaves 8 credits of margin. The bench case ``test=review``
ends by timing the loop against a pool of 1 from stop 2 to every distance, its own stop included, at
random phases, and requires 28 to 41 cycles: on the RTL of 98a09f4 it read 28 to 40 at the case's
seed 1 and 28 to 41 at seeds 2 to 6. Each return field then carries about 8 credits, well inside the
4-bit count.

Return bandwidth. One owned slot in eight carries a field of up to 15 credits, so a stop can return
up to 1.9 credits per cycle, against at most one freed per cycle.

Starvation bound. A starving stop reserves its next owned slot, which comes back free after one
revolution (24 cycles). A returning reserved slot goes to whichever class the round-robin picks, so
the starving class may have to wait for the next reservation, 16 cycles later. Counting from the
first cycle a head holds a credit, the worst wait is 70 cycles (24 to start starving, up to 8 to the
next owned slot, 22 round the ring and 16 more when the other class takes the slot), and 54 when the
other class has nothing to send. The protocol model checks the same bound at its reduced size.

Tile size. The tile holds about 6,000 flops (three ring stages of 280 bits, two port stages and two
queues of ``INJ_DEPTH`` entries of 268 bits, 272-bit SRAM write and read registers, eject staging
and output registers, 16 pools, 16 accumulators and 64 list entries), so its area follows
``INJ_DEPTH``.

Block size. The plan put the tile at about 21,000 cells and the top's own logic at about 16,000,
some 184,000 over the ring. As placed and routed, the tile holds 34,372 cells and the top's own
logic 24,654, about 299,600 over the ring (top run 16), so the planned size is corrected to those
figures. Hold, port and repair buffers make most of the growth (integration notes, Cell count).

RTL freeze
----------

The RTL described here is frozen at commit ``98a09f4``, the last change to ``rtl/`` and ``sim/``,
and both levels are laid out from it. Any later change needs a reason from a report, a review
finding or a failing test, and its commit names that reason.
