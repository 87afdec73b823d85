# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

![Routed layout without the M8 and M9 grid, release 1.1 (run release_1_1)](runs/release_1_1_layout.png)

![Placement by unit with the pixel clock trunk and H stages, release 1.1 (run release_1_1)](runs/release_1_1_placement.png)

Release 1.1 is commit 3eb3c39, signed off at every target of the specification and of the release: a clean clone built by `make global-route` and `make signoff` with an empty build folder and the lock beside it gave `SIGNOFF PASS` with every committed view rebuilt byte for byte, and `signoff run --release` on the same build gave `SIGNOFF PASS funen_mci: 31 passed` with 9 of 9 planted faults and 21 of 21 recorded figures (`runs/release_1_1.rst`). Against release 1.0 it brings clock gates on the status and configuration registers (the one RTL change, for the reason that the fifth pass's power report gives in `runs/route_fifth.rst`: these registers ran free and took about 0.8 mW at idle), scan chains stitched again by clock arrival in the tree stage, the kit's delay cells for hold repair, a tree below each fabric gate, a late register step in the tree stage, scan flops from LVT to RVT and a slew step in the ECO, Liberty views with derated, slew-dependent arcs, input capacitance ranges and `_min` files, and a global route stage on one thread, so that a clean build gives the same design (`runs/route_tenth.rst`, `runs/release_1_1.rst`). It has 1,237 hold cells (118 on scan links) and 65,630 instances, takes 28.03 mW at full load with idle at 12.1% and half load at 58.6% of it, and closes setup with +5.0 ps and hold with +8.4 ps in sign-off.

Open: the locked testbench misses 3 of the 12 failure cases of the new clock gates, which the extra bench `tests/bench/funen_mci_reset_tb.sv` catches; the lock has not taken that test (`signoff/pending`). The known weaknesses below list the rest. Layout, sign-off and own-check figures come from the release build of 3eb3c39; the later commits add its record, `make grt-repeat` and `scripts/grt_steps.tcl`, and change no stage's input.

## Releases

| Release | Commit | Date | Record |
|---|---|---|---|
| 1.0 | a7cc646 | 21 December 2026 | `runs/release_1_0.rst` |
| 1.1 | 3eb3c39 | 22 December 2026 | `runs/release_1_1.rst`, `runs/signoff.csv` |

A release is named by its commit. To rebuild one, check out its commit in a clone beside the lock with an empty `build/` and run `make signoff`, then `signoff run signoff/funen_mci.toml -j 8 --release --out build/signoff/release`: `git checkout 3eb3c39` for release 1.1, `git checkout a7cc646` for release 1.0. Release 1.0's views are optimistic against flat timing (below), so a chip that uses it must be timed flat.

Release 1.1's targets and the specification's main limits, for release 1.1 (`runs/release_1_1.rst`) and release 1.0 (`runs/release_1_0.rst`):

| Figure | Target or limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Hold cells in the final database (on scan links) | at most 2,500 (1,000) | 1,237 (118, of which 66 on junction links), `make hold-buffers` | 6,829 (4,408) |
| Instances after the ECO (sign-off's `placed_cells`) | at most 69,500 | 65,630 | 72,275 |
| Standard-cell power at full load, SS | at most 28.5 mW | 28.03 mW | 29.56 mW |
| Idle and half load, share of full load | at most 12.5% and 59.0% | 12.1% and 58.6% | 13.6% and 59.3% |
| Setup and hold in sign-off | met | +5.0 ps and +8.4 ps | +7.6 ps and +6.4 ps |
| Pixel clock insertion and skew, tree's database | 350 ps and 80 ps | 345.4 ps and 67.9 ps | 348.5 ps and 69.6 ps |
| Pixel clock insertion and skew, routed after the ECO | 350 ps and 80 ps | 300.0 ps and 66.1 ps | 296.3 ps and 67.0 ps |
| Port register skew (sign-off) | 42.1 ps | 8.4 ps at SS | 12.7 ps |
| Clock pin slew at TT (sign-off) | 60 ps | 23.7 ps | 25.8 ps |
| Worst cell slew (sign-off) | 320 ps | 306.3 ps at SS | 264.4 ps |
| Static IR drop | at most 3% | 1.89% and 1.80% | 1.89% and 1.80% |
| SLVT share | at most 35% | 2.4% | 1.3% |
| Views against flat timing | within 1 ps | at most 0.7 ps optimistic (input hold) | up to 40.3 ps optimistic |

Margin given up against release 1.0: setup +5.0 against +7.6 ps, the routed insertion 3.7 ps later (300.0 against 296.3 ps, 50 ps under the cap), the worst cell slew 41.9 ps nearer its limit (306.3 against 264.4 ps at SS, `align_prev/_11252_/A`, 13.7 ps under it), and the SLVT share 2.4% against 1.3% (limit 35%). The tree, its repair, the routing and the ECO all changed between the releases, and the share of each in these figures was not separated; the ECO's slew step swaps a driver only once a pin is over the limit, so a build can come close to it. The tenth pass, with the same design up to the tree's database and another global route, had +9.2 ps of setup and 291.0 ps of worst slew (`runs/route_tenth.rst`). Every other figure above has as much margin as in release 1.0 or more.

| Item | Release 1.1 | Release 1.0 |
|---|---|---|
| Commit | 3eb3c39 | a7cc646 |
| Build | `make global-route`, then `make signoff`, in a clean clone beside the lock with an empty build folder, 20:50 to 23:00 UTC on 22 December 2026 (2 h 10 min, with 7 min waiting between the commands for another run's detailed route to end) | `make signoff` in a clean clone with an empty build folder, 17:53 to 21:27 UTC on 21 December 2026 (3 h 34 min, 15 cores) |
| Sign-off of the build | `SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record` | `SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record` |
| Release sign-off | `SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels`, 9 of 9 planted faults, 21 of 21 recorded figures, 23:00 to 23:29 UTC | `SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels`, 8 of 8 planted faults, 21 of 21 recorded figures |
| Own checks | all pass: clock caps on both databases, power ratios, scan shift, SLVT share, known risk, hold cells, four-state, view test | all pass |
| Open | the locked testbench's miss of 3 gate failure cases (`signoff/pending`), and the known weaknesses below | nothing against a target or a sign-off check |
| Record | `runs/release_1_1.rst`, `runs/signoff.csv` | `runs/release_1_0.rst`, `runs/signoff.csv` at a7cc646 |
| Views | `views/`: LEF, Liberty at SS, TT and FF with `_min` files, integration SDC | the same files without `_min`, at a7cc646 |

## Targets and results

Layout and sign-off figures come from the release build of release 1.1 (`runs/release_1_1.rst`), whose views are those committed; release 1.0's are in brackets where they differ. Timing figures that involve the cache macros rest on their typical-only view with a 10% derate, and the macros' power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | +5.0 ps in sign-off (+7.6), met at every corner in both modes (-2.5 ps on 6 endpoints before the ECO) | `runs/release_1_1.rst` |
| Hold at FF and every corner, 10 ps | no negative slack | +8.4 ps (+6.4), met at every corner in both modes | `runs/release_1_1.rst` |
| Shift mode at 100 MHz | setup and hold met | met at every corner, setup +623 ps at SS | `runs/release_1_1.rst` |
| Pixel clock insertion and skew | 350 ps, 80 ps | 300.0 ps and 66.1 ps routed with extracted parasitics, after the ECO's clock flavour step (296.3 and 67.0); 345.4 ps and 67.9 ps on the clock tree's database, before it (348.5 and 69.6) | `make clock-check`, `runs/release_1_1.rst` |
| Port register skew (sign-off's clocks check) | 42.1 ps | 8.4 ps at SS (12.7), no register over | `runs/release_1_1.rst` |
| Clock pin slew at TT (sign-off's clocks check) | 60 ps | 23.7 ps (25.8) | `runs/release_1_1.rst` |
| Slew limit of the cells | 320 ps | no pin over at any corner, worst 306.3 ps at SS (264.4) | `runs/release_1_1.rst` |
| Port buffers (sign-off's electrical check) | a buffer at every port | every port buffered | `runs/release_1_1.rst` |
| Outline | 2:1, 52% at the start, die at most 43,020 um2 | die 290.736 by 147.96 um (43,017 um2), core 286.416 by 143.64 um | `doc/specification.rst` |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, 0.71 m of wire; no violation after seven router iterations | `runs/release_1_1.rst` |
| DRC, LVS | no error beyond a stock block's | none: sign-off's routing check finds no violation, its LVS no short or open, its DRC nothing in the 90 windows it drew | `runs/release_1_1.rst` |
| Static IR drop | at most 3% per rail | 1.89% on VDD, 1.80% on VSS | `runs/release_1_1.rst` |
| SLVT share | at most 35% of cells | 2.4% of 65,630 cells after the ECO, 1,597 SLVT (1.3% of 72,131) | `make utilization`, `runs/release_1_1.rst` |
| Cells | about 50,000 planned | 59,934 at synthesis (61,076); 65,630 instances after the ECO (72,275), with the tree, 1,237 hold cells and the scan enable tree | `runs/release_1_1.rst` |
| Standard-cell power | idle at most 15%, half load at most 60% of full load | 12.1% and 58.6% (3.40, 16.43 and 28.03 mW; 13.6% and 59.3% in release 1.0) on the routed netlist with extracted parasitics at SS | `make power`, `runs/release_1_1.rst` |
| Scan | 16 chains, 15 on pix_clk | 15 chains of 730 or 731 and one of 308 flops, each shifted with none wrong on the routed database | `make scan-shift`, `runs/release_1_1.rst` |

## Closed and open

Closed:
- The specification, interface note, floorplan note, integration note and design review table (`doc/`).
- The bit-exact Python model with its tests, and two generated cases that tie it to the testbench.
- The full RTL, one module a file, with scan ports, clock gates and the wrappers.
- The testbench of twelve runs, with its own reference model. Coverage and mutants pass, with no surviving mutant.
- The constraints for both modes, with sign-off port budgets for the scan ports; synthesis, the floorplan, the scan swap and placement.
- Scan chains stitched by the clock tree's clusters, each ending in a `scan_mode` gate and a port buffer.
- The pixel clock tree built by the flow's own script (trunk, three H stages, leaf buffers, one gate copy a region with register buffers behind it, and a trim of the last three stages by size), within the specification's insertion and skew caps on the tree's and the routed database and within sign-off's port skew and clock slew limits.
- Global and detailed routing to no violation, fill and GDS, and the ECO as a threshold-voltage swap on the routed database (the clock flavour step, setup and hold rounds, and the leakage step), all as scripted stages of `make`.
- Sign-off: `SIGNOFF PASS` in `func` and `shift` on the sixth pass's final database, with every own check passing, the power ratios among them (`runs/route_sixth.rst`).
- Release 1.0: `make signoff` in a clean clone of commit a7cc646 with an empty build folder, `SIGNOFF PASS` with the locked limits compared, then `signoff run --release` with the planted faults (`runs/release_1_0.rst`).
- The known-risk report: each cache gate's enable slack, the clock arrival at each bank, farthest first, and at each lane, with the margin under the insertion cap (`make known-risk`).
- The hand-off views: LEF, Liberty at SS, TT and FF, the netlists with and without supply pins, SPEF, GDS and an integration SDC, the text views committed under `views/` and held to the build by sign-off's `rebuilt` check; a view test against flat timing (`make views-test`).
- Path reports (`make paths`) and pictures (`make pictures`) for each pass, and planted faults for each own check in the sign-off configuration.
- CI: model tests, the testbench with coverage and mutants, the four-state check, the flow through global placement, the early sign-off check and the floorplan check. The flow runs beside the other checks, and each of the three legs writes its own log in `build/ci/legs`.

- Release 1.1's changes: clock gates on the status and configuration registers, with the locked testbench shown against their failure cases and an extra bench for the three it misses (`tests/gates/run.sh`, `tests/bench/`); scan chains stitched again by clock arrival in the tree stage (`flow/scan_reorder.tcl`); delay cells for hold repair at a 12 ps margin; a tree below each fabric gate; the late register step, which taps a cache gate again off the latest register's clock path (`flow/clock_balance.tcl`); scan flops from LVT to RVT and the slew step in the ECO (`scripts/eco.tcl`); views with derated, slew-dependent arcs, input capacitance ranges and `_min` files, and a view test that fails on any port over 1 ps; the hold cell count (`make hold-buffers`); CI's legs side by side.
- The global route stage on one thread (`flow/backend.make`), after its database was found to differ from run to run at 4 and 8 threads, and `make grt-repeat`, which runs the stage twice on one tree database and fails unless both databases are equal (`runs/release_1_1.rst`).
- Release 1.1: `make signoff` in a clean clone of commit 3eb3c39 with an empty build folder, `SIGNOFF PASS` with the locked limits compared and every view rebuilt byte for byte, every target of release 1.1 and of the specification met, every own check passing, then `signoff run --release` (`runs/release_1_1.rst`). The first attempt, a clean build of 705181b, had failed `rebuilt` alone, since its global route differed from the tenth pass's.

Open (in `signoff/pending`):
- The locked testbench misses 3 of the gates' 12 failure cases, which the extra bench catches; the lock has not taken that test.

The power ratios, open through the fifth pass, were closed by four measures in turn: the threshold swap for leakage in the ECO (fifth pass, 1.34 mW off idle), one gate copy a region with register buffers behind it in place of one a cluster (sixth tree), the trim of that tree by size, and the ECO's clock flavour step, which moves the tree's last two stages to LVT (`runs/cts_sixth.rst`, `runs/route_sixth.rst`). Release 1.1's lower targets were met by the gated status and configuration registers, the hold cells cut from 6,829 to 1,237, and the scan flops moved to RVT (`runs/route_seventh.rst`, `runs/route_tenth.rst`, `runs/release_1_1.rst`). The earlier attempt with the gates on the H stage (`runs/route_fifth.rst`) missed both clock caps and is not in the flow. Half load keeps 1.4 points of margin under its limit, and 0.4 under release 1.1's target.

## Known weaknesses

- Window columns ``x0 + 76`` and ``x0 + 77`` and row ``y + 13`` reach the output only at phase 0, where the previous frame's pixel is taken whatever the winner, so a fault confined to them cannot be seen at the ports.
- The testbench asserts one reset at a time. Overlapping pixel and fabric resets were simulated only at unit level, outside the repository.
- Picture numbers exactly 8 apart after a pixel reset leave the ports waiting for the next reset. The interface note requires the upstream to keep its ports within seven pictures.
- The restart state after a pixel reset (dropping, held, running) is written out twice, in ``mci_fill_port`` and ``mci_cand_queue``. A shared module would serve both.
- STATUS keeps the old PICTURES count while the pixel domain is in reset. The interface note does not say what it reads then, and no test checks it.
- Icarus cannot parse ``rtl/mci_address.sv`` (loop-indexed selects of packed 2-D arrays), so the four-state check elaborates the RTL through Yosys first, which makes its X behaviour that of Yosys's mux trees.
- The locked testbench misses 3 of the 12 failure cases of the status and configuration clock gates (a lost reset term on ``ahb_hrdata``, on the STATUS and ERRORS copies and on the pixel side's configuration). The extra bench ``tests/bench/funen_mci_reset_tb.sv`` catches them, but a release judges the locked testbench alone, so the miss stands in ``signoff/pending`` until the lock takes the test (``tests/gates/run.sh``). The extra bench's nested reset case rests on a reading of the interface note, which allows each reset alone at any time but does not state the order of overlapping releases.
- The fill port sees a change of ROWS or STRIPES one cycle after the configuration is taken. It matters only for a stripe of four rows or fewer that ends in that cycle.
- CI takes 26 to 30.5 minutes against the aim of 20 (four runs on clean clones, on this machine shared with other runs; 30 min 34 s for commit a207b2c and 25 min 52 s for 0c1a44b). On the machine of 22 December 2026 clean clones of 2ab974c and 4d3b908 passed in 16 min 1 s (flow leg 15 min 56 s, global placement 9 min 6 s) and 14 min 4 s, under the aim; the time follows the machine. The three legs run side by side, so the flow leg sets the time, and global placement takes 17 to 20 minutes of it. About three quarters of that goes to its two timing-driven passes, each of which repairs the whole netlist virtually on one thread, and no setting of the placer shortens them without changing the placement (`runs/route_seventh.rst`).
- The clock tree is built with SLVT clock cells where the plan names LVT: the same tree in LVT stayed near 390 ps of insertion on placement parasitics (`runs/cts_fifth.rst`). The ECO's clock flavour step moves the last two stages to LVT on the routed database, so the clock check of the tree's database (345.4 ps in release 1.1, 348.5 ps in release 1.0) reads the tree before that step. The tree database's latest register came under the cap in release 1.1 only with the late register step, after two other attempts missed (`runs/route_tenth.rst`); it keeps 4.6 ps. Trunk, H stages and leaves stay SLVT.
- Half load is 58.6% of full load, 1.4 points under its limit and 0.4 under release 1.1's target: a change that adds switching behind the gates can take it over.
- The junction links between the tree's groups can still capture later than they launch (336 of 449 in the tree stage of release 1.1), and 66 of the 118 hold cells on scan links sit on them; the worst hold path of the tenth pass (+8.3 ps at FF) was one of them (`runs/route_tenth.rst`).
- The Liberty views give each input its net's capacitance range and carry no hold guard; the latest clock-to-output arcs carry 0.5 ps, set from the view test's own harness, whose launch registers are DFFHQNx1 with no wire outside the block, and in which input hold reads at most 0.7 ps optimistic. A much weaker chip driver, a long chip-side wire or a slow clock edge at the pin has not been compared (a 20 ps clock transition made input hold and output setup 4.5 to 6.4 ps optimistic at SS). Output hold needs the `_min` views read for min analysis (`doc/integration.rst`).
- The committed views come from the clean build of 705181b, which release 1.1's build rebuilt byte for byte. A pass with another tree or ECO builds other views, and sign-off's `rebuilt` check then fails until they are committed again.
- The global route stage runs on one thread (37 min in the release build, against about 16 at 4 threads) because its database differed from run to run at 4 and 8 threads, and once, in the tenth pass, its design too (`runs/release_1_1.rst`). At one thread every run gave the same design, but its database's bytes can still differ between folders, and which list or tie changed the tenth pass's design was not found. The tree stage still repairs hold on 8 threads; its database came out the same in the three builds of release 1.1's design and in two runs side by side on the release build's scanned placement (sha1 `f1a106c67df2` each time), but no check of the project repeats it as `make grt-repeat` does the global route.
- The router has one layer range for all clock nets, so the global route stage types every clock net other than the trunk and the two upper H-tree levels as a signal net, to route it on M2 to M7. The nets stay clock nets for timing, which finds them from the clocks.
- The ECO changes threshold voltages only. An ECO with new cells would need a full detailed route (`runs/route_fourth.rst`).
- The cache macros' GDS is the kit's empty stub, so DRC and LVS see them as black boxes.
- Sign-off's DRC draws 90 of the die's 450 windows; the other windows have not been checked.
- Sign-off's `rtl` check passes but is not a full proof: it compares with `scan_en` and `scan_mode` at 0, leaves out the `scan_out` outputs (scan shift is checked by `make scan-shift`), and 3 of its 36,126 compare points in release 1.1 (`address.next_control[3]`, `address.prev_control[3]`, `cand_queue.project_amount[46]`; 4 in release 1.0) rest on random runs of 20,000 cycles without a difference (`runs/route_tenth.rst`, `runs/release_1_0.rst`).
- The release sign-off cannot record figures (`--release --record` is refused), so `runs/signoff.csv` comes from `make signoff`'s run on the same build, and the release run compares with it.
- The gate-level netlists, SPEF and GDS are kept out of the repository, and `make views` rebuilds them.

## What is here

| Folder | Contents |
|---|---|
| `doc/` | specification, interface note, floorplan note, design review |
| `rtl/` | the RTL, one module a file |
| `macros/` | the behavioural model of `fakeram7_64x256`, which the kit ships as an empty stub |
| `model/` | the bit-exact Python reference model, its tests and the case generator |
| `tb/` | the self-checking top-level testbench, locked as released |
| `tests/` | the project's own test inputs (`tests/cases/`), the benches of its own checks, the extra reset bench (`tests/bench/`) and the gates' failure cases (`tests/gates/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks: floorplan, pins, power grid, scan, clock tree |
| `scripts/` | the project's own checks and flow utilities |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs, a record of each run that decided something, and the pass's pictures |
| `views/` | the hand-off views as text (LEF, Liberty at SS, TT and FF with the `_min` files for min analysis, the integration SDC), written by `make views`; `views/README.rst` names each file's generator |

## Building and testing

The project needs the tools installed on the build machine: OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The sign-off tool `signoff` is required, and only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test, 14 to 30.5 minutes by machine, with each leg's log in `build/ci/legs` |
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift`, `make hold-buffers` | the project's own checks of the SLVT share, clock insertion and skew, power by load, scan shift and the hold cells in the final database |
| `tests/gates/run.sh` | plants the clock gates' failure cases in copies of the RTL and says which testbench catches each |
| `make cts`, `make global-route`, `make route`, `make final`, `make eco`, `make views` | the back end in `build/flow_back`: scan, clock tree, global routing (one thread, `GRT_CORES`) and detailed routing (fourteen threads, `ROUTE_CORES`), GDS, the ECO on the routed database and the hand-off views in `build/views` |
| `make grt-repeat` | runs the global route stage twice, side by side, on the tree stage's database and fails unless both databases and routing guides are equal byte for byte (`GRT_CORES=4` is its planted fault) |
| `make views-test` | times a top with a register at every port through the Liberty views and flat through the netlist and SPEF, and lists the optimistic ports |
| `make paths`, `make pictures` | the ten worst setup paths at SS and hold paths at FF, and the routed and placement pictures of the final database |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` and, beside it, the own checks, path reports, view test and pictures (2 h 3 min of work from a clean checkout for release 1.1 on 22 December 2026, run as `make global-route` then `make signoff`; 3 h 34 min for release 1.0 on 21 December 2026 on a slower machine) |
| `python3 -m pytest model` | the model's own tests |

`build/` is never committed, and every result is rebuilt from the committed files.
