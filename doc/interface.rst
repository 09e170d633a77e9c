Cayenne-RS interface
====================

Cayenne-RS is seen from outside as one block, ``cayenne_top``, with eight agent attachments, an APB
slave for credit sizing, an IEEE 1149.1 TAP for memory BIST and scan ports. This document gives
every port and register, and what happens wherever two requests meet on one resource, fully enough
to write a testbench from. The tile ``cayenne_tile`` is listed too, because integration places it
eight times and its ports carry the ring.

All times are in core clock cycles unless stated. The core clock is 1.125 GHz (888.888 ps).

Top ports
---------

Agent ports are named ``stop<n>_<port>`` with ``<n>`` from 0 to 7. Stops 0 to 3 have their agent
pins on the north edge and stops 4 to 7 on the south edge, in stop order. All other ports are on
the west edge.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.125 GHz, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asserted asynchronously, released through a synchronizer
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control (AMBA APB protocol, no ``pprot`` or ``pstrb``)
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - Transfer end and error
   * - ``tap_tck``
     - in
     - 1
     - Test clock, 50 MHz at most, asynchronous to the other clocks
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, active low, asserted and released asynchronously
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - Sampled on the rising edge of ``tap_tck``
   * - ``tap_tdo``
     - out
     - 1
     - Changes on the falling edge of ``tap_tck``, driven (not tri-stated) outside Shift states as 0
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and capture: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - 1 in scan shift: selects the scan path and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 116
     - Chains 0 to 111 are the tiles' (stop ``n`` has chains ``14n`` to ``14n+13``), 112 to 115 the top's own
   * - ``stop<n>_inj_req_valid``, ``stop<n>_inj_rsp_valid``
     - in
     - 1
     - Inject request (class 0) or response (class 1) flit offered
   * - ``stop<n>_inj_req_ready``, ``stop<n>_inj_rsp_ready``
     - out
     - 1
     - Inject port can take a flit
   * - ``stop<n>_inj_req_dest``, ``stop<n>_inj_rsp_dest``
     - in
     - 3
     - Destination stop, 0 to 7, own stop allowed
   * - ``stop<n>_inj_req_tag``, ``stop<n>_inj_rsp_tag``
     - in
     - 8
     - Agent's tag, returned unchanged on eject
   * - ``stop<n>_inj_req_data``, ``stop<n>_inj_rsp_data``
     - in
     - 256
     - Payload
   * - ``stop<n>_ej_req_valid``, ``stop<n>_ej_rsp_valid``
     - out
     - 1
     - Eject flit of that class offered
   * - ``stop<n>_ej_req_ready``, ``stop<n>_ej_rsp_ready``
     - in
     - 1
     - Agent takes the offered flit
   * - ``stop<n>_ej_req_src``, ``stop<n>_ej_rsp_src``
     - out
     - 3
     - Source stop of the flit
   * - ``stop<n>_ej_req_tag``, ``stop<n>_ej_rsp_tag``
     - out
     - 8
     - Tag given at injection
   * - ``stop<n>_ej_req_data``, ``stop<n>_ej_rsp_data``
     - out
     - 256
     - Payload

Agent ports
-----------

Every agent port follows the usual valid and ready rules. A flit is transferred on a rising edge of
``core_clk`` where valid and ready are both high. Valid may rise without waiting for ready, and once
high it stays high with stable data until the transfer. Ready may change in any cycle.

An inject port accepts one flit per cycle while its queue has room, and ``inj_*_ready`` comes
straight from a flop. With its head waiting, a class queue takes ``INJ_DEPTH + 1`` flits (the FIFO
and the head register) before ``inj_*_ready`` falls. Accepted flits enter the ring in order per
class. A flit leaves its stop only against a credit of the pool for its destination and class, so a
full pool holds the queue and then ``inj_*_ready`` falls. There is no limit on how long a flit may
wait for a credit.

An eject port offers one flit per cycle. ``ej_*_ready`` drives the load enable of the output
register, so a flit offered in a cycle where ready is high is replaced by the next one (or by
nothing) in the next cycle. Ready may toggle every cycle and the port still neither loses nor
repeats a flit. Holding ready low holds the flit and, once the staging behind it is full, the
receive buffer. It never holds the ring.

Delivery guarantees:

- Every accepted flit is ejected exactly once, at its destination, on the port of its class, with
  its source, tag and payload unchanged.
- Flits of one source, destination and class are ejected in the order they were accepted. Between
  classes, and between sources, the order is free.
- A self-addressed flit (destination equal to the stop) travels once round the ring and is ejected
  at its own stop like any other.
