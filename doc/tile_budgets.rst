Tile port budgets
=================

The tile is timed alone against the delays that ``sdc/cayenne_tile.sdc`` puts on its
ports. Each delay is what the top spends outside the tile on that path, counted from
the mean clock arrival at the tile's registers, so the top closes whenever every tile
meets its own constraints and the top meets the same figures from its side. The
figures below come from the top's floorplan (Cayenne-RS architecture, Floorplan) and
from the slow-corner Liberty of the cells that sit on each path.

The clock is 888.9 ps with 27 ps of setup uncertainty, which leaves 861.9 ps for
every register-to-register path. Typical cell figures at the slow corner (LVT,
0.63 V, 100 C) are 63 ps from clock to output of ``DFFHQNx1``, about 40 ps for a
``BUFx4`` with a short wire, 16 ps of setup and 8 ps of hold. At the fast corner the
clock to output is about 31 ps.

Budgets
-------

All times are in ps. Input ports are driven by ``BUFx4_ASAP7_75t_L``. The ``-min``
values are the hold budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Far end
     - Input max
     - Input min
     - Output max
     - Output min
     - Load (fF)
   * - ``ring_in_*``, ``ring_out_*``
     - S3 of the upstream tile, S1 of the downstream tile
     - 560
     - 0
     - 560
     - 0
     - 5
   * - ``inj_req_*``, ``inj_rsp_*``
     - agent, through the top's inject port
     - 420
     - 0
     - 420
     - 0
     - 10
   * - ``ej_req_*``, ``ej_rsp_*``
     - agent, through the top's eject port
     - 460
     - 0
     - 460
     - 0
     - 10
   * - ``rb_wen``, ``rb_waddr``, ``rb_wdata``, ``rb_ren``, ``rb_raddr``
     - SRAM inputs, through the MBIST collar mux
     -
     -
     - 220
     - -15
     - 10
   * - ``rb_rdata``
     - SRAM read data
     - 250
     - 100
     -
     -
     -
   * - ``rst_n``, ``stop_id``, ``cfg_*``
     - top flops in the middle channel
     - 350
     - 0
     - 350
     - 0
     - 10
   * - ``scan_en``, ``scan_in``, ``scan_out`` in func and capture
     - top scan wiring in the middle channel
     - 350
     - 0
     - 200
     - 0
     - 10
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - tester, at 10 ns
     - 4000
     - 0
     - 4000
     - 0
     - 10

Ring links
----------

A ring link runs from S3 at the east edge of one tile to S1 at the west edge of the
next. Between abutting tiles it is a straight 10 um run across the channel, which
costs a few ps. The two wrap hops are about 70 um of buffered wire, two ``BUFx4``
and the wire, which we allow 150 ps at the slow corner. Every tile is the same, so
its budgets must hold for the wrap hop too.

Let ``D`` be the input delay on ``ring_in`` and the output delay on ``ring_out``.
Each tile then keeps ``861.9 - D`` for its own part of the link, and the link as a
whole needs

``2 (861.9 - D) + hop + skew <= 861.9``

With the 150 ps hop and the whole 100 ps of core skew that the hierarchy allows,
``D`` must be at least 556 ps, so we use 560 ps. Each tile then has 302 ps from S3
to ``ring_out`` and from ``ring_in`` to S1. The placed tile uses about 180 ps on the
way out (the flop, its port buffer and the wire to the east edge) and 70 ps on the
way in. The spare time goes to the clock skew between distant tiles rather than to
logic, which also keeps S1 and S3 near their edges.

Hold uses 0 ps on both sides. Each tile then holds its own half of the link with its
own clock-to-output or input buffer, and the link as a whole holds with about 30 ps
of skew between neighbouring tiles at the fast corner.

Agent ports
-----------

The top's agent ports have 356 ps (inject) and 400 ps (eject) outside the die, for
inputs and outputs alike. Between the die edge and the tile's north pins the top adds
its port buffer and about 40 um of wire past the SRAM group, some 60 ps at the slow
corner. The tile therefore sees 420 ps on the inject ports and 460 ps on the eject
ports. ``ej_req_ready`` and ``ej_rsp_ready`` drive the load enable of a 268-bit
output register, and the 400 ps left inside the tile cover that fanout tree.

Receive buffer
--------------

The SRAM has a typical view only, so its figures take the 10% derate and the
budgets here are estimates. A write or read request from the tile reaches the SRAM
through the collar mux (about 30 ps) and up to 60 um of wire (about 50 ps), and must
meet 55 ps of setup. The SRAM clock branch arrives early to meet hold, about 30 ps at
the fast corner, which we take as 60 ps at the slow corner. That gives
``55 + 30 + 50 + 60 = 195`` ps, rounded to 220 ps.

For hold, 55 ps less the 30 ps of early clock and about 10 ps through the mux and
wire leaves 15 ps that the tile must deliver at its pin, so the output ``-min`` is
-15 ps.

Read data leaves the SRAM 240 ps after its clock (218 ps and the derate). The early
branch gains at least 30 ps and the wire back to the tile costs about 40 ps, so the
input delay is 250 ps. The shortest arrival is ``218 x 0.9 - 60 = 136`` ps, which we
round down to 100 ps.

Configuration bus, reset and scan
---------------------------------

``cfg_*`` and ``rst_n`` come from top flops in the middle channel, which may be up to
about 250 um of buffered wire away along the channel. That is 63 ps from the flop,
about 175 ps of wire and a buffer, which we round to 350 ps. ``cfg_rdata`` goes back
the same way. ``stop_id`` is tied at the top and takes the same budget. The reset
fans out to every flop, and the 512 ps left inside the tile cover its buffer tree.

Scan ports have 4 ns on both sides in shift. In func and capture ``scan_en`` is held
low and the scan inputs still reach the SI pins, so they keep the channel budget.
``scan_out`` leaves through a lockup latch that opens at the falling clock edge, so
it gets 200 ps.
