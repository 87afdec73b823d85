# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

<img src="runs/route_fourteenth_layout.png" width="480" alt="Routed layout of the fourteenth pass without the M8 and M9 grid">

*Routed layout of the fourteenth pass without the M8 and M9 grid (run [route_fourteenth]).*

## Release

Release 1.1 is commit 3eb3c39, signed off at every target of the specification and of the release (run [release_1_1]). Its views stay at that commit.

The main branch carries three mends of the restart and the fill ports found after release 1.1, each with a test in the main testbench that fails on the RTL before it:
- the restart after a pixel reset or power-up with a fill engine that keeps its ports together
- the position check of fill words taken before their picture starts
- the restart with a fill engine that pauses its two fill ports in turn, where each fill port now drops its held picture for the other's 255 idle cycles once at most after a reset

It also carries the mask of STATUS.PICTURES and the ERRORS counts while PIXEL_RESET is shown, which the eleventh pass made as ECO 1 on spare cells, and the spare cells with their flops on the free clock. The fourteenth pass laid it out from synthesis (`make signoff` with the stage inputs of 9b1fb7d, which later commits leave unchanged) and gave `SIGNOFF PASS funen_mci: 31 passed` once its views were committed (figures below). The committed views under `views/` are the fourteenth pass's. It is not a release: release 1.2's idle ratio is missed, and no release run was made. ECO 1's scripts, patches and configuration stay in the tree, outside the build and CI, and run at commit 6ea2ac7.

The release history, the comparisons and the known weaknesses are in [Releases](doc/releases.rst).

## Targets and results

The figures are the fourteenth pass's (run [route_fourteenth]), on the build of commit 9b1fb7d's stage inputs with the testbench of 9b816cf. Timing figures that involve the cache macros rest on their typical-only view with a 10% derate, and the macros' power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | +10.6 ps in sign-off, met at every corner in both modes | [route_fourteenth] |
| Hold at FF and every corner, 10 ps | no negative slack | +3.0 ps, met at every corner in both modes | [route_fourteenth] |
| Shift mode at 100 MHz | setup and hold met | met at every corner, setup +593 ps at SS | [route_fourteenth] |
| Pixel clock insertion and skew | 350 ps, 80 ps | 298.9 ps and 67.6 ps routed and extracted after the ECO's clock flavour step; 345.7 ps and 72.3 ps on the tree's database before it | `make clock-check`, [route_fourteenth] |
| Port register skew | 42.1 ps | 31.4 ps | [route_fourteenth] |
| Clock pin slew at TT | 60 ps | 24.4 ps | [route_fourteenth] |
| Slew limit of the cells | 320 ps | no pin over at any corner, worst 264.8 ps at SS | [route_fourteenth] |
| Port buffers | a buffer at every port | every port buffered | [route_fourteenth] |
| Outline | 2:1, 52% at the start, die at most 43,020 um2 | die 290.736 by 147.96 um (43,017 um2), core 286.416 by 143.64 um | [specification](doc/specification.rst) |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, 0.71 m of wire, no violation after detailed routing | [route_fourteenth] |
| DRC, LVS | no error beyond a stock block's | none in sign-off (no routing violation, no LVS short or open, no DRC error in the 90 windows drawn) | [route_fourteenth] |
| Static IR drop | at most 3% per rail | 1.89% | [route_fourteenth] |
| SLVT share | at most 35% of cells | 1.5% | `make utilization`, [route_fourteenth] |
| Cells | about 50,000 planned, at most 69,500 after the ECO | 61,223 at synthesis, 67,791 instances after the ECO with the tree, hold cells, scan enable tree and 754 spare cells | [route_fourteenth] |
| Hold cells | at most 2,500, of which 1,000 on scan links | 1,149, of which 83 on scan links | `make hold-buffers`, [route_fourteenth] |
| Standard-cell power at SS | idle at most 15% and half load at most 60% of full load (release 1.2: full load at most 28.5 mW, idle 12.5%, half load 59.0%) | 28.06 mW, idle 3.53 mW (12.6%), half load 16.52 mW (58.9%), on the routed netlist with extracted parasitics; release 1.2's idle **missed** | `make power`, [route_fourteenth] |
| Scan | 16 chains, 15 on pix_clk | 15 chains of 741 or 742 and one of 312 flops, the 108 spare flops included, each shifted with none wrong on the routed database | `make scan-shift`, [route_fourteenth] |
| Views against flat timing | within 1 ps | at most 0.99 ps optimistic (hold of `fill_prev_data[22]` at SS) | `make views-test`, [route_fourteenth] |

## Closed and open

Closed by the twelfth pass (run [route_twelfth]): both fill port bugs, each with a test that fails on the RTL before its mend; the spare flops' scan links, now timed in both modes, with `equiv` and `constrained` passing; the pending rows narrowed to what still fails.

