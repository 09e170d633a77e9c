# Cayenne-RS

Cayenne-RS is an eight-stop, credit-managed, one-way ring for a GPU cluster interconnect. Every
cycle it moves one 280-bit slot (256-bit payload, 16-bit header, 8-bit credit-return field) from
stop to stop at 1.125 GHz in ASAP7, so each stop can inject and eject 288 Gb/s. A stop injects
only against a credit for the flit's destination and class, so destinations never reject a flit.
The ring is one hardened tile, `cayenne_tile`, placed eight times under `cayenne_top`, which adds
the 40 receive-buffer SRAMs, the two wrap hops, memory BIST, an IEEE 1149.1 TAP and an APB slave.

![Routed tile](runs/2026-12-25-tile-outline.png)

The routed tile (137.4 x 71.3 um): ring in on the west, out on the east, agent and buffer pins on
the north edge, configuration, scan and clock on the south edge.

## Status

The tile is signed off: `signoff run signoff/cayenne_tile.toml` gave SIGNOFF PASS on tile run 10
(flow b43c384, RTL 418604d), with its figures in `runs/signoff.csv`, and `make signoff` rebuilt it
from a clean checkout to the same layout and the same verdict (77 min for its stages, 17 min for
its sign-off at `-j 8`; runs/2026-12-25-make-signoff.rst). The top is not signed off. It was
routed to GDS and run through `signoff` in full twice (top runs 1 and 2, whose final database
came from stages run by hand on run 1's route); its misses from those runs stand in
`signoff/pending`. The same `make signoff` (top run 3, flow edd2adc) and a trial with the clock
tree padded on global-route parasitics (top run 4, flow 352420d) both reached the top's
detailed route, whose last iterations ran on one thread for over an hour each against M6
blockages added beside the tiles (since taken out again); run 4 was stopped there and run 3
was still routing at the time of this status. Top run 5, the current flow without the
blockages, routed in 65 min with one marker, but its ECO stage crashed in `insert_buffer`. No
top run of this flow has a final database or a sign-off run, and the wall time of a whole
`make signoff` is not known. The project's own checks on the final netlists are listed below
with their state, from top run 2. The RTL is frozen at `418604d` (see below).

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| CI (`.ci/run` in a fresh clone, empty HOME) | well inside 180 min, aim 20 | passes in about 16 min ("ci: 10 passed, 0 failed"), beside two top builds | edd2adc |
| Payload rate per link (`link_gbps`) | 288 Gb/s | 288.0 (one flit per cycle at every stop; 287.996 at the bench's 0.8889 ns period) | tile sign-off run at c4b3ff2 |
| Bench runs on RTL | all pass | 12 of 12, about 30 s together | `tb/run.sh` at bf121dd |
| Line and branch coverage | 90% | top 100% and 100%, tile 100% and 100% | coverage check, 502bf5f (doc/coverage.rst) |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 19 of 20 (c223bf2); tile 29 of 30 and 20 of 20 (bf121dd); survivors argued equivalent in doc/coverage.rst | `signoff --only mutants` |
| Protocol models | no error | 3 models pass; 12 wrong variants each fail | `make model`, a7e310d |
| Tile cells at synthesis | about 21,000 (limit 42,000) | 24,383 at `INJ_DEPTH` 3 (7,880 flops) | tile sign-off run at c4b3ff2 |
| Top's own cells | about 16,000 (limit 32,000) | 6,166 at synthesis, 19,158 placed | `make top-place`, c4b3ff2 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed; the same from `make signoff` in a clean clone (lock not applicable there) | tile run 10, b43c384; runs/2026-12-25-tile-eco.rst; make signoff at edd2adc, runs/2026-12-25-make-signoff.rst |
| Tile setup, routed, worst over modes | >= 0 | +7.1 ps at SS, +104.4 at TT, +158.3 at FF | same |
| Tile hold, routed | >= 0 | +6.8 ps at FF, +13.2 ps at TT, +22.1 ps at SS | same |
| Tile slew, capacitance | within Liberty and SDC limits | no pin over | same |
| Tile utilization | 58% | 58.2% routed (5,438.5 um2 over 9,346.1 um2) | same; outline from run 4's routed growth of 1.18 |
| Static IR drop, tile | 0.4% | 0.284% (1.99 mV) | same |
| Tile DRC, LVS, equivalence, gate-level bench | clean | clean | same |
| Tile power, clock skew | | 22.8 mW in the peak window; skew 53.0 ps, worst port register 30.4 ps from the mean | same |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed; left: setup -36.5 ps at SS, one clock pin 0.69 ps over its slew limit, two M6 spacing markers, one synchronizer first stage before a lockup latch (all in `signoff/pending`) | top run 2 (run 1 with its ECO); runs/2026-12-25-top-signoff.rst |
| Top setup and hold, routed, worst over modes | >= 0 | setup -36.5 ps at SS (agent inputs into the tiles, func, capture, mbist; 20 endpoints), TT and FF met; hold +8.2 ps at FF, met everywhere | same |
| Top slew, DRC, LVS, routing | clean | no slew or capacitance pin over; DRC and LVS pass; 2 M6 spacing markers from the router | same |
| Top utilization | 53% | 53.97% (tiles, SRAMs and top cells over the core) | top run 2 sign-off |
| Static IR drop, top | 2.0% at 1.25 x peak | 1.44% (10.05 mV) at the bump points with sign-off's peak-window power (245.97 mW); static drop scales with current, so 1.80% at 1.25 x that power (computed, not run) | top run 2 sign-off |
| Clock skew across the hierarchy | 100 ps | 198.7 ps at SS, 140.8 ps at FF (open; the top's own registers spread 164.8 ps) | own check on top run 2 |
| Flat timing across the hierarchy | >= 0 | setup -187.6 ps at SS (func, into a tile's input hold buffer), hold -15.5 ps at FF (open) | own check on top run 2 |
| SLVT share | at most 25% per level | 0% at both levels | own check on the final layouts (top run 1) |
| Utilization, own check | tile 58%, top 53% | tile 58.6%, top 54.0% (within their tolerances) | same |
| Scan chains | at most 600 flops, within 5% | tile 14 chains of 562 to 563, top 4 of 135 to 136 | 7689223 and 6043653 |
| Scan shift and MBIST on netlists | pass on final netlists | all 116 chains shift (top run 1's netlist; the ECO changes no chain); MBIST March C- passes through the TAP (top run 2) | own checks on the final layouts |

Open items are listed, each with its figure, in `signoff/pending`. The run table and records are
in [runs/](runs/).

## RTL freeze

The RTL is frozen at commit `418604d`, the last change to `rtl/` and `sim/`. The runs since then
(routing of both levels, the tile's ECO, coverage and mutants) called for no RTL change. A later
RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | The specification: protocol, pipeline, units, clocks, resets, test, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, TAP, resets and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip and for test engineering |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | The Murphi models of the protocol and the tile pipeline |
| [doc/tile_budgets.rst](doc/tile_budgets.rst) | The tile's port budgets, derived from the top floorplan |
| [doc/top_floorplan.rst](doc/top_floorplan.rst) | The top's floorplan, power grid, early IR run, budgets, clock tree and routing |
| [doc/coverage.rst](doc/coverage.rst) | Line and branch coverage, mutants and their survivors |
| [runs/](runs/) | Run table and run records |

## Tools

The project needs these tools on the machine, as installed here: `signoff` (the sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, GNU make, Python 3, and rumur for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | The test command: installs what it needs, then runs `make ci` |
| `make ci` | Lock, design, bench, mutants and coverage on the RTL; the four-state check; the tile through placement with its early sign-off run and floorplan check; the top's netlist with its early sign-off run |
| `make bench` | The bench on the RTL through `signoff` |
| `bash tb/run.sh` | The bench directly in Verilator, one line per run |
| `make tile-place`, `make top-place`, `make top-ir` | The flow of each level through placement, and the top's early IR run |
| `make tile-final`, `make top-final` | Each level to its final database and GDS (the tile through its ECO stage `make tile-eco`); the top reads the tile's final views |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks on the final layout |
| `make model` | The Murphi models (outside CI; about one minute) |
| `make model-wrong` | The models' deliberately wrong variants, each of which must fail |

Build results go to `build/`, which is not committed. Every stage reruns when the content of its
inputs changes.
