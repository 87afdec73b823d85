# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

<img src="runs/route_thirteenth_layout.png" width="480" alt="Routed layout of the thirteenth pass without the M8 and M9 grid">

*Routed layout of the thirteenth pass without the M8 and M9 grid (run [route_thirteenth]).*

## Release

Release 1.1 is commit 3eb3c39, signed off at every target of the specification and of the release (run [release_1_1]). Its views stay at that commit.

The main branch carries two mends of the fill ports found after release 1.1, the restart after a pixel reset with a fill engine that keeps its ports together, and the position check of fill words taken before their picture starts, with a test for each in the main testbench. It also carries the mask of STATUS.PICTURES and the ERRORS counts while PIXEL_RESET is shown, which the eleventh pass made as ECO 1 on spare cells, and the spare cells with their flops on the free clock. The thirteenth pass laid it out again from the twelfth pass's global placement (`make place` and `make signoff` with the stage inputs of 8876907) and gave `SIGNOFF PASS funen_mci: 31 passed`; its threshold-voltage ECO then ran again with a leakage step to RVT (scripts of 6ec3c08) and sign-off passed again (figures below). The committed views under `views/` are the thirteenth pass's. It is not a release: release 1.2's idle ratio is missed, and no release run was made. ECO 1's scripts, patches and configuration stay in the tree, outside the build and CI, and run at commit 6ea2ac7.

The release history, the comparisons and the known weaknesses are in [Releases](doc/releases.rst).

## Targets and results

The figures are the thirteenth pass's (run [route_thirteenth]). Timing figures that involve the cache macros rest on their typical-only view with a 10% derate, and the macros' power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | +9.5 ps in sign-off, met at every corner in both modes | [route_thirteenth] |
| Hold at FF and every corner, 10 ps | no negative slack | +6.4 ps, met at every corner in both modes | [route_thirteenth] |
| Shift mode at 100 MHz | setup and hold met | met at every corner, setup +586 ps at SS | [route_thirteenth] |
| Pixel clock insertion and skew | 350 ps, 80 ps | 302.2 ps and 69.4 ps routed and extracted after the ECO's clock flavour step; 345.7 ps and 68.3 ps on the tree's database before it | `make clock-check`, [route_thirteenth] |
| Port register skew | 42.1 ps | 32.6 ps | [route_thirteenth] |
| Clock pin slew at TT | 60 ps | 25.2 ps | [route_thirteenth] |
| Slew limit of the cells | 320 ps | no pin over at any corner, worst 284.5 ps at SS | [route_thirteenth] |
| Port buffers | a buffer at every port | every port buffered | [route_thirteenth] |
| Outline | 2:1, 52% at the start, die at most 43,020 um2 | die 290.736 by 147.96 um (43,017 um2), core 286.416 by 143.64 um | [specification](doc/specification.rst) |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, 0.71 m of wire, no violation after detailed routing | [route_thirteenth] |
| DRC, LVS | no error beyond a stock block's | none in sign-off (no routing violation, no LVS short or open, no DRC error in the 90 windows drawn) | [route_thirteenth] |
| Static IR drop | at most 3% per rail | 1.89% | [route_thirteenth] |
| SLVT share | at most 35% of cells | 1.9% | `make utilization`, [route_thirteenth] |
| Cells | about 50,000 planned, at most 69,500 after the ECO | 60,173 at synthesis, 66,830 instances after the ECO with the tree, hold cells, scan enable tree and 754 spare cells | [route_thirteenth] |
| Hold cells | at most 2,500, of which 1,000 on scan links | 1,174, of which 104 on scan links | `make hold-buffers`, [route_thirteenth] |
| Standard-cell power at SS | idle at most 15% and half load at most 60% of full load (release 1.2: full load at most 28.5 mW, idle 12.5%, half load 59.0%) | 27.82 mW, idle 3.56 mW (12.8%), half load 16.41 mW (58.97%), on the routed netlist with extracted parasitics; release 1.2's idle **missed** | `make power`, [route_thirteenth] |
| Scan | 16 chains, 15 on pix_clk | 15 chains of 740 or 741 and one of 312 flops, the 108 spare flops included, each shifted with none wrong on the routed database | `make scan-shift`, [route_thirteenth] |
| Views against flat timing | within 1 ps | at most 0.3 ps optimistic | `make views-test`, [route_thirteenth] |

## Closed and open

Closed by the twelfth pass (run [route_twelfth]): both fill port bugs, each with a test that fails on the RTL before its mend; the spare flops' scan links, now timed in both modes, with `equiv` and `constrained` passing; the pending rows narrowed to what still fails.

Closed by the thirteenth pass (run [route_thirteenth]):
- `make check-floorplan` passes on the placed database. The two ECO spare groups are laid out on legal sites of the rows nearest their registers' centre and held FIRM through placement, so `spare_regs` stands 4.8 um from the centre of `mci_regs`' flops (limit 5 um; that centre lies in a macro halo, 4.6 um from the nearest row). Sign-off's fault `macro_turned` is judged again, and passes.
- `make clock-check` passes on the tree's database: 345.7 ps against the 350 ps cap. The clock trim now sizes the trunk buffers and the first two H levels for the least mean register arrival (BUFx12f in place of BUFx16f).
- Full load and half load meet release 1.2's targets again: the threshold-voltage ECO's last leakage step takes 13,481 LVT logic cells to RVT with setup and hold unchanged.

Open (run [route_thirteenth]):
- In `signoff/pending`: idle (12.8%) misses release 1.2's 12.5%. The specification's 15% is met, and full load (27.82 mW) and half load (58.97%) meet release 1.2's 28.5 mW and 59.0%.
- The release run (clean clone, `make signoff`, `signoff run --release`) of this design was not made.

## Building and testing

The project needs these tools on the build machine:
- OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, KLayout, Verilator and Icarus Verilog
- Python 3 with pytest (CI installs pytest, PyYAML, make, time, gawk and patch itself)
- the sign-off command `signoff`, whose `SIGNOFF PASS` alone counts as signed off

`bash .ci/run` is the CI test (13 min 27 s and 12 min 50 s on clean clones of 5112179 and 6847df0). Its three legs run side by side, each with a log in `build/ci/legs`:
- `make ci-flow` through global placement, then `make early check-floorplan check-floorplan-fault` on the placed database
- `python3 -m pytest -q model`, then `signoff run signoff/funen_mci.toml --only lock,design,bench,coverage,mutants`
- `scripts/xcheck.sh`, then `scripts/xcheck.sh --fault`, which must fail

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make cts`, `make global-route`, `make route`, `make final`, `make eco`, `make views` | scan, clock tree, global routing (one thread, `GRT_CORES`), detailed routing (fourteen threads, `ROUTE_CORES`), GDS, the ECO and the hand-off views, in `build/flow_back` and `build/views` |
| `make signoff` | everything from a clean checkout to the final database and the views, then `signoff run`, the own checks, path reports, view test and pictures (1 h 50 min after `make place` in the thirteenth pass) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift`, `make hold-buffers`, `make xcheck`, `make check-floorplan` | the project's own checks |
| `make grt-repeat` | the global route stage twice on one tree database, failing unless both databases and routing guides are equal byte for byte (`GRT_CORES=4` is its planted fault) |
| `make views-test`, `make paths`, `make pictures` | the view test, path reports and pictures |
| `tests/gates/run.sh` | the clock gates' failure cases, each of which the main testbench must catch |

`build/` is never committed, and every result is rebuilt from the committed files.

[release_1_1]: runs/release_1_1.rst
[route_twelfth]: runs/route_twelfth.rst
[route_thirteenth]: runs/route_thirteenth.rst
