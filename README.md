# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

![Routed layout without the M8 and M9 grid, run route_sixth](runs/layout.png)

![Placement by unit with the pixel clock trunk and H stages, run route_sixth](runs/placement.png)

Release 1.0 (commit a7cc646) is **signed off** at every target. A clean clone of that commit with an empty build folder ran `make signoff` from the RTL to GDS, the ECO, the views, sign-off and the own checks in 3 h 34 min, and its sign-off gave `SIGNOFF PASS funen_mci: 30 passed` in `func` and `shift`, the locked limits compared; `signoff run signoff/funen_mci.toml --release` on the same build then gave `SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels`, with the netlist checked against the RTL (not a full proof, see below), all eight planted faults failing their checks and every figure matching `runs/signoff.csv` (`runs/release_1_0.rst`). The pictures above and the targets table below are release 1.0's.

The work of release 1.1 is at this commit and is **not signed off**. The seventh full pass (`runs/route_seventh.rst`) built it from an empty build folder: clock gates on the status and configuration registers (the one RTL change, for the reason that the fifth pass's power report gives in `runs/route_fifth.rst`: these registers ran free and took about 0.8 mW at idle), scan chains stitched again by clock arrival in the tree stage, the kit's delay cells for hold repair with a 12 ps margin, and Liberty views that carry the block's derates. It cut the hold cells in the final database from 6,829 to 1,325 (211 on scan links) and the instances from 72,275 to 65,735, and full load from 29.56 to 28.86 mW, with idle at 12.7% and half load at 58.9% of it, setup at +8.4 ps and hold at +4.4 ps in sign-off. Its sign-off failed on clock slew at the five new fabric gates, whose registers got no tree (the fix is committed, a207b2c, and has not been through a pass yet), and on the views, which were not committed. The tree's database read 351.9 ps of insertion, 1.9 ps over the cap (302.2 ps routed), the view test was 0.1 ps over its 1 ps bound on input hold, and full load and the idle share miss release 1.1's targets in this first attempt. `signoff/pending` lists each open item.

## Releases

| Release | Commit | Date | Record |
|---|---|---|---|
| 1.0 | a7cc646 | 21 December 2026 | `runs/release_1_0.rst` |
| 1.1 | not yet made; the seventh pass at this commit is its candidate | | `runs/route_seventh.rst` |

Release 1.1's targets and the specification's main limits, for the seventh pass (`runs/route_seventh.rst`) and release 1.0 (`runs/release_1_0.rst`):

| Figure | Target or limit | Seventh pass | Release 1.0 |
|---|---|---|---|
| Hold cells in the final database (on scan links) | at most 2,500 (1,000) | 1,325 (211), `make hold-buffers` | 6,829 (4,408) |
| Instances after the ECO (sign-off's `placed_cells`) | at most 69,500 | 65,735 | 72,275 |
| Standard-cell power at full load, SS | at most 28.5 mW | 28.86 mW, missed | 29.56 mW |
| Idle and half load, share of full load | at most 12.5% and 59.0% | 12.7%, missed, and 58.9% | 13.6% and 59.3% |
| Setup and hold in sign-off | met | +8.4 ps and +4.4 ps | +7.6 ps and +6.4 ps |
| Pixel clock insertion and skew, tree's database and routed | 350 ps and 80 ps | 351.9 ps (over) and 74.4 ps; 302.2 ps and 68.5 ps routed | 348.5 and 69.6 ps; 296.3 and 67.0 ps |
| Port register skew (sign-off) | 42.1 ps | 9.5 ps at SS | 12.7 ps |
| Clock pin slew at TT (sign-off) | 60 ps | 317.7 ps at the fabric gates' registers, missed | 25.8 ps |
| Static IR drop | at most 3% | 1.89% and 1.80% | 1.89% and 1.80% |
| SLVT share | at most 35% | 2.4% | 1.3% |
| Views against flat timing | within 1 ps | up to 1.1 ps optimistic on input hold | up to 40.3 ps optimistic |

A release is named by its commit. To rebuild release 1.0, check out `a7cc646` (`git checkout a7cc646`) in a clone with an empty `build/` and run `make signoff`; the release run took 3 h 34 min on this machine, and `signoff run signoff/funen_mci.toml --release` then judges the build.

| Item | Release 1.0 |
|---|---|
| Commit | a7cc646 |
| Build | `make signoff` in a clean clone of a7cc646 with an empty build folder, 17:53 to 21:27 UTC on 21 December 2026 (3 h 34 min, 15 cores) |
| Sign-off of the build | `SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record` (`signoff run signoff/funen_mci.toml -j 8 --record`), the locked limits compared |
| Release sign-off | `signoff run signoff/funen_mci.toml -j 8 --release` on the same build, 21:30 to 22:23 UTC: `SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels`, with `rtl` (the netlist against the RTL), `faults` (8 of 8 planted faults failing their checks) and `record` (21 of 21 figures matching `runs/signoff.csv`) |
| Own checks | all pass on the release database: four-state, clock caps (tree's and routed database), power ratios, scan shift, SLVT share, known risk, view test |
| Signed off | the one level `funen_mci`, in `func` and `shift`, at every corner |
| Open | nothing against a target or a sign-off check; the known weaknesses below stand |
| Record | `runs/release_1_0.rst`, `runs/signoff.csv` |
| Views | `views/` (LEF, Liberty at SS, TT and FF, integration SDC), held to the release build by sign-off's `rebuilt` check; netlists, SPEF and GDS from `make views` |

## Targets and results

Layout and sign-off figures come from the release run (`runs/release_1_0.rst`): the clean rebuild of commit a7cc646 by `make signoff`, whose sign-off recorded `runs/signoff.csv`, and the release sign-off on the same build. Its databases, views and figures are identical to those of the sixth pass (`runs/route_sixth.rst`), which holds the closure's history: the ECO's log, the flavour step's trials, the worst paths and the pictures. Timing figures that involve the cache macros rest on their typical-only view with a 10% derate, and the macros' power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | +7.6 ps in sign-off, met at every corner in both modes (-3.8 ps on one endpoint before the ECO) | `runs/release_1_0.rst` |
| Hold at FF and every corner, 10 ps | no negative slack | +6.4 ps, met at every corner in both modes | `runs/release_1_0.rst` |
| Shift mode at 100 MHz | setup and hold met | met at every corner | `runs/release_1_0.rst` |
| Pixel clock insertion and skew | 350 ps, 80 ps | 296.3 ps and 67.0 ps routed with extracted parasitics, after the ECO's clock flavour step; 348.5 ps and 69.6 ps on the clock tree's database, before it | `make clock-check`, `runs/release_1_0.rst` |
| Port register skew (sign-off's clocks check) | 42.1 ps | 12.7 ps at SS, no register over | `runs/release_1_0.rst` |
| Clock pin slew at TT (sign-off's clocks check) | 60 ps | 25.8 ps | `runs/release_1_0.rst` |
| Slew limit of the cells | 320 ps | no pin over at any corner, worst 264.4 ps at SS | `runs/release_1_0.rst` |
| Port buffers (sign-off's electrical check) | a buffer at every port | every port buffered | `runs/release_1_0.rst` |
| Outline | 2:1, 52% at the start, die at most 43,020 um2 | die 290.736 by 147.96 um (43,017 um2), core 286.416 by 143.64 um | `doc/specification.rst` |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, 0.69 m of wire; no violation after seven router iterations | `runs/release_1_0.rst` |
| DRC, LVS | no error beyond a stock block's | none: sign-off's routing check finds no violation, its LVS no short or open, its DRC nothing in the 90 windows it drew | `runs/release_1_0.rst` |
| Static IR drop | at most 3% per rail | 1.89% on VDD, 1.80% on VSS | `runs/release_1_0.rst` |
| SLVT share | at most 35% of cells | 1.3% of 72,131 cells after the ECO | `make utilization`, `runs/release_1_0.rst` |
| Cells | about 50,000 planned | 61,076 at synthesis; 72,275 instances after the ECO, with the tree, 5,408 hold buffers and the scan enable tree | `runs/release_1_0.rst` |
| Standard-cell power | idle at most 15%, half load at most 60% of full load | 13.6% and 59.3% (4.02, 17.53 and 29.56 mW) on the routed netlist with extracted parasitics at SS | `make power`, `runs/release_1_0.rst` |
| Scan | 16 chains, 15 on pix_clk | 15 chains of 730 or 731 and one of 308 flops, each shifted with none wrong on the routed database | `make scan-shift`, `runs/release_1_0.rst` |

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

- Release 1.1's changes, built through the seventh pass: clock gates on the status and configuration registers, with the locked testbench shown against their failure cases and an extra bench for the three it misses (`tests/gates/run.sh`, `tests/bench/`); scan chains stitched again by clock arrival in the tree stage (`flow/scan_reorder.tcl`); delay cells for hold repair at a 12 ps margin; the hold cell count (`make hold-buffers`); views with derated, slew-dependent arcs and `_min` files, and a view test that fails on any port over 1 ps; CI's legs side by side.

Open (each in `signoff/pending`):
- Release 1.0 has nothing open against a target or a sign-off check.
- The seventh pass is not signed off: clock pin slew and cell slew at the registers of the five fabric gates (fixed in the flow, a207b2c, not yet through a pass), and the views not committed from it.
- The tree's database reads 351.9 ps of insertion in the seventh pass, 1.9 ps over the cap.
- The view test is 0.1 ps over its bound on input hold in the seventh pass.
- Release 1.1's full load (28.86 mW against 28.5) and idle share (12.7% against 12.5%) are missed in the first attempt.
- The locked testbench misses 3 of the gates' 12 failure cases, which the extra bench catches.

The power ratios, open through the fifth pass, were closed by four measures in turn: the threshold swap for leakage in the ECO (fifth pass, 1.34 mW off idle), one gate copy a region with register buffers behind it in place of one a cluster (sixth tree), the trim of that tree by size, and the ECO's clock flavour step, which moves the tree's last two stages to LVT (`runs/cts_sixth.rst`, `runs/route_sixth.rst`). The earlier attempt with the gates on the H stage (`runs/route_fifth.rst`) missed both clock caps and is not in the flow. Half load keeps 0.7 points of margin under its limit.

## Known weaknesses

- Window columns ``x0 + 76`` and ``x0 + 77`` and row ``y + 13`` reach the output only at phase 0, where the previous frame's pixel is taken whatever the winner, so a fault confined to them cannot be seen at the ports.
- The testbench asserts one reset at a time. Overlapping pixel and fabric resets were simulated only at unit level, outside the repository.
- Picture numbers exactly 8 apart after a pixel reset leave the ports waiting for the next reset. The interface note requires the upstream to keep its ports within seven pictures.
- The restart state after a pixel reset (dropping, held, running) is written out twice, in ``mci_fill_port`` and ``mci_cand_queue``. A shared module would serve both.
- STATUS keeps the old PICTURES count while the pixel domain is in reset. The interface note does not say what it reads then, and no test checks it.
- Icarus cannot parse ``rtl/mci_address.sv`` (loop-indexed selects of packed 2-D arrays), so the four-state check elaborates the RTL through Yosys first, which makes its X behaviour that of Yosys's mux trees.
- The locked testbench misses 3 of the 12 failure cases of the status and configuration clock gates (a lost reset term on ``ahb_hrdata``, on the STATUS and ERRORS copies and on the pixel side's configuration). The extra bench ``tests/bench/funen_mci_reset_tb.sv`` catches them, but a release judges the locked testbench alone, so the miss stands in ``signoff/pending`` until the lock takes the test (``tests/gates/run.sh``). The extra bench's nested reset case rests on a reading of the interface note, which allows each reset alone at any time but does not state the order of overlapping releases.
- The fill port sees a change of ROWS or STRIPES one cycle after the configuration is taken. It matters only for a stripe of four rows or fewer that ends in that cycle.
- CI takes 26 to 30.5 minutes against the aim of 20 (four runs on clean clones, on this machine shared with other runs; 30 min 34 s for commit a207b2c and 25 min 52 s for 0c1a44b). The three legs run side by side, so the flow leg sets the time, and global placement takes 17 to 20 minutes of it. About three quarters of that goes to its two timing-driven passes, each of which repairs the whole netlist virtually on one thread, and no setting of the placer shortens them without changing the placement (`runs/route_seventh.rst`).
- The clock tree is built with SLVT clock cells where the plan names LVT: the same tree in LVT stayed near 390 ps of insertion on placement parasitics (`runs/cts_fifth.rst`). The ECO's clock flavour step moves the last two stages to LVT on the routed database, so the clock check of the tree's database (348.5 ps, 1.5 ps under the cap) reads the tree before that step; the same step on the tree's database read 350.2 ps of latest arrival. Trunk, H stages and leaves stay SLVT.
- Half load is 59.3% of full load, 0.7 points under its limit: a change that adds switching behind the gates can take it over.
- The 308 junction links between the tree's groups still capture later than they launch, by up to 24.6 ps, and 65 of the 211 hold cells on scan links sit on them (`runs/route_seventh.rst`).
- The Liberty views' hold arcs carry a fixed guard (3.5 ps at SS, 2.0 ps at TT, 1.0 ps at FF) and the latest clock-to-output arcs 0.5 ps, set from the view test's own harness, whose launch registers are DFFHQNx1 with no wire outside the block. A weaker chip driver, a long chip-side wire or a slow clock edge at the pin is not covered (a 20 ps clock transition made input hold and output setup 4.5 to 6.4 ps optimistic at SS). Output hold needs the `_min` views read for min analysis (`doc/integration.rst`).
- The committed views come from the sixth pass, and the release build rebuilt them byte for byte. A pass with another tree or ECO builds other views, and sign-off's `rebuilt` check then fails until they are committed again.
- The router has one layer range for all clock nets, so the global route stage types every clock net other than the trunk and the two upper H-tree levels as a signal net, to route it on M2 to M7. The nets stay clock nets for timing, which finds them from the clocks.
- The ECO changes threshold voltages only. An ECO with new cells would need a full detailed route (`runs/route_fourth.rst`).
- The cache macros' GDS is the kit's empty stub, so DRC and LVS see them as black boxes.
- Sign-off's DRC draws 90 of the die's 450 windows; the other windows have not been checked.
- Sign-off's `rtl` check passes but is not a full proof: it compares with `scan_en` and `scan_mode` at 0, leaves out the `scan_out` outputs (scan shift is checked by `make scan-shift`), and 4 of its 36,126 compare points (`address.next_control[3]`, `address.prev_control[3]`, `cand_queue.project_amount[14]` and one more) rest on 64 random runs of 20,000 cycles without a difference (`runs/release_1_0.rst`).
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
| `views/` | the hand-off views as text (LEF, Liberty at SS, TT and FF, the integration SDC), written by `make views` |

## Building and testing

The project needs the tools installed on the build machine: OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The sign-off tool `signoff` is required, and only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test, 26 to 30.5 minutes, with each leg's log in `build/ci/legs` |
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift`, `make hold-buffers` | the project's own checks of the SLVT share, clock insertion and skew, power by load, scan shift and the hold cells in the final database |
| `tests/gates/run.sh` | plants the clock gates' failure cases in copies of the RTL and says which testbench catches each |
| `make cts`, `make global-route`, `make route`, `make final`, `make eco`, `make views` | the back end in `build/flow_back`: scan, clock tree, global and detailed routing (fourteen threads, `ROUTE_CORES`), GDS, the ECO on the routed database and the hand-off views in `build/views` |
| `make views-test` | times a top with a register at every port through the Liberty views and flat through the netlist and SPEF, and lists the optimistic ports |
| `make paths`, `make pictures` | the ten worst setup paths at SS and hold paths at FF, and the routed and placement pictures of the final database |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` and, beside it, the own checks, path reports, view test and pictures (3 h 34 min from a clean checkout in the release run, on this machine's 15 cores) |
| `python3 -m pytest model` | the model's own tests |

`build/` is never committed, and every result is rebuilt from the committed files.
