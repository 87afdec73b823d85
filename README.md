# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

<img src="runs/release_1_1_layout.png" width="480" alt="Routed layout of release 1.1 without the M8 and M9 grid">

*Routed layout of release 1.1 without the M8 and M9 grid (run [release_1_1]).*

## Release

Release 1.1 is commit 3eb3c39, signed off at every target of the specification and of the release. A clean clone built by `make global-route` and `make signoff` with an empty build folder gave `SIGNOFF PASS funen_mci: 30 passed` with every committed view rebuilt byte for byte. `signoff run --release` on the same build then gave `SIGNOFF PASS funen_mci: 31 passed`, with 9 of 9 planted faults and 21 of 21 recorded figures (run [release_1_1]). The committed views under `views/` are release 1.1's.

Release 1.2 is under way and not signed off. It puts 754 spare cells into the base and makes ECO 1 (STATUS and ERRORS read 0 from the first read that shows PIXEL_RESET) as a metal-only change on them. The eleventh pass built both with `make signoff` (run [route_eleventh]). ECO 1 kept every cell and place of the base (`frozen` passes, 0 cells added, removed, moved or resized), and its test fails on release 1.1's RTL, on a one-edge-late patch and on the base's layout. Both configurations fail sign-off on the spare flops, whose clock gates are held off in functional mode (`equiv` undecided on 35 of them, 35 scan inputs unconstrained), and the base misses release 1.2's power targets. The misses stand in `signoff/pending`.

The release history, the comparison with release 1.0 and the known weaknesses are in [Releases](doc/releases.rst).

## Targets and results

The figures are release 1.1's, from its release build. Timing figures that involve the cache macros rest on their typical-only view with a 10% derate, and the macros' power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | +5.0 ps in sign-off, met at every corner in both modes (-2.5 ps on 6 endpoints before the ECO) | [release_1_1] |
| Hold at FF and every corner, 10 ps | no negative slack | +8.4 ps, met at every corner in both modes | [release_1_1] |
| Shift mode at 100 MHz | setup and hold met | met at every corner, setup +623 ps at SS | [release_1_1] |
| Pixel clock insertion and skew | 350 ps, 80 ps | 300.0 ps and 66.1 ps routed and extracted after the ECO's clock flavour step, 345.4 ps and 67.9 ps on the tree's database before it | `make clock-check`, [release_1_1] |
| Port register skew | 42.1 ps | 8.4 ps at SS, no register over | [release_1_1] |
| Clock pin slew at TT | 60 ps | 23.7 ps | [release_1_1] |
| Slew limit of the cells | 320 ps | no pin over at any corner, worst 306.3 ps at SS | [release_1_1] |
| Port buffers | a buffer at every port | every port buffered | [release_1_1] |
| Outline | 2:1, 52% at the start, die at most 43,020 um2 | die 290.736 by 147.96 um (43,017 um2), core 286.416 by 143.64 um | [specification](doc/specification.rst) |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, 0.71 m of wire, no violation after seven router iterations | [release_1_1] |
| DRC, LVS | no error beyond a stock block's | none in sign-off (no routing violation, no LVS short or open, no DRC error in the 90 windows drawn) | [release_1_1] |
| Static IR drop | at most 3% per rail | 1.89% on VDD, 1.80% on VSS | [release_1_1] |
| SLVT share | at most 35% of cells | 2.4% of 65,630 cells after the ECO (1,597 SLVT) | `make utilization`, [release_1_1] |
| Cells | about 50,000 planned, at most 69,500 after the ECO | 59,934 at synthesis, 65,630 instances after the ECO with the tree, hold cells and scan enable tree | [release_1_1] |
| Hold cells | at most 2,500, of which 1,000 on scan links | 1,237, of which 118 on scan links | `make hold-buffers`, [release_1_1] |
| Standard-cell power at SS | idle at most 15% and half load at most 60% of full load (release 1.1: full load at most 28.5 mW, idle 12.5%, half load 59.0%) | 28.03 mW, idle 3.40 mW (12.1%), half load 16.43 mW (58.6%), on the routed netlist with extracted parasitics | `make power`, [release_1_1] |
| Scan | 16 chains, 15 on pix_clk | 15 chains of 730 or 731 and one of 308 flops, each shifted with none wrong on the routed database | `make scan-shift`, [release_1_1] |
| Views against flat timing | within 1 ps | at most 0.7 ps optimistic (input hold) | `make views-test`, [release_1_1] |

## Closed and open

Every target above is met by release 1.1, and every own check passes on it. The main testbench now holds the reset tests, and catches all 12 failure cases of the status and configuration clock gates (`tests/gates/run.sh`), so release 1.1's one open item is closed.

Open, all in release 1.2 (run [route_eleventh], `signoff/pending`):
- `equiv` and `constrained` fail on the spare flops in both configurations, and `rebuilt` in the ECO's until its views are committed.
- The base takes 29.35 mW at full load, with idle at 14.0% and half load at 59.4% of it, against release 1.2's 28.5 mW, 12.5% and 59.0%.
- ECO 1's detailed route rerouted 34,399 nets, because the router's first attempt stopped on a pin of an untouched net after it had taken the wires out of the database.
- Among the known weaknesses, sign-off's DRC draws 90 of the die's 450 windows. The full list is in [Releases](doc/releases.rst), section Known weaknesses.

## Building and testing

The project needs these tools on the build machine:
- OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, KLayout, Verilator and Icarus Verilog
- Python 3 with pytest (CI installs pytest, PyYAML, make, time, gawk and patch itself)
- the sign-off command `signoff`, whose `SIGNOFF PASS` alone counts as signed off

`bash .ci/run` is the CI test (12 min 56 s and 15 min 44 s on clean clones of 0dd583e and f4bfe36). Its four legs run side by side, each with a log in `build/ci/legs`:
- `make ci-flow` through global placement, then `make early check-floorplan check-floorplan-fault` on the placed database
- `python3 -m pytest -q model`, then `signoff run signoff/funen_mci.toml --only lock,design,bench,coverage,mutants`
- `make eco1-sources`, then `signoff run signoff/funen_mci_eco1.toml --only lock,design,bench,coverage,mutants` on ECO 1's patched copies
- `scripts/xcheck.sh`, then `scripts/xcheck.sh --fault`, which must fail

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make cts`, `make global-route`, `make route`, `make final`, `make eco`, `make views` | scan, clock tree, global routing (one thread, `GRT_CORES`), detailed routing (fourteen threads, `ROUTE_CORES`), GDS, the ECO and the hand-off views, in `build/flow_back` and `build/views` |
| `make eco1-sources`, `make eco1-netlist`, `make eco-status` | ECO 1: the patched copies under `build/eco1`, their synthesis, and the metal-only ECO on the base's spares (variant `eco_status`) |
| `make signoff` | everything from a clean checkout to the base and ECO 1 and the views, then `signoff run` on both configurations, the own checks on both final databases, path reports, view test and pictures (2 h 3 min for release 1.1) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift`, `make hold-buffers`, `make xcheck`, `make check-floorplan` | the project's own checks |
| `make grt-repeat` | the global route stage twice on one tree database, failing unless both databases and routing guides are equal byte for byte (`GRT_CORES=4` is its planted fault) |
| `make views-test`, `make paths`, `make pictures` | the view test, path reports and pictures |
| `tests/gates/run.sh` | the clock gates' failure cases, each of which the main testbench must catch |

`build/` is never committed, and every result is rebuilt from the committed files.

[release_1_1]: runs/release_1_1.rst
[route_eleventh]: runs/route_eleventh.rst
