# Cayenne-RS

Cayenne-RS is an eight-stop, credit-managed, one-way ring for a GPU cluster interconnect. Every
cycle it moves one 280-bit slot (256-bit payload, 16-bit header, 8-bit credit-return field) from
stop to stop at 1.125 GHz in ASAP7, so each stop can inject and eject 288 Gb/s. A stop injects
only against a credit for the flit's destination and class, so destinations never reject a flit.
The ring is one hardened tile, `cayenne_tile`, placed eight times under `cayenne_top`, which adds
the 40 receive-buffer SRAMs, the two wrap hops, memory BIST, an IEEE 1149.1 TAP and an APB slave.

![The top of release 1.1, top run 24](runs/2026-12-29-top-run-24.png)

The top of release 1.1 (636.8 x 265.7 um, top run 24): eight tiles (137.4 x 71.3 um each) in two
rows, each stop's five SRAMs between its tile and the die edge, the TAP, APB slave, MBIST
controller and clock entry in the west column.

## Status

Release 1.1 (tag `release-1.1`) carries the layout of the repaired RTL (commit `98a09f4`, two
repairs of defects found at the block's ports: `798ca38`, a core reset just before the capture
of `MBIST_STATUS` could read a failed run as passed; `98a09f4`, a stop could reserve two owned
slots in a row when starvation passed between classes; each with a bench case that fails on the
RTL before it). It is signed off: top run 25 (runs/2026-12-29-top-run-25.rst), one
`make signoff THREADS=8` in a clean clone of `9c45fd5` with an empty build folder, gave SIGNOFF
PASS for `cayenne_tile` (28 passed) and `cayenne_top` (30 passed; lock, levels and record
included), every own check passed and `make handoff` passed, in 354 min. Every database of
both levels in that run is byte for byte the one that top run 24 made (seeded from top runs 20
and 21), on which `signoff run --release` passed at both levels. The table below is top run 25's,
apart from the rows that name another run. What sign-off passes with little room, or does not
look at, is in [doc/risks.rst](doc/risks.rst).

Since release 1.1 the benches also check that the two classes take turns at each stop's buffer
read port: the tile bench's `test=eject` runs check every buffer write and read at the tile's
ports, and the top's `test=review` checks each stop's release of both held eject ports
(doc/coverage.rst, Class turns at the read port). The RTL and the layout are unchanged.

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| `make signoff` from a clean clone | both levels to GDS, `signoff` on each, own checks, hand-off views | one run from an empty build folder: tile SIGNOFF PASS (28 passed), top SIGNOFF PASS (30 passed; lock, levels and record included), every own check PASS, hand-off views built and checked (PASS); 354 min at `THREADS=8`; every database byte for byte top run 24's | top run 25 at 9c45fd5; runs/2026-12-29-top-run-25.rst |
| Release bars (`signoff run --release`) | SIGNOFF PASS on both levels | `cayenne_tile`: SIGNOFF PASS, 28 passed; `cayenne_top`: SIGNOFF PASS, 30 passed (lock, levels and record included; not applicable: frozen, antenna, rebuilt, faults) | top run 24's databases at c40ca0e |
| CI (`.ci/run` in a fresh clone, empty HOME) | well inside 180 min, aim 20 | passes in 1,419 s ("ci: 14 passed, 0 failed") in a clone beside the locked limits (lock PASS): both levels' bench, mutants and coverage, the tile's bench, the views' OCV case, the scan false-path cases, the chain list generator and the build comparison | 910bbec (later commits change documents only) |
| Payload rate per link (`link_gbps`) | 288 Gb/s | 288.0 (one flit per cycle at every stop; 287.996 at the bench's 0.8889 ns period) | sign-off of both levels, top run 25 |
| Bench runs on RTL | all pass | 12 of 12 in 36.4 s together (beside a CI run on the same cores), and the tile bench's 8 runs; sign-off's bench and gate-level simulation (24 of 24 at each level) passed with the bench of 640e700 | `tb/run.sh` at f919df3; top run 25 |
| Line and branch coverage | 90% | top 100% and 99.7%, tile 100% and 100% | sign-off, top run 25 (doc/coverage.rst) |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 18 of 20 (survivors 11, 94 and 108); tile 30 of 30 and 20 of 20 with its own bench; survivors 11 and 94 proved equivalent under stated assumptions (`make formal`), 108 argued (doc/coverage.rst) | top: sign-off of top run 25 and CI at 910bbec; tile: CI at 910bbec |
| Protocol models | no error | 3 models pass; 12 wrong variants each fail | `make model`, a7e310d |
| Tile cells at synthesis | about 21,000 (limit 42,000) | 24,398 at `INJ_DEPTH` 3 (7,880 flops); 34,450 placed | top run 25 |
| Top's own cells | about 16,000 (limit 32,000) | 6,152 at synthesis, 25,959 placed | top run 25 |
| Tile setup, routed, worst over modes | >= 0 | +41.3 ps at SS, +122.9 at TT, +168.0 at FF | top run 25 |
| Tile hold, routed | >= 0 | +22.0 ps at SS, +12.2 at TT, +7.1 at FF | top run 25 |
| Tile slew, capacitance, DRC, LVS, equivalence, gate-level bench | clean | clean | top run 25 |
| Tile utilization and outline | 58%; die at most 9,830 um2 | 58.7% routed (5,456.4 um2 over 9,346.1 um2); die 9,792.2 um2 | top run 25 |
| Static IR drop, tile | 0.4% at the tile's peak power (its share) | 0.246% (1.72 mV) on VDD, 0.248% on VSS | top run 25 |
| Tile power | | 22.59 mW in the peak window | top run 25 |
| Top setup, routed, worst over modes | >= 0 | +5.9 ps at SS (`stop1_ej_rsp_ready`), +123.6 at TT, +184.8 at FF | top run 25 |
| Top hold, routed | >= 0 | +24.2 ps at SS, +13.6 at TT, +6.7 at FF (`stop5_ej_req_ready`) | top run 25 |
| Top slew, capacitance, clocks, DRC, LVS, routing | clean | no pin over; TAP clock and clock slew within sign-off's limits; DRC, LVS, routing pass with no marker | top run 25 |
| Top utilization and outline | 53%; die at most 172,100 um2 | 54.2% (tiles, SRAMs and top cells over the core); die 169,176.5 um2 | top run 25 |
| Static IR drop, top | 2.0% at the top's peak power (its share, tiles as abstracts) | 1.419% (9.93 mV) on VDD, 1.357% on VSS at 248.23 mW (*estimate*: the SRAMs' power is a fixed 1.0 mW each) | top run 25 |
| Static IR drop, both levels | 3% per rail at 1.25 x peak, tile and top added | computed from the two measured drops, not run as one: VDD (0.246% + 1.419%) x 1.25 = 2.08%, VSS (0.248% + 1.357%) x 1.25 = 2.01% | top run 25 |
| Clock skew across the hierarchy | 100 ps | 86.6 ps at SS, 64.6 ps at FF | own check, top run 25 |
| Flat timing across the hierarchy | >= 0 in every mode at SS and FF | 8 of 8 sessions pass: setup +3.2 ps at SS, hold +2.3 ps at FF (`stop5_ej_req_ready` into `u_stop5`), after the flat ECO stage's two threshold swaps | own check, top run 25 |
| SLVT share | at most 25% per level | 0% at both levels | own check, top run 25 |
| Utilization, own check | tile 58%, top 53% | tile 58.7%, top 54.2% (within their tolerances) | own check, top run 25 |
| Scan chains | at most 600 flops, within 5% | tile 14 chains of 562 to 563, top 4 of 135 to 136; 116 chains in all | 7689223 and 6043653; top run 25's netlists |
| Scan shift and MBIST on netlists | pass on final netlists | tile 14 of 14 chains alone, top 116 of 116; MBIST March C- passes through the TAP (646 cycles a run); scan false paths 4 of 4 parts proved | own checks, top run 25 |

