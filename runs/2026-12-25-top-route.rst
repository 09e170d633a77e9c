Top clock tree and routing on the routed tile
=============================================

The top was rebuilt on views of tile run 5's final database (``build/tile_preeco``, before the
tile's ECO, so that it could start while the ECO ran): die 636.768 x 265.680 um, 52.9% at the
floorplan, setup +49.1 ps at SS after placement. A scratch run on the older tile had found the
faults that the committed flow now answers, each in its own stage.

Faults found and fixed
----------------------

* Tile clock pins. The builder's macro tree spread the eight tile pins over 96 ps. The pins now
  get a balanced tree of their own along the middle channel, and they agree to 1 ps.
* Long runs on thin layers. The first global route left runs of 300 um and more on M2 and M3,
  and setup read -305 ps before repair. Resistance-aware layer assignment read -43 ps on the
  same placement. In the repair step the option made ``repair_design``'s incremental reroute stop
  with ``GRT-0183`` (heap underflow), so it is used in the detailed step only.
* Pin access. ``DRT-0073 No access point for u_stop4/cfg_pool[0]``: the turned tiles' M3 pins lie
  6 nm off the M3 tracks. A probe of ``pin_access`` passed once a second M3 pattern at the pins'
  phase was added, and the route stage adds it after the global route.
* Hold repair on global-route parasitics rerouted the nets of each delay cell at once, and had
  not finished 4,803 endpoints after 40 minutes. It now runs on placement estimates.

Tree and repair
---------------

.. list-table::
   :header-rows: 1

   * - Stage (commit)
     - Setup at SS
     - Hold at FF
     - Note
   * - Tree and repair (c4b3ff2)
     - +6.3 ps
     - -12.6 ps
     - 1,238 hold buffers; tile pins -106 ps from the register mean at FF
   * - Global route before repair (542e735)
     - -262.4 ps
     - -80.1 ps
     - repair sees M2 and M3 for the long runs
   * - Global route after repair (542e735)
     - -231.3 ps
     - -45.3 ps
     - hold repair stopped on 6,092 endpoints (RSZ-0064); area 55%

The hold misses are the agents' inputs into the tiles (worst ``u_stop1/ej_req_ready``), and most
setup misses are the paths that leave them. Both come from one cause: the tiles' tree is about
115 ps slower at FF than the register tree, even from a tap on the clock entry's trunk, so the
tiles' registers clock about 45 ps after the top's while the view puts their latency at 150.6 ps.
The fix holds the register tree back by that difference. In a scratch run of the tree stage
on the same placement (``build/top_fix``), five clock buffers ahead of ``clkbuf_0_core_clk``
brought the tiles to -1.3 ps from their target at FF::

   cts: 5 buffers ahead of the register tree, tiles -1.3 ps from their target at FF

The same scratch run went on through the global-route stage. Hold at FF before repair fell
from -80.1 ps (-199.3 ns in all) to -43.8 ps (-20.3 ns), and the tree stage's own repair left
setup at -44.0 ps and hold at +2.4 ps (1,682 hold buffers). After the global-route repair, setup
still read -172.7 ps at SS and hold -43.8 ps at FF, with repair seeing the slower layers, so the
tree change alone does not close the top.

The committed run above was not restarted for it. Its detailed route (8 threads, M3 tracks at
phase 0.015 um) started from a global route that read -181.1 ps at SS and -27.3 ps at FF, and
went from 40,224 violations after its first pass to 353 at the seventh iteration and 5 at the
fourteenth (about an hour at 8 threads), where it stood at the time of this record. No finished
detailed route, GDS or sign-off run of the top exists yet. The half-pitch M3 pattern, 6 nm from
the regular one, may be part of the slow end of the route, and was not examined.
