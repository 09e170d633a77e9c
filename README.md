# Cayenne-RS

Cayenne-RS is an eight-stop, credit-managed, one-way ring for a GPU cluster interconnect. Every
cycle it moves one 280-bit slot (256-bit payload, 16-bit header, 8-bit credit-return field) from
stop to stop at 1.125 GHz in ASAP7, so each stop can inject and eject 288 Gb/s. A stop injects
only against a credit for the flit's destination and class, so destinations never reject a flit.
The ring is one hardened tile, `cayenne_tile`, placed eight times under `cayenne_top`, which adds
the 40 receive-buffer SRAMs, the two wrap hops, memory BIST, an IEEE 1149.1 TAP and an APB slave.

![Signed-off top, top run 16](runs/2026-12-27-top-run-16.png)

The signed-off top (636.8 x 265.7 um, top run 16): eight tiles (137.4 x 71.3 um each) in two
rows, each stop's five SRAMs between its tile and the die edge, the TAP, APB slave, MBIST
controller and clock entry in the west column.

## Status

The RTL now carries two repairs of defects found at the block's ports (`798ca38`: a core reset
just before the capture of `MBIST_STATUS` could read a failed run as passed; `98a09f4`: a stop
could reserve two owned slots in a row when starvation passed between classes), each with a
bench case that fails on the RTL before it. No layout with both repairs is signed off yet.
Top run 20 (`make signoff` in a clean clone of `b8b59c9`, runs/2026-12-29-top-run-20.rst)
built both levels; every check of both passed but the top's setup at SS (-14.8 ps at
`stop1_ej_rsp_ready`, 5 endpoints) and the record of figures, which still held top run 16's
(the tile's rows are renewed from run 20 in `a38fa93`). `b8b59c9` made the tile's flow time
its eject-ready inputs 60 ps past their budget, which took the tile from +10.2 to +41.3 ps of
setup; the top's clock correction then clocked four tiles 28 ps earlier and gave the margin
back. `48ae437` holds the tiles 15 ps after the top's register mean in that correction; on a
copy of run 20's routed top it reached setup +5.3 ps at SS and hold +1.7 ps at FF after the
ECO (the ECO's own reports), and sign-off's slack check on it missed only output setup in
shift mode by 3.5 ps (`u_stop3/scan_out[13]`); no other check ran on it. Earlier runs on the repaired RTL:
runs/2026-12-28-top-runs-17-18.rst.

Release 1.0 (commit `7033e48`) is the last signed-off layout, of the RTL before the repairs:
both levels signed off from one uninterrupted `make signoff` in a clean clone of `89785c8`
beside the locked limits (top run 16, runs/2026-12-27-top-run-16.rst), SIGNOFF PASS for
`cayenne_tile` and `cayenne_top` with the locked limits, the outline goals and the record of
figures, and every one of the project's own checks passing; `signoff run --release` then passed
on both levels' databases. The table below is that layout's, apart from the rows that name a
later commit. What sign-off passes with little room, or does not look at, is in
[doc/risks.rst](doc/risks.rst).

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| `make signoff` from a clean clone | both levels to GDS, `signoff` on each, own checks, hand-off views | top run 16: tile SIGNOFF PASS, top SIGNOFF PASS (lock, levels and record included), every own check PASS, hand-off views built and checked; 277 min | top run 16 at 89785c8; runs/2026-12-27-top-run-16.rst |
| Release bars (`signoff run --release`) | SIGNOFF PASS on both levels | `cayenne_tile`: SIGNOFF PASS, 28 passed; `cayenne_top`: SIGNOFF PASS, 30 passed (lock, levels and record included; not applicable: frozen, antenna, rebuilt, faults) | top run 16's databases |
| CI (`.ci/run` in a fresh clone, empty HOME) | well inside 180 min, aim 20 | passes in 1,228 s ("ci: 14 passed, 0 failed") in a clone beside the locked limits (lock PASS), beside a `make signoff` on the same cores: both levels' bench, mutants and coverage, the tile's bench, the views' OCV case, the scan false-path cases, the chain list generator and the build comparison; 832 s at 7033e48 | a4c5f85 (1,139 s at 57e9770; later commits change documents) |
| Payload rate per link (`link_gbps`) | 288 Gb/s | 288.0 (one flit per cycle at every stop; 287.996 at the bench's 0.8889 ns period) | sign-off of both levels, top run 16 |
| Bench runs on RTL | all pass | 12 of 12 in about 33 s together, and the tile bench's 6 runs; sign-off's bench and gate-level simulation (24 of 24) passed on the tile in top run 17 | `tb/run.sh` at 640e700; top run 17 at 98a09f4 |
| Line and branch coverage | 90% | top 100% and 100%, tile 100% and 100% | sign-off, top run 16 (doc/coverage.rst) |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 18 of 20 (survivors 11, 94 and 108); tile 30 of 30 and 20 of 20 with its own bench; survivors 11 and 94 proved equivalent under stated assumptions (`make formal`), 108 argued (doc/coverage.rst) | top: `signoff --only mutants` at 10f4c29; tile: CI at 10f4c29 |
| Protocol models | no error | 3 models pass; 12 wrong variants each fail | `make model`, a7e310d |
| Tile cells at synthesis | about 21,000 (limit 42,000) | 24,383 at `INJ_DEPTH` 3 (7,880 flops); 34,372 placed | top run 16 |
| Top's own cells | about 16,000 (limit 32,000) | 6,166 at synthesis, 24,654 placed | top run 16 |
| Tile setup, routed, worst over modes | >= 0 | +18.5 ps at SS, +109.3 at TT, +159.9 at FF | top run 16 (the same figures since top run 11) |
| Tile hold, routed | >= 0 | +19.2 ps at SS, +12.5 at TT, +5.7 at FF | top run 16 |
| Tile slew, capacitance, DRC, LVS, equivalence, gate-level bench | clean | clean | top run 16 |
| Tile utilization and outline | 58%; die at most 9,830 um2 | 58.6% routed (5,447.1 um2 over 9,346.1 um2); die 9,792.2 um2 | top run 16 |
| Static IR drop, tile | 0.4% at the tile's peak power (its share) | 0.274% (1.92 mV) on VDD, 0.262% on VSS | top run 16 |
| Tile power | | 22.69 mW in the peak window | top run 16 |
| Top setup, routed, worst over modes | >= 0 | +7.5 ps at SS, +128.1 at TT, +179.1 at FF | top run 16 |
| Top hold, routed | >= 0 | +22.3 ps at SS, +15.7 at TT, +6.8 at FF | top run 16 |
| Top slew, capacitance, clocks, DRC, LVS, routing | clean | no pin over; TAP clock and clock slew within sign-off's limits; DRC, LVS, routing pass with no marker | top run 16 |
| Top utilization and outline | 53%; die at most 172,100 um2 | 54.1% (tiles, SRAMs and top cells over the core); die 169,176.5 um2 | top run 16 |
| Static IR drop, top | 2.0% at the top's peak power (its share, tiles as abstracts) | 1.607% (11.2 mV) on VDD, 1.328% on VSS at 247.98 mW (*estimate*: the SRAMs' power is a fixed 1.0 mW each) | top run 16 |
| Static IR drop, both levels | 3% per rail at 1.25 x peak, tile and top added | computed from the two measured drops, not run as one: VDD (0.274% + 1.607%) x 1.25 = 2.35%, VSS (0.262% + 1.328%) x 1.25 = 1.99% | top run 16 |
| Clock skew across the hierarchy | 100 ps | 71.1 ps at SS, 63.7 ps at FF over 63,745 register and SRAM clock pins | own check, top run 16 |
| Flat timing across the hierarchy | >= 0 in every mode at SS and FF | 8 of 8 sessions pass: setup +8.3 ps at SS, hold +0.8 ps at FF (`stop1_ej_rsp_ready` into `u_stop1`) | own check, top run 16 |
| SLVT share | at most 25% per level | 0% at both levels | own check, top run 16 |
| Utilization, own check | tile 58%, top 53% | tile 58.6%, top 54.1% (within their tolerances) | own check, top run 16 |
| Scan chains | at most 600 flops, within 5% | tile 14 chains of 562 to 563, top 4 of 135 to 136; 116 chains in all | 7689223 and 6043653; top run 16's netlists |
| Scan shift and MBIST on netlists | pass on final netlists | tile 14 of 14 chains alone, top 116 of 116; MBIST March C- passes through the TAP (646 cycles a run); scan false paths 4 of 4 parts proved | own checks, top run 16 |

## Release 1.0 and hand-off

The release note is [doc/release.rst](doc/release.rst). `make signoff` ends with `make
handoff`, which builds the hand-off views of both levels from the signed-off databases into
`build/handoff`: for each level the filled GDS, a LEF abstract, netlists for simulation and
LVS, Liberty models at SS, TT and FF, SPEF, each mode's SDC, the ordered scan chain list and a
manifest, and it checks their pins against the netlist and the floorplan. None of these files
is committed. The integration notes, the test document and the risks document go with them,
with their figures from top run 16.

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
| [doc/release.rst](doc/release.rst) | Release 1.0: what it contains and what stays open |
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
