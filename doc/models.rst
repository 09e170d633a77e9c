Protocol models
===============

The credit protocol and the tile's insert pipeline are checked with three explicit-state Murphi
models in ``model/``, run with rumur. Each model is cut down to the smallest ring at which
requests still collide, and every reachable state is visited. The models are not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Scope
   * - ``ring_messages.m``
     - The whole ring at message level: slots, ownership, flits, credit returns, reservations,
       pools, receive buffers and accumulators
   * - ``ring_progress.m``
     - Forward progress of one stop against a ring that floods it, with the exact starvation
       timers, reservations and class round-robin
   * - ``tile_pipeline.m``
     - One tile's S1 and S2 insert decision cycle by cycle, with the two-candidate ``head_ok``
       and ``rule_ok`` flops, returns, self returns and size writes

Running the models
------------------

``make model`` builds and runs all three and fails if any of them reports an error, exceeds its
time limit or cannot be built. ``make model-wrong`` runs every wrong variant listed below and
fails unless each one stops on its own error. Both targets come from ``model/model.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Variable
     - Default
     - Use
   * - ``MODELS``
     - all three
     - Models to run
   * - ``MODEL_VARIANT``
     - 0
     - Sets the ``VARIANT`` constant of every model run, 0 is the design
   * - ``MODEL_THREADS``
     - 4
     - Verifier threads
   * - ``MODEL_TIMEOUT``
     - 300
     - Seconds before a run counts as failed

Each run leaves its model copy, verifier and log in ``build/model/``. A single wrong variant is
run with, for example, ``make model MODELS=tile_pipeline MODEL_VARIANT=1``.

Scaling
-------

The design has eight stops of three registers, so the ring holds 24 slots and stop ``s`` sees in
cycle ``t`` the slot owned by ``(t - 3s) mod 8``. The models keep three stops and the property
that makes ownership consistent, namely that the slot count is a multiple of the stop count.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Quantity
     - Design
     - ``ring_messages``
     - ``ring_progress``
     - ``tile_pipeline``
   * - Stops
     - 8
     - 3
     - 3
     - 3 (one modelled)
   * - Registers per stop
     - 3
     - 1
     - 1
     - 3
   * - Slots in the ring
     - 24
     - 3
     - 3
     - 9
   * - Owner of the S1 slot
     - ``(t - 3s) mod 8``
     - ``(t - s) mod 3``
     - ``(t - s) mod 3``
     - ``t mod 3``
   * - Starvation threshold
     - 24 (one revolution)
     - not used
     - 3 (one revolution)
     - not used
   * - Receive buffer
     - 64
     - 3 at stop 0, 2 at stop 2
     - not used
     - not used
   * - Pool sizes
     - 0 to 64
     - 1 or 2
     - not used
     - 0 to 2
   * - Return field count
     - 1 to 15
     - 1
     - not used
     - 1 to 2
   * - Inject queue per class
     - head and 3 to 6
     - head
     - head
     - head and 1

In the one-register models the owner's S2 field write is made in the same step as its S1
decision, and a flit moves one stop per cycle.

Messages
--------

``ring_messages.m`` runs the whole ring with the following flows. Every buffer holds exactly the
credits that point at it, as the budget rule allows.

.. list-table::
   :header-rows: 1

   * - Source
     - Destination
     - Class
     - Pool size
   * - 1
     - 0
     - 0
     - 2
   * - 1
     - 2
     - 1
     - 1
   * - 2
     - 0
     - 1
     - 1
   * - 2
     - 2 (self)
     - 0
     - 1

This gives two sources into one buffer, both classes at stops 1 and 2, a self-addressed flow with
self returns, a pool of two whose flits can be in flight together, and inserts blocked by passing
flits. The ownership rule sees a flit whose distance equals the owner's (1 to 2 into a slot of
stop 2) and flits it must refuse (1 to 0, and 2 to itself). Agent injects and buffer reads may
happen in any number between two ring cycles. The owner of a slot may write a reservation
whenever one of its heads holds a credit and still waits, which covers every starvation policy,
and otherwise writes a return from any non-empty accumulator, which covers every choice policy.

Each flit carries a sequence number modulo 2 for flows whose pool is 2. Sequence counters restart
when a flow is empty, so that equal states merge, and idle fields are undefined for the same
reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Error when
   * - Buffer ownership
     - A flit arrives at a stop whose buffer has no free entry, or an entry is written again
       before its read frees it
   * - Data and order
     - A read returns a flit of the wrong destination or class, or out of sequence for its
       source, destination and class
   * - Credit conservation
     - For a pool, outstanding differs from flits in the ring, plus flits in the destination's
       buffer, plus the destination's accumulator, plus credits in return fields
   * - No overdraw
     - Outstanding exceeds size
   * - Unexpected messages
     - A return targets a pool with fewer credits outstanding than it carries, a credit field
       comes back full to its owner, or a reserved slot comes back occupied
   * - Deadlock
     - The ring is not quiet and nothing can move (no flit or return in the ring, no buffered
       flit, no non-empty accumulator, no head holding a credit)

