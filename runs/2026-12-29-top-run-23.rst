Tile pads in front of the leaf buffers (top run 23)
===================================================

``make signoff THREADS=8`` in a clean clone of ``5adab67``, its build seeded with top run 21's
tile and top databases, so make rebuilt the top from its clock correction on. The run was
stopped during its top sign-off, once the slack check had failed.

Cause and fix tried
-------------------

Top run 21 failed the own flat timing check at stop 2, whose tile had a pad buffer at its
clock pin. Flat timing reads the padded tiles 5 to 6 ps worse than their views (run 21's
record), because the pad drives the pin with a sharper edge than the tree. ``5adab67`` put
the pads in front of the leaf buffer that drives each pair of tiles (stops 0 and 7, 1 and 6,
2 and 5, 3 and 4) instead, one chain buffer (17.7 ps) a pad.

.. code-block:: text

   clock: tile_clock_buffer_3_2: 1 buffers ahead of it (its tiles 19.5 and 20.0 ps before the latest tile)
   clock: tile_clock_buffer_3_3: 2 buffers ahead of it (its tiles 26.8 and 27.4 ps before the latest tile)

.. list-table::
   :header-rows: 1

   * - Tiles' registers against the top's register mean, SS (ps)
     - stop 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Run 21 (pads at the pins)
     - +10.0
     - +14.1
     - +26.8
     - +14.8
     - +14.6
     - +26.7
     - +13.5
     - +8.7
   * - Run 23 (pads at the leaves)
     - +6.0
     - +10.1
     - +2.5
     - +25.8
     - +25.1
     - +1.9
     - +9.5
     - +4.7

The pad in front of ``tile_clock_buffer_3_2`` moved stops 2 and 5 by 14.8 ps at SS, not the
22.1 ps of a chain buffer, and the pair came 2 ps after the register mean. After the
correction setup read +1.2 ps at SS and hold -5.9 ps at FF; after the ECO -0.3 ps and +6.4 ps
(the ECO's own reports).

Result
------

Tile sign-off: SIGNOFF PASS, 28 passed (top run 20's tile). Top sign-off: slack failed, setup
-2.0 ps at SS in func, capture and mbist, ``stop5_ej_rsp_ready`` into ``u_stop5``, 2 of 13,101
endpoints. The run was stopped there; no own check ran.

With one chain buffer per pair, the pairs cannot be set closer than about 18 ps, and the
eject-ready window needs every tile within a few ps of the same place. ``8688767`` puts the
pads back at the pins, and ``a888b64`` adds a flat ECO stage that mends what flat timing
misses there by threshold swaps (top run 24).