- A stop whose agent keeps an eject port's ready low holds only the credits of that destination.
  Other destinations keep their full rate, except that a class queue whose head waits for a credit
  of the held destination holds the flits behind it.

Latencies on an idle ring with the pools at their reset sizes (measured on the RTL and given in the
specification, Tile pipeline):

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Inject port to the ring (``inj_*_valid`` sampled to the slot leaving S2)
     - at least 4
   * - Pass-through, S1 to ``ring_out`` of one tile
     - exactly 3
   * - Ring arrival (slot in S1) to ``ej_*_valid``
     - at least 5

Throughput: each stop injects one flit and ejects one flit every cycle when the credits allow,
which is 256 bits per cycle or 288 Gb/s per link at 1.125 GHz.

Registers
---------

The APB slave decodes ``apb_paddr[11:2]``. Every register is 32 bits wide, and bits not listed read
as zero and ignore writes. Every access crosses into the core clock and back, so a transfer takes
about ten APB cycles. An access to an address not in this table ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Address
     - Access
     - Reset
     - Function
   * - ``0x000`` ``ID``
     - RO
     - ``0x43520001``
     - Block identifier and version
   * - ``0x004`` ``STATUS``
     - RW1C
     - ``0x00000001``
     - Bit 0 ``SIZES_RESET``: set by every core reset, including the MBIST hold. Write 1 to clear.
   * - ``0x400 + 0x40*s + 8*d + 4*c`` ``SIZE``
     - RW
     - 4
     - Bits 6:0: credit size of stop ``s``'s pool for destination ``d`` and class ``c``
   * - ``0x800 + 0x40*s + 8*d + 4*c`` ``OUTSTANDING``
     - RO
     - 0
     - Bits 6:0: credits of that pool in use (flits sent and not yet returned)

Size writes. A ``SIZE`` write is refused with ``apb_pslverr`` and changes nothing when the value
(all 32 bits of ``apb_pwdata``) is above 64, or when ``SIZES_RESET`` is set. Writes to ``ID`` and
``OUTSTANDING`` end normally and change nothing. Software therefore clears ``SIZES_RESET`` first and
then programs every size it needs. If a core reset or an MBIST run comes between two size writes,
the next size write fails, because ``SIZES_RESET`` is set again and every size is back at 4. This
stops a mix of programmed and reset sizes from over-subscribing a receive buffer.

Budget rule. For every destination, the sizes of the 16 pools that point at it (8 sources, 2
classes) must not add up to more than 64, counting for each pool the larger of its size and its
outstanding count. The reset value gives exactly 64.

Moving credits. Sizes may change during traffic. To move ``k`` credits from pool A to pool B of the
same destination, software lowers A's size by ``k``, reads A's ``OUTSTANDING`` until it is no
greater than the new size, and only then raises B's size by ``k``. A lowered size stops new flits
from A's pool until its outstanding count falls below the new size. Flits already sent are not
affected.

Timing of a size write. The tile applies a size write in the second core cycle after the APB
crossing presents it, and the insert decision uses the new size from the cycle after that.

Configuration bus
-----------------

The top reaches the tiles' pools over a narrow core-clock bus, ``cfg_*``, shared by all eight
tiles. It is visible only at the tile ports.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle access strobe
   * - ``cfg_write``
     - in
     - 1
     - 1 writes ``cfg_wdata`` to the pool's size, 0 reads the pool
   * - ``cfg_stop``
     - in
     - 3
     - Addressed stop, compared with ``stop_id``
   * - ``cfg_pool``
     - in
     - 4
     - Pool index, ``{dest[2:0], class}``
   * - ``cfg_wdata``
     - in
     - 7
     - New size, 0 to 64
   * - ``cfg_rdata``
     - out
     - 16
     - ``{1'b0, outstanding[6:0], 1'b0, size[6:0]}`` of the addressed pool in the second cycle after a
       read strobe to this stop, zero in every other cycle, so the top can OR the eight tiles

A strobe in cycle ``k`` is registered at the tile edge and applied at the end of cycle ``k+1``.
The tile ignores ``cfg_*`` while ``rst_n`` is low.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures ``0101``. ``tap_trst_n``
resets the TAP controller to Test-Logic-Reset and loads ``IDCODE`` without any synchronizer, so the
controller follows TMS from the first rising TCK edge after release. TMS held high for five TCK
cycles resets it too, with the same effect as ``tap_trst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Instruction
     - Code
     - DR bits
     - Function
   * - ``IDCODE``
     - ``0001``
     - 32
     - Captures ``0x1CA75001`` (version 1, part ``0xCA75``, manufacturer field zero for integration to set)
   * - ``MBIST_RUN``
     - ``1000``
     - 1
     - Capture loads the run request. Update-DR loads it from the shifted bit. A change from 0 to 1 starts MBIST.
   * - ``MBIST_STATUS``
     - ``1001``
     - 42
     - Captures ``{fail[39:0], busy, done}`` with ``done`` in bit 0, shifted out first
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1
     - Captures 0