Forward progress
----------------

``ring_progress.m`` watches stop 0 exactly. Its two class heads are offered at any time with any
destination and hold a credit until they are inserted. Stops 1 and 2 may insert a flit for any
destination into any slot that is free at them and allowed by the ownership rule, and may
reserve any slot they own, so they can keep every slot that passes stop 0 occupied. Credits and
buffers are left out because a head that holds a credit keeps it until it is inserted. The ring
is the same seen from every stop, so stop 0 stands for all.

The check is that no head waits more than ``WAIT_BOUND`` cycles while holding a credit, and that
a reserved slot always comes back free to its owner.

The bound follows from the reservation pattern. In the scaled ring a stop sees its own slot every
3 cycles, and a slot comes back after 3 cycles. The worst case is a head that gets its credit in
cycle 2, just too late to be starving at the own slot of cycle 3. The stop reserves its slot in
cycle 6, the slot comes back free in cycle 9 and round-robin gives it to a fresh head of the
other class. Cycle 9 then carries a return, cycle 12 a reservation, and the head inserts in cycle
15 after waiting 13 cycles. The model confirms 13, and the same model checked against 12 fails
with this sequence.

For the design the same steps give the following, with the own slot in S1 in cycles ``8j``, its
S2 write in ``8j + 1`` and the starvation timer read at the S2 write. A head that gets its credit
in cycle 2 has waited 23 cycles at the write of cycle 25, is starving at the write of cycle 33,
and that slot comes back to S1 in cycle 56, where the other class may take it. The reservation
of cycle 49 comes back in cycle 72. The head therefore waits at most 70 cycles while holding a
credit, or 54 when the other class does not take the first reserved slot. This figure is derived,
not model-checked, and moves by a cycle for every register added between the timer and the S2
write.

Tile pipeline
-------------

``tile_pipeline.m`` models stop 0 as a tile of three registers in a nine-slot ring, so it owns
the S1 slot in every third cycle. The tile keeps a head and one entry behind it per class, the
pools, the ``head_ok`` and ``rule_ok`` flops and the round-robin state. Class 0 goes to the own
stop and to stop 2, class 1 to stops 1 and 2, so the ownership rule meets all three outcomes.
Sizes reset to 1, except 2 for class 1 to stop 2, and size writes of 0 to 2 go to class 0 to
stop 2.

In each cycle the environment presents any slot that the protocol allows in S1: empty, a flit
for this stop or for another, a reservation from another owner, or a return from another owner
of no more credits than are outstanding in that pool. It may also free one self-addressed credit.
Between cycles it may append to a queue and register a size write, which is applied at the end
of the next cycle. Own reserved slots are not tracked, because the ownership rule always holds
in the own slot and the environment may present it free anyway.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Error when
   * - No overdraw
     - An insert is made from a pool whose outstanding count is not below its size, or a pool
       is above its size other than after a size write lowered it
   * - Fresh check
     - An insert is made on flops that were computed for a different entry than the present
       head
   * - Direct recomputation
     - The insert bit or the chosen class differs from a decision computed directly from the
       present head, the ownership rule and the counts, where the direct count leaves out the
       credits returned since the flops were loaded

Results
-------

Runs of ``make model`` and ``make model-wrong`` with four threads. Times are wall-clock on the
shared build machine.

.. list-table::
   :header-rows: 1

   * - Model
     - State bits
     - States
     - Rules fired
     - Time
     - Result
   * - ``ring_messages``
     - 419
     - 1,118,880
     - 5,411,550
     - 39 s
     - no error
   * - ``ring_progress``
     - 40
     - 547,800
     - 5,044,108
     - 8 s
     - no error
   * - ``tile_pipeline``
     - 96
     - 577,368
     - 6,031,746
     - 17 s
     - no error

The design passes every check. Each wrong variant stops on the error below, which shows that the
checks can fail. State counts of failing runs vary a little with thread timing.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - Model
     - Variant
     - Change
     - Error
   * - ``ring_messages``
     - 1
     - Ownership rule ignores reservations
     - Reserved slot came back to its owner occupied
   * - ``ring_messages``
     - 2
     - Return target leaves the credit field full
     - Credits conserved
   * - ``ring_messages``
     - 3
     - Credits a stop owes itself go out in its own slots
     - Credit field arrived full at its owner
   * - ``ring_messages``
     - 4
     - Buffer reads take the newest flit of a class
     - Flit lost, repeated or out of order
   * - ``ring_messages``
     - 5
     - One pool a credit above the budget
     - Flit arrived at a full receive buffer
   * - ``ring_progress``
     - 1
     - No reservations
     - Head held a credit beyond the wait bound
   * - ``ring_progress``
     - 2
     - Ownership rule ignores reservations
     - Reserved slot came back to its owner occupied
   * - ``ring_progress``
     - 3
     - Round-robin always prefers class 0
     - Head held a credit beyond the wait bound
   * - ``ring_progress``
     - 4
     - Design checked against a bound of 12
     - Head held a credit beyond the wait bound
   * - ``tile_pipeline``
     - 1
     - Candidate for the entry behind does not raise the pool (``head_ok`` from registered
       state only)
     - Pool overdrawn
   * - ``tile_pipeline``
     - 2
     - Flops computed for the present head even when it is inserted
     - New head inserted on the old head's check
   * - ``tile_pipeline``
     - 3
     - Size write reaches the candidates only once applied
     - Pool overdrawn

