# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

![Routed layout without the M8 and M9 grid, run route_sixth](runs/layout.png)

![Placement by unit with the pixel clock trunk and H stages, run route_sixth](runs/placement.png)

The design is **signed off** at its targets, and this is **release 1.0**, commit a7cc646 (tag `v1.0`). A clean clone of that commit with an empty build folder ran `make signoff` from the RTL to GDS, the ECO, the views, sign-off and the own checks in 3 h 34 min, and its sign-off gave `SIGNOFF PASS funen_mci: 30 passed` in `func` and `shift`, the locked limits compared; `signoff run signoff/funen_mci.toml --release` on the same build then gave `SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels` in 52 min, with the netlist checked against the RTL (not a full proof, see below), all eight planted faults failing their checks and every figure matching `runs/signoff.csv` (`runs/release_1_0.rst`). Every check passes: setup, hold, port skew, clock slew, slew, capacitance, port buffers, routing, LVS, DRC, IR drop and power, and the project's own checks on the same database: the clock caps on the tree's and the routed database, the power ratios (idle 13.6% and half load 59.3% of full load, against 15% and 60%), the SLVT share, scan shift of all 16 chains, the four-state check of the routed netlist and the known risk at the cache banks and lanes. The release build reproduced the sixth full pass (`runs/route_sixth.rst`): the same placement and clock tree databases, routed DEF, ECO netlist, views and figures. `signoff/pending` is empty.

## Release 1.0

| Item | Release 1.0 |
|---|---|
| Commit | a7cc646, tag `v1.0` |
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
- Release 1.0: `make signoff` in a clean clone of commit a7cc646 with an empty build folder, `SIGNOFF PASS` with the locked limits compared, then `signoff run --release` with the planted faults (`runs/release_1_0.rst`); tag `v1.0`.
- The known-risk report: each cache gate's enable slack, the clock arrival at each bank, farthest first, and at each lane, with the margin under the insertion cap (`make known-risk`).
- The hand-off views: LEF, Liberty at SS, TT and FF, the netlists with and without supply pins, SPEF, GDS and an integration SDC, the text views committed under `views/` and held to the build by sign-off's `rebuilt` check; a view test against flat timing (`make views-test`).
- Path reports (`make paths`) and pictures (`make pictures`) for each pass, and planted faults for each own check in the sign-off configuration.
- CI: model tests, the testbench with coverage and mutants, the four-state check, the flow through global placement, the early sign-off check and the floorplan check.

Open:
- No target and no sign-off check is open. The known weaknesses below stay listed.

The power ratios, open through the fifth pass, were closed by four measures in turn: the threshold swap for leakage in the ECO (fifth pass, 1.34 mW off idle), one gate copy a region with register buffers behind it in place of one a cluster (sixth tree), the trim of that tree by size, and the ECO's clock flavour step, which moves the tree's last two stages to LVT (`runs/cts_sixth.rst`, `runs/route_sixth.rst`). The earlier attempt with the gates on the H stage (`runs/route_fifth.rst`) missed both clock caps and is not in the flow. Half load keeps 0.7 points of margin under its limit.

## Known weaknesses

- Window columns ``x0 + 76`` and ``x0 + 77`` and row ``y + 13`` reach the output only at phase 0, where the previous frame's pixel is taken whatever the winner, so a fault confined to them cannot be seen at the ports.
- The testbench asserts one reset at a time. Overlapping pixel and fabric resets were simulated only at unit level, outside the repository.
- Picture numbers exactly 8 apart after a pixel reset leave the ports waiting for the next reset. The interface note requires the upstream to keep its ports within seven pictures.
- The restart state after a pixel reset (dropping, held, running) is written out twice, in ``mci_fill_port`` and ``mci_cand_queue``. A shared module would serve both.
- STATUS keeps the old PICTURES count while the pixel domain is in reset. The interface note does not say what it reads then, and no test checks it.
- Icarus cannot parse ``rtl/mci_address.sv`` (loop-indexed selects of packed 2-D arrays), so the four-state check elaborates the RTL through Yosys first, which makes its X behaviour that of Yosys's mux trees.
- The status and configuration registers in ``mci_regs`` and ``mci_config_sync`` have no clock gate. Together they took about 0.8 mW at idle in the fifth pass. Idle now meets its limit without them.
- The fill port sees a change of ROWS or STRIPES one cycle after the configuration is taken. It matters only for a stripe of four rows or fewer that ends in that cycle.
- CI takes 30 to 38 minutes against the aim of 20 (29.5 min on this machine for the release commit a7cc646, 37.6 min for 7f26b6e), most of it in timing-driven global placement.
- The clock tree is built with SLVT clock cells where the plan names LVT: the same tree in LVT stayed near 390 ps of insertion on placement parasitics (`runs/cts_fifth.rst`). The ECO's clock flavour step moves the last two stages to LVT on the routed database, so the clock check of the tree's database (348.5 ps, 1.5 ps under the cap) reads the tree before that step; the same step on the tree's database read 350.2 ps of latest arrival. Trunk, H stages and leaves stay SLVT.
- Half load is 59.3% of full load, 0.7 points under its limit: a change that adds switching behind the gates can take it over.
- The scan links keep most of the hold buffers (5,276 at the tree stage in the sixth pass): a flop's clock-to-QN at FF is about 26 ps, and 3,885 links have only 12 to 16 ps of hold slack with ideal clocks against the flow's 15 ps repair margin. Chains ordered by clock arrival inside each cluster and a delay cell for repair would cut them (`runs/route_fifth.rst`).
- The Liberty views are optimistic against flat timing, by up to 40 ps on input setup at SS and 15 ps on input and output hold at FF (run route_sixth), because their arcs carry no OCV derate. A top that uses the block must be timed flat (`doc/integration.rst`).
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
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own test inputs (`tests/cases/`) and the benches of its own checks |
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
| `bash .ci/run` | the CI test, 30 to 38 minutes |
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift` | the project's own checks of the SLVT share, clock insertion and skew, power by load and scan shift |
| `make cts`, `make global-route`, `make route`, `make final`, `make eco`, `make views` | the back end in `build/flow_back`: scan, clock tree, global and detailed routing (fourteen threads, `ROUTE_CORES`), GDS, the ECO on the routed database and the hand-off views in `build/views` |
| `make views-test` | times a top with a register at every port through the Liberty views and flat through the netlist and SPEF, and lists the optimistic ports |
| `make paths`, `make pictures` | the ten worst setup paths at SS and hold paths at FF, and the routed and placement pictures of the final database |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` and, beside it, the own checks, path reports, view test and pictures (3 h 34 min from a clean checkout in the release run, on this machine's 15 cores) |
| `python3 -m pytest model` | the model's own tests |

`build/` is never committed, and every result is rebuilt from the committed files.
