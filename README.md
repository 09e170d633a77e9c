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
off from a clean clone: `make signoff` at `789b9a1` (top run 15,
runs/2026-12-27-top-run-15.rst) rebuilt it with SIGNOFF PASS, 28 checks, the locked limits and
the record included, with the figures of top runs 11 to 14 to the last digit. With the SRAMs
facing their group's middle, the top's detailed route settled with no marker in 22 counts and
1 h 11 min (top run 14: 2 markers after 63 counts). The top's sign-off on that run (continued
from its clock stage in a second clone of the same commit, run 15a) failed two items: slack,
by 27.9 ps of setup at SS on `cfg_wdata[6]` into the east tiles and 5.3 ps at
`stop2_ej_rsp_ready`, and the record of figures; clocks (the TAP clock chain) and electrical
(the slew buffer move) passed, and so did clock skew across the hierarchy (71.3 ps at SS).
Flat timing failed: -35.5 ps setup at SS on the same path and -4.3 ps hold at FF into the
SRAMs behind the east tiles. Two fixes followed: the top's ECO now repairs setup by cell
sizing (`2c39f92`; rerun on run 15a's database, the ECO ended at +4.7 ps, the top's sign-off
of that trial passed every check but the record, slack at +3.9 ps, and flat setup read +7.7
ps), and the tile's TT and FF views take each clock-to-output arc from its earliest path
(`6406e50`; the top then reads hold at the SRAM pin that flat timing fails at +0.3 ps instead
of +8.8). Neither is judged by a clean `make signoff` yet. The top's
last signed-off layout is still top run 7 (SIGNOFF PASS, flow `1cdf0f4`). What stays open is
listed, with its figure, in `signoff/pending` and in [doc/risks.rst](doc/risks.rst). The RTL
is frozen at `418604d` (see below).

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| CI (`.ci/run` in a fresh clone, empty HOME) | well inside 180 min, aim 20 | passes in 930 s ("ci: 14 passed, 0 failed"), with the tile's bench and mutants, the views' OCV case, the scan false-path cases, the chain list generator and the build comparison, beside a top sign-off and a top tree stage on the same cores (1,003 s at c19f100) | 6406e50 (later commits change records and documents only) |
| `make signoff` from a clean checkout | both levels to GDS, `signoff` on each, own checks, hand-off views | top run 15 at `789b9a1`: tile SIGNOFF PASS (figures of runs 11 to 14), top routed with no marker in 1 h 11 min; continued from its clock stage in a second clone of the same commit (run 15a): top SIGNOFF FAIL with 28 passed (slack, record), own checks run; top run 14 at `31bd651`: top stopped in a detailed route that did not settle; top run 11: both levels to GDS, top SIGNOFF FAIL with 27 passed | top runs 15, 14 and 11; runs/2026-12-27-top-run-15.rst, runs/2026-12-27-top-run-14.rst, runs/2026-12-26-top-run-11.rst |
| Payload rate per link (`link_gbps`) | 288 Gb/s | 288.0 (one flit per cycle at every stop; 287.996 at the bench's 0.8889 ns period) | tile sign-off run at c4b3ff2 |
| Bench runs on RTL | all pass | 12 of 12, about 30 s together | `tb/run.sh` at bf121dd |
| Line and branch coverage | 90% | top 100% and 100%, tile 100% and 100% | coverage check, 502bf5f (doc/coverage.rst) |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 19 of 20 (c223bf2); tile 30 of 30 and 20 of 20 with its own bench (4bdc81a); top survivors 11 and 94 proved equivalent under stated assumptions (`make formal`, doc/coverage.rst) | `signoff --only mutants` |
| Protocol models | no error | 3 models pass; 12 wrong variants each fail | `make model`, a7e310d |
| Tile cells at synthesis | about 21,000 (limit 42,000) | 24,383 at `INJ_DEPTH` 3 (7,880 flops) | tile sign-off run at c4b3ff2 |
| Top's own cells | about 16,000 (limit 32,000) | 6,166 at synthesis, 19,158 placed | `make top-place`, c4b3ff2 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (lock and record included), from `make signoff` in a clean clone; two clones of `ddd4cb4` built all 13 stages identically, and top runs 12 to 15 rebuilt the same figures (run 15's `final.odb` byte for byte run 14's); `--release` passed on top run 8's tile | top run 15 at 789b9a1 (sign-off in run 15a), top run 14 at 31bd651, top run 11 at ddd4cb4 |
| Tile setup, routed, worst over modes | >= 0 | +18.5 ps at SS, +109.3 at TT, +159.9 at FF | same |
| Tile hold, routed | >= 0 | +5.7 ps at FF, +12.5 ps at TT, +19.2 ps at SS | same |
| Tile slew, capacitance | within Liberty and SDC limits | no pin over | same |
| Tile utilization and outline | 58%; die at most 9,830 um2 | 58.6% routed (5,447.1 um2 over 9,346.1 um2); die 9,792.2 um2 | same |
| Static IR drop, tile | 0.4% at the tile's peak power (its share) | 0.274% (1.92 mV) on VDD, 0.262% on VSS | same |
| Tile DRC, LVS, equivalence, gate-level bench | clean | clean | same |
| Tile power, clock skew | | 22.69 mW in the peak window; skew 41.8 ps, worst port register 25.9 ps from the mean | same |
| Top sign-off | SIGNOFF PASS | last pass: top run 7, SIGNOFF PASS with 28 checks, and 30 with `--release` at b68e8c2. Top run 15a: SIGNOFF FAIL, 28 passed (slack: `cfg_wdata[6]` into `u_stop4` -27.9 ps and `u_stop3` -24.3 ps, `stop2_ej_rsp_ready` -5.3 ps, at SS; record: top run 7's figures); clocks pass (TAP clock 42.1 ps at TT against 60), electrical pass | top run 7, make from the clock stage at 1cdf0f4 on run 6; top run 15a at 789b9a1; runs/2026-12-25-top-run-6.rst, runs/2026-12-27-top-run-15.rst |
| Top setup and hold, routed, worst over modes | >= 0 | top run 15a: setup -27.9 ps at SS, +123.3 at TT, +178.0 at FF; hold +24.8 ps at SS, +17.8 at TT, +8.2 at FF (top run 11: setup +18.3 ps SS, hold +8.6 ps FF) | top run 15a sign-off |
| Top slew, DRC, LVS, routing | clean | top run 15a: no slew, capacitance or clock-slew pin over; DRC, LVS and routing pass, no marker | top run 15a sign-off |
| Top utilization | 53% | 54.1% (tiles, SRAMs and top cells over the core) | own check on top run 15a |
| Static IR drop, top | 2.0% at the top's peak power (its share, tiles as abstracts) | top run 15a: 1.606% on VDD, 1.327% on VSS at the bump points (247.82 mW); top run 11: 1.371% and 1.272% | top run 15a sign-off |
| Static IR drop, both levels | 3% per rail at 1.25 x peak, tile and top added | computed from the two measured drops, not run: VDD (0.274% + 1.606%) x 1.25 = 2.35%, VSS (0.262% + 1.327%) x 1.25 = 1.99% | top run 15a |
| Clock skew across the hierarchy | 100 ps | 71.3 ps at SS, 62.1 ps at FF over 63,745 pins (top run 11: 74.3 and 53.3 ps; top run 7: 129.2 and 86.7 ps) | own check on top run 15a |
| Flat timing across the hierarchy | >= 0 | setup -35.5 ps at SS (`cfg_wdata[6]` into `u_stop4`) in func, capture and mbist; hold -4.3 ps at FF in all four FF sessions (`u_stop3/rb_wdata[223]` into `u_rb3.u_ram3`); open. Fixes `2c39f92` (setup sizing at the top's ECO) and `6406e50` (earliest clock-to-output arcs in the TT and FF views) not yet measured on a finished top | own check on top run 15a; runs/2026-12-27-top-run-15.rst |
| SLVT share | at most 25% per level | 0% at both levels | own check on top run 15a |
| Utilization, own check | tile 58%, top 53% | tile 58.6%, top 54.1% (within their tolerances) | own check on top run 15a |
| Scan chains | at most 600 flops, within 5% | tile 14 chains of 562 to 563, top 4 of 135 to 136 | 7689223 and 6043653 |
| Scan shift and MBIST on netlists | pass on final netlists | tile 14 of 14 chains alone, top 116 of 116; MBIST March C- passes through the TAP (646 cycles a run); scan false paths 4 of 4 parts proved | own checks on top run 15a |

## Hand-off

No release is declared. What can be handed over now is built by `make handoff` from the best
routed databases: the tile of top run 8 (signed off, `--release` passes) and the top of top run
7 with top run 6's tile (signed off, `--release` passes, two own checks failing). For each level
it writes the filled GDS, a LEF abstract, netlists for simulation and LVS, Liberty views at SS,
TT and FF, SPEF, each mode's SDC and a manifest, and checks their pins against the netlist and
the floorplan (runs/2026-12-26-top-run-8.rst, Hand-off views). The integration notes, the test
document and the risks document go with them; their figures come from top run 7. Open before a
release: a top sign-off on one clean `make signoff` (top run 15a failed slack by 27.9 ps and
the record), flat timing (-35.5 ps setup at SS, -4.3 ps hold at FF on top run 15a), and the
record renewed from that run.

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
