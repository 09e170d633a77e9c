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

![Signed-off top](runs/2026-12-25-top-run-7.png)

The signed-off top (636.8 x 265.7 um, top run 7): eight tiles in two rows, each stop's five
SRAMs between its tile and the die edge, the TAP, APB slave, MBIST controller and clock entry
in the west column.

## Status

The design is not signed off as a whole, and this commit is not a release. The tile is signed
off from a clean clone twice: `make signoff` at `e6c288d` (top run 9,
runs/2026-12-26-top-run-9.rst) gave SIGNOFF PASS with 28 checks, the locked limits included, as
`e0ccc19` had (top run 8). Its build does not repeat exactly: the placer's `optimize_mirroring`
breaks ties by the order of objects in its process's memory, and runs 8 and 9 placed the tile
differently; without that step two clones built the same tile, but its ECO stopped on a setup
miss (top run 10). The top of top run 9 carries the fixes of top run 8 (the tiles' input
transition limits, the clock correction of the top's leaves and SRAM groups, the ECO's hold
margin) and two new ones: no rows within 8 um of the wrap tiles' outer edges, which took the
route from top run 8's 19 to 28 stuck markers to one, and views whose setup and hold checks
are tables over the input transition (global route -10.8 ps only on a scan hop that sign-off's
modes do not time at the functional period, against -18.4 ps on agent inputs in run 8). Its
route kept one M6 marker against `u_stop7`'s west edge, its ECO's second round then fell back to
routing every net again, and the run was stopped there, short of the top's sign-off. The top's
last signed-off layout is still top run 7 (SIGNOFF PASS, 28 checks, flow `1cdf0f4`), on which
two of the project's own checks fail: clock skew across the hierarchy (129.2 ps at SS against
100) and flat timing across it (-139.3 ps setup at SS, -3.5 ps hold at FF). What stays open is
listed, with its figure, in `signoff/pending` and in [doc/risks.rst](doc/risks.rst).
The RTL is frozen at `418604d` (see below).

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| CI (`.ci/run` in a fresh clone, empty HOME) | well inside 180 min, aim 20 | passes in 989 s ("ci: 13 passed, 0 failed"), with the tile's bench and mutants, the scan false-path cases, the chain list generator and the build comparison | ea16de9 |
| `make signoff` from a clean checkout | both levels to GDS, `signoff` on each, own checks, hand-off views | not finished: the tile passed (stages 56 min, sign-off 18 min beside the top's stages); the top's route ended with one marker after 1 h 49 min, its ECO's second round fell back to routing every net again, and the run was stopped there after 290 min, short of the top's sign-off | top run 9 at e6c288d; runs/2026-12-26-top-run-9.rst |
| Payload rate per link (`link_gbps`) | 288 Gb/s | 288.0 (one flit per cycle at every stop; 287.996 at the bench's 0.8889 ns period) | tile sign-off run at c4b3ff2 |
| Bench runs on RTL | all pass | 12 of 12, about 30 s together | `tb/run.sh` at bf121dd |
| Line and branch coverage | 90% | top 100% and 100%, tile 100% and 100% | coverage check, 502bf5f (doc/coverage.rst) |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 19 of 20 (c223bf2); tile 30 of 30 and 20 of 20 with its own bench (4bdc81a); top survivors 11 and 94 proved equivalent under stated assumptions (`make formal`, doc/coverage.rst) | `signoff --only mutants` |
| Protocol models | no error | 3 models pass; 12 wrong variants each fail | `make model`, a7e310d |
| Tile cells at synthesis | about 21,000 (limit 42,000) | 24,383 at `INJ_DEPTH` 3 (7,880 flops) | tile sign-off run at c4b3ff2 |
| Top's own cells | about 16,000 (limit 32,000) | 6,166 at synthesis, 19,158 placed | `make top-place`, c4b3ff2 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (lock included), from `make signoff` in a clean clone (top runs 8 and 9, which placed the tile differently); `--release` passed on run 8's | top run 9 at e6c288d; runs/2026-12-26-top-run-9.rst |
| Tile setup, routed, worst over modes | >= 0 | +8.3 ps at SS, +102.0 at TT, +151.0 at FF | same |
| Tile hold, routed | >= 0 | +7.0 ps at FF, +13.5 ps at TT, +24.3 ps at SS | same |
| Tile slew, capacitance | within Liberty and SDC limits | no pin over | same |
| Tile utilization and outline | 58%; die at most 9,830 um2 | 58.6% routed (5,438.5 um2 over 9,346.1 um2); die 9,792.2 um2 | same |
| Static IR drop, tile | 0.4% | 0.284% (1.99 mV) | same |
| Tile DRC, LVS, equivalence, gate-level bench | clean | clean | same |
| Tile power, clock skew | | 22.76 mW in the peak window; skew 53.3 ps, worst port register 31.0 ps from the mean | same |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, and 30 with `--release` at b68e8c2 (top run 6 by one `make signoff`: SIGNOFF FAIL, 24 passed; top run 8: no routed layout) | top run 7, make from the clock stage at 1cdf0f4 on run 6; runs/2026-12-25-top-run-6.rst, runs/2026-12-26-top-run-8.rst |
| Top setup and hold, routed, worst over modes | >= 0 | setup +5.9 ps at SS, +112.2 at TT, +170.4 at FF (func, capture, mbist; shift above +4,137); hold +26.4 ps at SS, +16.0 at TT, +3.3 at FF in every mode | same |
| Top slew, DRC, LVS, routing | clean | no slew or capacitance pin over (clock pins 41.3 ps at most); DRC and LVS pass; no routing marker | same |
| Top utilization | 53% | 53.9% (tiles, SRAMs and top cells over the core) | own check on top run 7 |
| Static IR drop, top | 2.0% at 1.25 x peak | 1.43% (9.98 mV) on VDD, 1.19% on VSS, at the bump points with sign-off's peak-window power (247.15 mW); static drop scales with current, so 1.78% at 1.25 x that power (computed, not run) | same |
| Clock skew across the hierarchy | 100 ps | 129.2 ps at SS, 86.7 ps at FF (open; top run 8, which carries the fix, has no routed top to measure) | own check on top run 7 |
| Flat timing across the hierarchy | >= 0 | setup -139.3 ps at SS (func, `cfg_wdata[0]` into a tile's input hold cell on a slow edge), hold -3.5 ps at FF (open; not measured on top run 8) | own check on top run 7 |
| SLVT share | at most 25% per level | 0% at both levels | own checks on top runs 6 and 7 |
| Utilization, own check | tile 58%, top 53% | tile 58.5%, top 53.9% (within their tolerances) | own checks on top runs 6 and 7 |
| Scan chains | at most 600 flops, within 5% | tile 14 chains of 562 to 563, top 4 of 135 to 136 | 7689223 and 6043653 |
| Scan shift and MBIST on netlists | pass on final netlists | tile 14 of 14 chains alone, top 116 of 116; MBIST March C- passes through the TAP | own checks on top runs 6 and 7 |

## Hand-off

No release is declared. What can be handed over now is built by `make handoff` from the best
routed databases: the tile of top run 8 (signed off, `--release` passes) and the top of top run
7 with top run 6's tile (signed off, `--release` passes, two own checks failing). For each level
it writes the filled GDS, a LEF abstract, netlists for simulation and LVS, Liberty views at SS,
TT and FF, SPEF, each mode's SDC and a manifest, and checks their pins against the netlist and
the floorplan (runs/2026-12-26-top-run-8.rst, Hand-off views). The integration notes, the test
document and the risks document go with them. Open before a release: clock skew and flat timing
across the hierarchy on a routed top that carries their fixes, the route markers at the wrap
tiles' edges that stopped top run 8, and a top rebuilt by the current flow.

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
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip: views, ports and budgets, clocks, resets, power, outline and cell counts |
| [doc/test.rst](doc/test.rst) | Scan chains, test modes and memory BIST through the TAP, for test engineering |
| [doc/risks.rst](doc/risks.rst) | Open risks, each with its figure and what would close it |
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
| `make ci` | Lock, design, bench, mutants and coverage on the RTL at both levels (the tile's with its own bench); the four-state check; the tile through placement with its early sign-off run and floorplan check; the top's netlist with its early sign-off run; the scan false-path proof on its small netlists |
| `make bench` | The bench on the RTL through `signoff` |
| `bash tb/run.sh` | The bench directly in Verilator, one line per run |
| `make tile-place`, `make top-place`, `make top-ir` | The flow of each level through placement, and the top's early IR run |
| `make tile-final`, `make top-final` | Each level to its final database and GDS (the tile through its ECO stage `make tile-eco`); the top reads the tile's final views |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks on the final layout and the hand-off views |
| `make handoff` | The hand-off views of both levels from the final databases and sign-off's output, with their checks and a manifest, in `build/handoff` (about two minutes) |
| `make handoff-check-bad` | The hand-off checks on eleven planted faults in the views, each of which must be caught |
| `make handoff-test` | The scan chain list generator on a good netlist and on a broken and an ambiguous chain (in CI) |
| `scripts/compare_builds.sh A B [LEVEL]` | Compares two builds of a level stage by stage and names the first stage that differs |
| `make formal` | Equivalence proofs of the top's mutants 11 and 94, each also on a wrong variant (outside CI; about four minutes) |
| `make scan-cases` | The scan false-path proof on small stitched netlists and planted faults (in CI; about 15 s) |
| `scripts/own/scan_false_paths.sh --tile TILE.v --top TOP.v` | Proof of the scan false paths of the top's constraints on final netlists (about 70 s; no argument reads `build/signoff`) |
| `make model` | The Murphi models (outside CI; about one minute) |
| `make model-wrong` | The models' deliberately wrong variants, each of which must fail |

Build results go to `build/`, which is not committed. Every stage reruns when the content of its
inputs changes.
