# Cayenne-RS

Cayenne-RS is an eight-stop, credit-managed, one-way ring for a GPU cluster interconnect. Every
cycle it moves one 280-bit slot (256-bit payload, 16-bit header, 8-bit credit-return field) from
stop to stop at 1.125 GHz in ASAP7, so each stop can inject and eject 288 Gb/s. A stop injects
only against a credit for the flit's destination and class, so destinations never reject a flit.
The ring is one hardened tile, `cayenne_tile`, placed eight times under `cayenne_top`, which adds
the 40 receive-buffer SRAMs, the two wrap hops, memory BIST, an IEEE 1149.1 TAP and an APB slave.

![Placed tile](runs/tile-place.png)

The placed tile (130.9 x 67.0 um): ring in on the west, out on the east, agent and buffer pins on
the north edge.

## Status

The design is not signed off. Both levels are synthesized at full size and placed on their
designed floorplans, and the tile has been routed to GDS once and run through `signoff` in full.
The top has not yet been routed.

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| Payload rate per link (`link_gbps`) | 288 Gb/s | 288.0 (one flit per cycle at every stop; 287.996 at the bench's 0.8889 ns period, which rounds 888.888 ps) | bench `test=workload` on RTL, 5d6342a |
| Bench runs on RTL | all pass | 12 of 12, 31 s together | `signoff --only bench`, CI run at 5a22763; `tb/run.sh` at 4efe4d6 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 control | CI run at 5a22763 |
| Protocol models | no error | 3 models pass; 12 wrong variants each fail | `make model`, a7e310d |
| Tile cells at synthesis | about 21,000 (limit 42,000) | 24,408 at `INJ_DEPTH` 3 (7,880 flops) | `make tile-synth`, 4c802ca |
| Top's own cells | about 16,000 (limit 32,000) | 6,135 at synthesis, 19,114 placed | `make top-place`, dd1b56c |
| Tile setup at SS, placed | within 5% of the period (-44 ps) | +2.0 ps | `make tile-place`, 4614772 |
| Top setup at SS, placed | within 5% of the period (-44 ps) | +12.4 ps (tile and SRAM views are estimates) | `make top-place`, dd1b56c |
| Tile setup and hold, routed | >= 0 | -67.8 ps at SS, -4.4 ps at FF (open) | tile sign-off run, flow 4614772, RTL 5d6342a |
| Tile utilization | 58% | 57.0% placed, 65.1% routed (open) | 4614772 placed; sign-off run above |
| Top utilization | 53% | 53.6% placed | dd1b56c |
| Static IR drop, tile | 0.4% | 0.406% (signoff `ir`, open) | tile sign-off run above |
| Static IR drop, top | 2.0% at 1.25 x peak | 1.77% at 1.25 x peak (early run, estimated loads) | `make top-ir`, dd1b56c |
| Tile DRC and LVS | clean | clean | tile sign-off run above |
| SLVT share | at most 25% per level | 0% at both levels (placed) | own check, 05957eb |
| Scan chains | at most 600 flops, within 5% | tile 14 chains of 562 to 563, top 4 of 135 to 136 | 7689223 and 6043653 |
| Top setup and hold after a first clock tree and global route | >= 0 | -488 ps at SS, -164 ps at FF (SRAM clock branches and tile scan outputs; open) | scratch run of `flow/top/cts.tcl`, cc5a018 |
| Clock skew across the hierarchy | 100 ps | not measured on a finished top tree | open |
| Scan shift and MBIST on netlists | pass on final netlists | all 116 chains shift and MBIST passes on the placed netlists; final netlists not run | own checks, 8018780 |

Open items are listed, each with its figure, in `signoff/pending` and `tb/pending`. The run
table and records are in [runs/](runs/).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | The specification: protocol, pipeline, units, clocks, resets, test, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, TAP, resets and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip and for test engineering |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | The Murphi models of the protocol and the tile pipeline |
| [doc/tile_budgets.rst](doc/tile_budgets.rst) | The tile's port budgets, derived from the top floorplan |
| [doc/top_floorplan.rst](doc/top_floorplan.rst) | The top's floorplan, power grid, early IR run and budgets |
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
| `make ci` | Lock, design, bench and mutants on the RTL; the four-state check; the tile through placement with its early sign-off run and floorplan check; the top's netlist with its early sign-off run |
| `make bench` | The bench on the RTL through `signoff` |
| `bash tb/run.sh` | The bench directly in Verilator, one line per run |
| `make tile-place`, `make top-place`, `make top-ir` | The flow of each level through placement, and the top's early IR run |
| `make model` | The Murphi models (outside CI; about one minute) |
| `make model-wrong` | The models' deliberately wrong variants, each of which must fail |

Build results go to `build/`, which is not committed. Every stage reruns when the content of its
inputs changes.