Closed by the thirteenth pass (run [route_thirteenth]): `make check-floorplan` on the placed database, with the two ECO spare groups laid out FIRM on the rows nearest their registers; `make clock-check` on the tree's database, with the trunk and the first two H levels sized for the least mean register arrival; full load and half load within release 1.2's targets, by the threshold-voltage ECO's step of LVT logic to RVT.

Closed by the fourteenth pass (run [route_fourteenth]):
- The restart no longer hangs with a fill engine that pauses its two fill ports in turn. Each fill port drops its held picture for the other fill port's 255 idle cycles once at most after a reset, and the compare's drops then bring the three ports to one picture. `test=pixel_reset` fails on the RTL before the mend and passes after it.
- The specification's "Picture restart" and the interface note's "Pixel reset" and "Fill ports" state the restart as the RTL makes it, and that words of row pair 15 written before their picture starts are checked when it starts and not at all if it is dropped.
- The block is laid out again from the mended RTL and signed off: `SIGNOFF PASS funen_mci: 31 passed`, with every figure of the table above met except release 1.2's idle ratio.

Fifteenth pass (run [route_fifteenth], commit ffea540's stage inputs, views committed in c40a07c): the restart mend for a fill engine at its limit of pictures ahead of the candidate port is laid out, with setup +7.3 ps and hold +1.9 ps, but sign-off gives `SIGNOFF FAIL` (30 passed, `faults` not judged) because `make check-floorplan` fails on `spare_regs` (6.9 um from its registers against 5 um), and the view test reads 1.1 ps against 1.0 ps on two inputs' hold. The targets table below still gives the fourteenth pass's figures; the fifteenth pass's are in its record.

Open (run [route_fourteenth]):
- In `signoff/pending`: idle (12.6%) misses release 1.2's 12.5%. The specification's 15% is met, and full load (28.06 mW) and half load (58.9%) meet release 1.2's 28.5 mW and 59.0%.
- In `signoff/pending`: `tests/gates/run.sh` finds 11 of its 12 clock gate failure cases caught by the main testbench. `cfg_reset_lost` has not been caught since commit 399526f, and it was not at the thirteenth pass either ([Releases](doc/releases.rst), Known weaknesses).
- Margins that this pass leaves thin: hold +3.0 ps in sign-off, the view test 0.99 ps against its 1.0 ps, and `spare_regs` 4.9 um from its registers against 5 um.
- The release run (clean clone, `make signoff`, `signoff run --release`) of this design was not made.

## Building and testing

The project needs these tools on the build machine:
- OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, KLayout, Verilator and Icarus Verilog
- Python 3 with pytest (CI installs pytest, PyYAML, make, time, gawk and patch itself)
- the sign-off command `signoff`, whose `SIGNOFF PASS` alone counts as signed off

`bash .ci/run` is the CI test (15 min 6 s and 16 min 17 s on clean clones of 9b816cf and d8e2192, both CI PASS; the commit after d8e2192 changes only this line). Its three legs run side by side, each with a log in `build/ci/legs`:
- `make ci-flow` through global placement, then `make early check-floorplan check-floorplan-fault` on the placed database
- `python3 -m pytest -q model`, then `signoff run signoff/funen_mci.toml --only lock,design,bench,coverage,mutants`
- `scripts/xcheck.sh`, then `scripts/xcheck.sh --fault`, which must fail

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make cts`, `make global-route`, `make route`, `make final`, `make eco`, `make views` | scan, clock tree, global routing (one thread, `GRT_CORES`), detailed routing (fourteen threads, `ROUTE_CORES`), GDS, the ECO and the hand-off views, in `build/flow_back` and `build/views` |
| `make signoff` | everything from a clean checkout to the final database and the views, then `signoff run`, the own checks, path reports, view test and pictures (2 h 22 min from synthesis in the fourteenth pass) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift`, `make hold-buffers`, `make xcheck`, `make check-floorplan` | the project's own checks |
| `make grt-repeat` | the global route stage twice on one tree database, failing unless both databases and routing guides are equal byte for byte (`GRT_CORES=4` is its planted fault) |
| `make views-test`, `make paths`, `make pictures` | the view test, path reports and pictures |
| `tests/gates/run.sh` | the clock gates' failure cases, each of which the main testbench must catch |

`build/` is never committed, and every result is rebuilt from the committed files.

[release_1_1]: runs/release_1_1.rst
[route_twelfth]: runs/route_twelfth.rst
[route_thirteenth]: runs/route_thirteenth.rst
[route_fourteenth]: runs/route_fourteenth.rst
[route_fifteenth]: runs/route_fifteenth.rst