## Release 1.1 and hand-off

The release note is [doc/release.rst](doc/release.rst). `make signoff` ends with `make
handoff`, which builds the hand-off views of both levels from the signed-off databases into
`build/handoff`: for each level the filled GDS, a LEF abstract, netlists for simulation and
LVS, Liberty models at SS, TT and FF, SPEF, each mode's SDC, the ordered scan chain list and a
manifest, and it checks their pins against the netlist and the floorplan. None of these files
is committed. The integration notes, the test document and the risks document go with them,
with their figures from top run 24, whose databases top run 25 made again byte for byte.

`signoff/pending` is empty. What sign-off passes with little room, or does not look at, is in
[doc/risks.rst](doc/risks.rst). The run table and records are in [runs/](runs/).

## RTL freeze

The RTL is frozen at commit `98a09f4`, the last change to `rtl/` and `sim/`; `798ca38` and
`98a09f4` each repaired one defect, named in its commit. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | The specification: protocol, pipeline, units, clocks, resets, test, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, TAP, resets and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip: views, ports and budgets, clocks, resets, power, outline and cell counts |
| [doc/test.rst](doc/test.rst) | Scan chains, test modes and memory BIST through the TAP, for test engineering |
| [doc/risks.rst](doc/risks.rst) | Open risks, each with its figure and what would close it |
| [doc/release.rst](doc/release.rst) | Release 1.1: what it contains and what stays open |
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
`$FLOW_HOME/platforms/asap7`, GNU make, Python 3, and rumur for the protocol models (Debian's package `rumur`).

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
| `python3 scripts/handoff/port_slacks.py build/signoff/cayenne_top/timing` | The worst slack of each port group against its budget, from sign-off's timing tables, as the table of the integration notes |
| `scripts/compare_builds.sh A B [LEVEL]` | Compares two builds of a level stage by stage and names the first stage that differs |
| `make formal` | Equivalence proofs of the top's mutants 11 and 94, each also on a wrong variant (outside CI; about four minutes) |
| `make scan-cases` | The scan false-path proof on small stitched netlists and planted faults (in CI; about 15 s) |
| `scripts/own/scan_false_paths.sh --tile TILE.v --top TOP.v` | Proof of the scan false paths of the top's constraints on final netlists (about 70 s; no argument reads `build/signoff`) |
| `make model` | The Murphi models (outside CI; about one minute) |
| `make model-wrong` | The models' deliberately wrong variants, each of which must fail |

Build results go to `build/`, which is not committed. Every stage reruns when the content of its
inputs changes.
