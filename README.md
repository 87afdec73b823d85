# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

<img src="runs/route_nineteenth_layout.png" width="480" alt="Routed layout of the nineteenth pass without the M8 and M9 grid">

*Routed layout of the nineteenth pass without the M8 and M9 grid (run [route_nineteenth]).*

## Release

Release 1.1 is commit 3eb3c39, signed off at every target of the specification and of the release (run [release_1_1]). Its views stay at that commit.

The main branch carries five mends of the restart and the fill ports found after release 1.1, each with a test in the main testbench that fails on the RTL before it:
- the restart after a pixel reset or power-up with a fill engine that keeps its ports together
- the position check of fill words taken before their picture starts
- the restart with a fill engine that pauses its two fill ports in turn
- the restart with a fill engine that runs as far ahead of the candidate port as it allows itself, where a port whose held start is behind the latest start held since the reset drops it at once, and the candidate port makes an idle drop of its own
- the restart after a pixel reset that clears the rest of a picture that an upstream had already sent, where a port that has dropped nothing since the reset counts as idle after 8,191 cycles in which another port holds a start, and the fill ports drop their picture when the candidate port is idle (`test=pixel_reset_cand_waits` and `test=pixel_reset_slow_fill` in the group `test=pixel_reset_boundary`, `test=pixel_reset_long_wait` and `test=pixel_reset_offer` in the group `test=pixel_reset`)

The main testbench also checks that a start of a later picture waits at the head of a fill port that holds a picture after a pixel reset (`test=pixel_reset_later_start`, in the group `test=pixel_reset_boundary`).

It also carries the mask of STATUS.PICTURES and the ERRORS counts while PIXEL_RESET is shown, which the eleventh pass made as ECO 1 on spare cells, and the spare cells with their flops on the free clock. The nineteenth pass laid it out from synthesis in an empty build folder (stage inputs of commit 5efb484) and gave `SIGNOFF PASS funen_mci: 31 passed` once its views were committed, with `record` matching 21 of 21 figures in the second sign-off run on its build (figures below). Its ECO ends with a step that measures the pixel tree's skew as `make clock-check` does and changes the flavour of the clock cells at the worst pair where it is over 77 ps; on this layout it made no swap. The committed views under `views/` are the nineteenth pass's (commit 63cfc45). It is not a release: release 1.2's idle and half load ratios are missed, and no release run was made. ECO 1's scripts, patches and configuration stay in the tree, outside the build and CI, and run at commit 6ea2ac7. The seventeenth pass's reroute of two named nets (`scripts/eco_reroute.tcl`) stays in the tree, outside the build, and runs at commit 91dc077.

The release history, the comparisons and the known weaknesses are in [Releases](doc/releases.rst).

## Targets and results

The figures are the nineteenth pass's (run [route_nineteenth]), on the build of commit 5efb484's stage inputs with the testbench of commit 4cf4f1b. Timing figures that involve the cache macros rest on their typical-only view with a 10% derate, and the macros' power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | +6.3 ps in sign-off, met at every corner in both modes | [route_nineteenth] |
| Hold at FF and every corner, 10 ps | no negative slack | +7.0 ps, met at every corner in both modes | [route_nineteenth] |
| Shift mode at 100 MHz | setup and hold met | met at every corner, setup +589.8 ps at SS | [route_nineteenth] |
| Pixel clock insertion and skew | 350 ps, 80 ps | 292.4 ps and 63.7 ps routed and extracted after the ECO; 344.8 ps and 67.9 ps on the tree's database | `make clock-check`, [route_nineteenth] |
| Port register skew | 42.1 ps | 10.3 ps in functional mode, 31.1 ps in shift mode | [route_nineteenth] |
| Clock pin slew at TT | 60 ps | 25.3 ps | [route_nineteenth] |
| Slew limit of the cells | 320 ps | no pin over at any corner, worst 292.2 ps at SS and 304.7 ps at FF | [route_nineteenth] |
| Port buffers | a buffer at every port | every port buffered | [route_sixteenth], [route_nineteenth] |
| Outline | 2:1, 52% at the start, die at most 43,020 um2 | die 290.736 by 147.96 um (43,017 um2), core 286.416 by 143.64 um | [specification](doc/specification.rst) |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, 0.71 m of wire, no violation in sign-off's routing check | [route_nineteenth] |
| DRC, LVS | no error beyond a stock block's | none in sign-off (no routing violation, no LVS short or open, no DRC error in the 90 windows drawn); over the whole die `make drc-full` finds no W.3 break on M4 to M7 and no M2 or M3 spacing break, and counts 2,337 parallel runs under 44 nm on adjacent M4 to M7 tracks, a rule that sign-off counts as a stock block's | [route_nineteenth] |
| Static IR drop | at most 3% per rail | 1.89% | [route_nineteenth] |
| SLVT share | at most 35% of cells | 2.6% | `make utilization`, [route_nineteenth] |
| Cells | about 50,000 planned, at most 69,500 after the ECO | 61,079 at synthesis, 67,610 instances after the ECO with the tree, hold cells, scan enable tree and 767 spare cells | [route_nineteenth] |
| Hold cells | at most 2,500, of which 1,000 on scan links | 1,206, of which 90 on scan links | `make hold-buffers`, [route_nineteenth] |
| Standard-cell power at SS | idle at most 15% and half load at most 60% of full load (release 1.2: full load at most 28.5 mW, idle 12.5%, half load 59.0%) | 27.90 mW, idle 3.59 mW (12.9%), half load 16.46 mW (59.0%), on the routed netlist with extracted parasitics; release 1.2's idle and half load **missed** | `make power`, [route_nineteenth] |
| Scan | 16 chains, 15 on pix_clk | 15 chains of 743 or 744 and one of 314 flops, the 110 spare flops included, each shifted with none wrong on the routed database | `make scan-shift`, [route_nineteenth] |
| Views against flat timing | within 1 ps | at most 0.3 ps optimistic (input hold at SS) | `make views-test`, [route_nineteenth] |