``fail[5*s + m]`` belongs to SRAM ``m`` of stop ``s``, where SRAMs 0 to 3 hold payload bits 63:0 to
255:192 and SRAM 4 holds the header. The fail bits are valid while ``done`` is 1, and read as 0
while it is 0.

Memory BIST
-----------

A run starts when the ``MBIST_RUN`` request rises, synchronized into the core clock. A rise while a
run is busy, or while the core is in reset, is ignored. ``done`` and ``busy`` are synchronized into
TCK separately, so a capture in the last TCK cycle of a run can show both or neither. Software polls
until ``done`` reads 1. The run clears ``done`` and every fail bit, holds the eight tiles in reset,
sets ``SIZES_RESET``, runs March C- on all 40 SRAMs in parallel (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0,
⇕r0, with all-zero and all-one words), and releases the tiles. It takes about 700 core cycles.
``done`` then stays 1 until the next run or a core reset, and the fail bits stay as found until the
next run. MBIST discards all traffic: the ring, queues, eject buffers and pools restart empty, with
every size at 4. While it runs, the agent ports show ``ready`` and ``valid`` low and every APB
access ends with ``apb_pslverr``.

Resets
------

Each reset is asserted asynchronously. While a domain is in reset none of its ports accepts a
transfer. Every reset must be held low for at least 40 ns with ``core_clk`` and ``apb_clk``
running, which covers the synchronizers, the core reset pipeline and the four-phase handshake of
the APB crossing. After release, the first access may come in the next cycle of its clock.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Every stop and the top's core logic restart: flits in the ring, the queues and the eject
       buffers are lost, sizes return to 4, outstanding counts to 0 and ``SIZES_RESET`` is set.
       The MBIST controller and ``done`` are cleared, and the fail bits keep their values:
       ``MBIST_STATUS`` shows the last run's result until the synchronized ``done`` falls, within
       two TCK edges, and then reads 0 until the next run ends. Inject ``ready`` and eject
       ``valid`` fall within four core cycles after assertion and stay low until at least
       the second cycle after release. An APB transfer that is waiting, or starts, while the core is in reset ends with
       ``apb_pslverr``. The TAP is not affected.
   * - ``apb_rst_n``
     - The APB side of the slave restarts and ``apb_pready`` is low. A transfer that has already
       reached the core side completes there (a size write may take effect) and its answer is
       dropped. Traffic, sizes and the TAP are not affected.
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset and the ``MBIST_RUN`` request is cleared. A run in
       progress continues, and its result stays readable. Traffic and APB are not affected.

The APB side sees the core reset through a synchronizer, so its view lags by up to four APB
cycles (40 ns) at both ends. A transfer that is already waiting when ``core_rst_n`` falls can still
end normally within that time, and an access that starts within 40 ns after ``core_rst_n`` rises
can still end with ``apb_pslverr``. Software retries such an access once.

All three together restart everything. A tile's ``rst_n`` comes from the top's core reset pipeline,
and must be low for at least two core cycles, which the pipeline always exceeds. The pipeline has
the same depth to every tile, so all stops leave reset in the same cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Request and response heads, both eligible, for one slot
     - Round-robin between the classes. The one not chosen waits for a later slot.
   * - Eject and insert in one slot
     - Both. The arriving flit is ejected and the stop's own flit is inserted in the same slot.
   * - Both classes on the one SRAM read port
     - One read per cycle, round-robin between classes that have a buffered flit and staging room.
       The order between classes is free.
   * - Read and write of one buffer entry
     - Never in the same cycle. An entry is readable from the cycle after it is written.
   * - Insert and credit return on one pool in one cycle
     - Both are applied. Outstanding becomes outstanding + 1 - count.
   * - APB size write to a pool in use
     - Allowed. Takes effect as described under Registers. The budget rule and the rule for moving
       credits keep the buffer from over-subscription.
   * - MBIST against traffic
     - MBIST wins. Traffic is discarded as described under Memory BIST.
   * - Two APB transfers
     - Serialized by the APB protocol. A new transfer waits until the previous handshake has
       returned to idle.
   * - APB access and core reset or MBIST
     - Ends with ``apb_pslverr``, with no effect in the core.
   * - ``MBIST_RUN`` rise during a run
     - Ignored.