Counterexamples
---------------

Registered ``head_ok`` (``tile_pipeline`` variant 1). The self pool of class 0 has size 1 and
nothing outstanding. Head A and entry B, both self-addressed class 0, are queued. A inserts into
an empty slot, and the candidate for B, loaded in the same cycle, compares the unchanged count 0
with size 1. B inserts into the next empty slot and outstanding reaches 2. In the design this is
a pool of 4 with 3 outstanding that sends two flits.

Stale check (``tile_pipeline`` variant 2). Class 0 holds head A for stop 2 with a credit and
entry B for the own stop behind it. A inserts, B moves into the head register, and the flops are
loaded from A's candidate. B inserts in the next cycle on A's check. B's pool happens to have a
credit, so only the fresh check catches it. With B's pool empty the same sequence overdraws it.

Late size write (``tile_pipeline`` variant 3). A size write of 0 to class 0 to stop 2 is
registered while that pool has size 1 and nothing outstanding, and a head for that pool arrives.
The write is applied at the end of the cycle, but the flops loaded in the same cycle used size 1,
so the head inserts into the next empty slot against size 0.

Reserved slot taken by the other class (``ring_progress`` with a bound of 12). Stop 0 gets a
class 1 head for itself while stops 1 and 2 keep every slot that passes it occupied and reserve
their own. Stop 0 starves, reserves its own slot, and a class 0 head for stop 1 is offered one
cycle before the reserved slot comes back. Round-robin gives the slot to class 0, and class 1
inserts only in the next reserved slot, after 13 cycles.

Each counterexample is a bench case: the registered ``head_ok`` and the stale check in
``test=eject`` (a head with a credit in front of an entry for an exhausted pool, at every stop and
class), the late size write in ``test=apb`` (the offer swept across a size write), and the
reserved slot taken by the other class in ``test=review`` (worst wait 66 cycles against 70).
The late size write behaves in the RTL as the interface document states: one insert may still
pass on the old size, and none after the write has completed.

Left out
--------

- Buffer reads, injects and size writes happen between ring cycles in any number, so the limit
  of one read per cycle and the port stage are not modelled.
- The accumulator choice (the fullest one, round-robin in every fourth field, values up to eight
  cycles old) is replaced by any non-empty accumulator, so the 56-field wait limit is not
  checked.
- The starvation policy is exact only in ``ring_progress``. ``ring_messages`` lets an owner
  reserve whenever a head waits, and ``tile_pipeline`` does not track own reservations.
- ``ring_messages`` has queues of one head and a fixed set of flows. Queue behaviour behind the
  head is left to ``tile_pipeline``.
- ``tile_pipeline`` writes sizes to one pool only, and it models the queue as a head and one
  entry behind, which is enough for back-to-back inserts from one pool because the environment
  refills the entry every cycle.
- The eject buffer's linked lists, the SRAM read and write hazard, configuration reads, resets
  and MBIST are not modelled.
- Deadlock is checked as a state invariant, not as liveness. A liveness check that the ring can
  always drain was tried on ``ring_messages`` and did not finish in five minutes.

Decisions for the specification
-------------------------------

The models needed the following rules. The specification now states them (Rules settled by the
protocol models), except that the RTL applies a size write one cycle later than rule 1.

1. The ``head_ok`` candidates computed in the cycle a size write is applied use the written
   value for the addressed pool. Otherwise one more flit can leave a pool that was just lowered
   to its outstanding count (variant 3 above).
2. The candidate for the next head is used whenever the head register is loaded, whether the
   present head is inserted or the register is empty. It is raised by one only when the present
   head is inserted and uses the same pool. An empty head register gives ``head_ok`` 0, and there
   is no bypass from the port stage into the head register.
3. A class is eligible when its head is valid, ``head_ok`` is 1 and the slot is unreserved or
   ``rule_ok`` is 1. When both classes are eligible, the class not chosen at the last insert
   wins. The round-robin state changes only on an insert.
4. ``rule_ok`` is 1 for every destination in the own slot, so an own reserved slot may be used
   by either class, including a self-addressed flit.
5. A starvation timer per class counts cycles in which the head holds a credit and is not
   inserted, and clears on an insert or when the queue is empty. The stop is starving while
   either timer is 24 or more. The reservation toggle is set in every owned slot where the stop
   is not starving, so the first owned slot at which it is starving, after one at which it was
   not, carries a reservation.
6. An owner overwrites the field of its own slot in S2 every time, so a reservation lasts exactly
   one revolution.
7. The reserved slot that comes back goes to whichever class round-robin picks, not to the
   starving class, which is why the wait bound is 70 cycles and not 54.