## Closed and open

The twelfth to seventeenth passes closed the earlier fill port bugs and restart hangs, the spare flops' scan links, the ECO spare groups and their check, the tree database's insertion cap, the port buffers' places, the clock trunk's M6.W.3 breaks, the M3 gaps at the grid's via pads and `make drc-full` ([Releases](doc/releases.rst), runs [route_twelfth] to [route_seventeenth]).

Closed by the eighteenth and nineteenth passes (runs [route_eighteenth], [route_nineteenth]):
- The restart after a pixel reset hung when the reset cleared the rest of a picture that the candidate upstream had already sent and that upstream waited for the fill engine to finish the picture before it. A port that has dropped nothing since the reset now counts as idle after 8,191 cycles without an offer in which another port holds a start (255 once it has dropped a transfer), and a full fill port drops its picture when the other fill port holds a start and the candidate port is idle. The testbench cases `test=pixel_reset_cand_waits` and `test=pixel_reset_long_wait` hang or restart on the wrong picture on the RTL before the mend, and `test=pixel_reset_slow_fill` and `test=pixel_reset_offer` catch the idle counts' mutants. The documents state the restart as the mend leaves it.
- The eighteenth pass's idle counts ran from the reset, which raised idle power to 13.2% of full load. They now run only while a port holds a start (12.9% in the nineteenth pass).
- The eighteenth pass's routed tree read 86.0 ps of skew. The ECO's new skew step took that database to 76.8 ps, and the nineteenth pass's tree reads 63.7 ps without a swap.
- The ECO no longer routes the seventeenth pass's two named nets, and sign-off's routing check passes on the nineteenth pass.

Open (run [route_nineteenth]):
- In `signoff/pending`: idle (12.9%) and half load (59.0%) miss release 1.2's 12.5% and 59.0% (half load reads 59.00%, idle 12.86%). The specification's 15% and 60% are met, and full load (27.90 mW) meets release 1.2's 28.5 mW.
- In `signoff/pending`: `tests/gates/run.sh` finds 11 of its 12 clock gate failure cases caught by the main testbench (run on commit 8f7abb7). `cfg_reset_lost` has not been caught since commit 399526f ([Releases](doc/releases.rst), Known weaknesses).
- In `signoff/pending`, with reasons that start with 'tool:': sign-off's DRC draws 90 of the die's 450 windows, and its deck drops M1 to M3 spacing markers at short edges and never finds M6.S.5 or M7.S.5. `make drc-full` stands in for the rules named above. The deck's other rules are not measured outside the windows, and the 2,337 short parallel runs on M4 to M7 stay in the layout.
- A hand mutant that drops the start term from the idle count's clock enable passes the testbench ([Releases](doc/releases.rst), Known weaknesses).
- The release run (clean clone, `make signoff`, `signoff run --release`) was not made.

## Building and testing

The project needs these tools on the build machine:
- OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, KLayout, Verilator and Icarus Verilog
- Python 3 with pytest (CI installs pytest, PyYAML, make, time, gawk and patch itself)
- the sign-off command `signoff`, whose `SIGNOFF PASS` alone counts as signed off

`bash .ci/run` is the CI test (12 min 29 s on a clean clone of d7fc726, CI PASS; the commits after it change only documents, views, pictures and run records). Its three legs run side by side, each with a log in `build/ci/legs`:
- `make ci-flow` through global placement, then `make early check-floorplan check-floorplan-fault` on the placed database
- `python3 -m pytest -q model`, then `signoff run signoff/funen_mci.toml --only lock,design,bench,coverage,mutants`
- `scripts/xcheck.sh`, then `scripts/xcheck.sh --fault`, which must fail

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make cts`, `make global-route`, `make route`, `make final`, `make eco`, `make views` | scan, clock tree, global routing (one thread, `GRT_CORES`), detailed routing (fourteen threads, `ROUTE_CORES`), GDS, the ECO and the hand-off views, in `build/flow_back` and `build/views` |
| `make signoff` | everything from a clean checkout to the final database and the views, then `signoff run`, the own checks, path reports, view test and pictures (2 h 22 min from synthesis in the fourteenth pass, 2 h 19 min in the seventeenth, 2 h 19 min in three steps in the nineteenth) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift`, `make hold-buffers`, `make xcheck`, `make check-floorplan`, `make drc-full` | the project's own checks |
| `make grt-repeat` | the global route stage twice on one tree database, failing unless both databases and routing guides are equal byte for byte (`GRT_CORES=4` is its planted fault) |
| `make views-test`, `make paths`, `make pictures` | the view test, path reports and pictures |
| `tests/gates/run.sh` | the clock gates' failure cases, each of which the main testbench must catch |

`build/` is never committed, and every result is rebuilt from the committed files.

[release_1_1]: runs/release_1_1.rst
[route_twelfth]: runs/route_twelfth.rst
[route_thirteenth]: runs/route_thirteenth.rst
[route_fourteenth]: runs/route_fourteenth.rst
[route_fifteenth]: runs/route_fifteenth.rst
[route_sixteenth]: runs/route_sixteenth.rst
[route_seventeenth]: runs/route_seventeenth.rst
[route_eighteenth]: runs/route_eighteenth.rst
[route_nineteenth]: runs/route_nineteenth.rst
