# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

![Routed layout without the M8 and M9 grid, run route_fifth](runs/layout.png)

![Placement by unit with the pixel clock trunk and H stages, run route_fifth](runs/placement.png)

The design is **not signed off**: the project's own power check fails. The fifth full pass (`runs/route_fifth.rst`) ran `make signoff` from scan onward in a fresh clone of commit 506e3d1, on the RTL of commit 6e497a1, with the pixel clock tree that the flow builds itself, and its ECO was then run again with a leakage step (commit 75803f4). On that final database the sign-off command gives `SIGNOFF PASS` in `func` and `shift` (run at commit 3ba0322), with every check passing: setup, hold, port skew, clock slew, slew, capacitance, port buffers, routing, LVS, DRC, IR drop and power. The own checks of the clock caps, the SLVT share, scan shift and the four-state check of the routed netlist pass too. Idle power is 20.0% of full load against 15%, and half load 62.7% against 60%, because each of the tree's 952 clock gate copies takes a clock edge every cycle at idle. That is the one row in `signoff/pending`.

## Targets and results

Layout and sign-off figures come from the final database of the fifth pass (`runs/route_fifth.rst`): routed from commit 506e3d1 on the RTL of 6e497a1, the ECO with its leakage step from commit 75803f4, and the views, sign-off and own checks of `make signoff` at commit 3ba0322 (`runs/signoff.csv`). Timing figures that involve the cache macros rest on their typical-only view with a 10% derate, and the macros' power is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | +11.7 ps in sign-off, met at every corner in both modes (-39.1 ps on 15 endpoints before the ECO, +18.0 ps before its leakage step) | `runs/route_fifth.rst` |
| Hold at FF and every corner, 10 ps | no negative slack | +5.7 ps, met at every corner in both modes | `runs/route_fifth.rst` |
| Shift mode at 100 MHz | setup and hold met | met at every corner | `runs/route_fifth.rst` |
| Pixel clock insertion and skew | 350 ps, 80 ps | 290.7 ps and 75.8 ps routed with extracted parasitics; 334.8 ps and 72.9 ps on the clock tree's database | `make clock-check`, `runs/route_fifth.rst` |
| Port register skew (sign-off's clocks check) | 42.1 ps | 15.5 ps at SS, no register over | `runs/route_fifth.rst` |
| Clock pin slew at TT (sign-off's clocks check) | 60 ps | 31.4 ps | `runs/route_fifth.rst` |
| Slew limit of the cells | 320 ps | no pin over at any corner, worst 296.8 ps at SS | `runs/route_fifth.rst` |
| Port buffers (sign-off's electrical check) | a buffer at every port | every port buffered | `runs/route_fifth.rst` |
| Outline | 2:1, 52% at the start, die at most 43,020 um2 | die 290.736 by 147.96 um (43,017 um2), core 286.416 by 143.64 um | `doc/specification.rst` |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, 0.69 m of wire; no violation after eight router iterations | `runs/route_fifth.rst` |
| DRC, LVS | no error beyond a stock block's | none: sign-off's routing check finds no violation, its LVS no short or open, its DRC nothing in the 90 windows it drew | `runs/route_fifth.rst` |
| Static IR drop | at most 3% per rail | 1.99% on VDD, 1.80% on VSS | `runs/route_fifth.rst` |
| SLVT share | at most 35% of cells | 2.3% of 71,085 cells after the ECO's leakage step (21.3% before it) | `make utilization` |
| Cells | about 50,000 planned | 61,084 at synthesis; 71,085 after the ECO with the tree, 6,215 hold buffers and the scan enable tree | `runs/route_fifth.rst` |
| Standard-cell power | idle at most 15%, half load at most 60% of full load | **20.0% and 62.7%** (6.06, 18.99 and 30.29 mW) on the routed netlist with extracted parasitics at SS; 22.8% and 63.6% before the leakage step | `make power`, `runs/route_fifth.rst` |
| Scan | 16 chains, 15 on pix_clk | 15 chains of 730 or 731 and one of 308 flops, each shifted with none wrong on the routed database | `make scan-shift` |

## Closed and open

Closed:
- The specification, interface note, floorplan note, integration note and design review table (`doc/`).
- The bit-exact Python model with its tests, and two generated cases that tie it to the testbench.
- The full RTL, one module a file, with scan ports, clock gates and the wrappers.
- The testbench of twelve runs, with its own reference model. Coverage and mutants pass, with no surviving mutant.
- The constraints for both modes, with sign-off port budgets for the scan ports; synthesis, the floorplan, the scan swap and placement.
- Scan chains stitched by the clock tree's clusters, each ending in a `scan_mode` gate and a port buffer.
- The pixel clock tree built by the flow's own script (trunk, three H stages, leaf buffers, gates split into clusters that they drive directly), within the specification's insertion and skew caps on the routed database and within sign-off's port skew and clock slew limits.
- Global and detailed routing to no violation, fill and GDS, and the ECO as a threshold-voltage swap on the routed database, all as scripted stages of `make`.
- The hand-off views: LEF, Liberty at SS, TT and FF, the netlists with and without supply pins, SPEF, GDS and an integration SDC, the text views committed under `views/` and held to the build by sign-off's `rebuilt` check; a view test against flat timing (`make views-test`).
- Path reports (`make paths`) and pictures (`make pictures`) for each pass, and planted faults for each own check in the sign-off configuration.
- CI: model tests, the testbench with coverage and mutants, the four-state check, the flow through global placement, the early sign-off check and the floorplan check.

Open:
- Power ratios (`signoff/pending`): idle 20.0% and half load 62.7% against 15% and 60%. The tree's clock gate copies and the leaf nets that feed them take 3.1 mW more at idle than the fourth pass's tree did. Three measures were tried (`runs/route_fifth.rst`): the gates moved one stage up with buffers behind them, which cut idle power by 1.46 mW on the tree's netlist but missed both clock caps (360.4 ps and 100.8 ps); a trim of that tree by sizing, which made it worse; and a threshold swap for leakage on the routed database, now the ECO's last step, which took 1.34 mW off idle and is in the final database. Together the first and third give an estimate of 15.2% and 60.0%, so LVT clock gates and clock gates on the status and configuration registers (an RTL change) are the next measures.
- Release 1.0: the analyses on the release database and a clean `make signoff` of the release commit wait for the design to pass.

## Known weaknesses

- Window columns ``x0 + 76`` and ``x0 + 77`` and row ``y + 13`` reach the output only at phase 0, where the previous frame's pixel is taken whatever the winner, so a fault confined to them cannot be seen at the ports.
- The testbench asserts one reset at a time. Overlapping pixel and fabric resets were simulated only at unit level, outside the repository.
- Picture numbers exactly 8 apart after a pixel reset leave the ports waiting for the next reset. The interface note requires the upstream to keep its ports within seven pictures.
- The restart state after a pixel reset (dropping, held, running) is written out twice, in ``mci_fill_port`` and ``mci_cand_queue``. A shared module would serve both.
- STATUS keeps the old PICTURES count while the pixel domain is in reset. The interface note does not say what it reads then, and no test checks it.
- Icarus cannot parse ``rtl/mci_address.sv`` (loop-indexed selects of packed 2-D arrays), so the four-state check elaborates the RTL through Yosys first, which makes its X behaviour that of Yosys's mux trees.
- The status and configuration registers in ``mci_regs`` and ``mci_config_sync`` have no clock gate. Together they take about 0.8 mW at idle.
- The fill port sees a change of ROWS or STRIPES one cycle after the configuration is taken. It matters only for a stripe of four rows or fewer that ends in that cycle.
- CI takes about 32 minutes (1,920 s at the last landing) against the aim of 20, most of it in timing-driven global placement.
- The clock tree was built with SLVT clock cells where the plan names LVT: the same tree in LVT stayed near 390 ps of insertion on placement parasitics (`runs/cts_fifth.rst`). The final database has 127 of the pixel tree's 163 buffers in LVT, which the leakage step swapped against its own comment (fixed in commit eb13417, not yet through a pass), and its skew is 4.2 ps inside the cap.
- The scan links keep most of the hold buffers: a flop's clock-to-QN at FF is about 26 ps, and 3,885 links have only 12 to 16 ps of hold slack with ideal clocks against the flow's 15 ps repair margin. Chains ordered by clock arrival inside each cluster and a delay cell for repair would cut them (`runs/route_fifth.rst`).
- The Liberty views are optimistic against flat timing, by up to 39 ps on input setup at SS and 14 ps on output hold at FF, because their arcs carry no OCV derate. A top that uses the block must be timed flat (`doc/integration.rst`).
- The committed views come from the fifth pass. A pass with another tree builds other views, and sign-off's `rebuilt` check then fails until they are committed again.
- The router has one layer range for all clock nets, so the global route stage types every clock net other than the trunk and the two upper H-tree levels as a signal net, to route it on M2 to M7. The nets stay clock nets for timing, which finds them from the clocks.
- The ECO changes threshold voltages only. An ECO with new cells would need a full detailed route (`runs/route_fourth.rst`).
- The cache macros' GDS is the kit's empty stub, so DRC and LVS see them as black boxes.
- Sign-off's DRC draws 90 of the die's 450 windows; the other windows have not been checked.
- The planted faults that need the layout run only in a release run, which has not been made. The fault on `make power` cannot show its failure while the power check fails without it.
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
| `bash .ci/run` | the CI test, about 29 minutes |
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift` | the project's own checks of the SLVT share, clock insertion and skew, power by load and scan shift |
| `make cts`, `make global-route`, `make route`, `make final`, `make eco`, `make views` | the back end in `build/flow_back`: scan, clock tree, global and detailed routing (fourteen threads, `ROUTE_CORES`), GDS, the ECO on the routed database and the hand-off views in `build/views` |
| `make views-test` | times a top with a register at every port through the Liberty views and flat through the netlist and SPEF, and lists the optimistic ports |
| `make paths`, `make pictures` | the ten worst setup paths at SS and hold paths at FF, and the routed and placement pictures of the final database |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` and, beside it, the own checks, path reports, view test and pictures (4 h 42 min from a clean checkout in the fourth pass, 2 h 48 min from scan in the fifth, on this machine's 15 cores) |
| `python3 -m pytest model` | the model's own tests |

`build/` is never committed, and every result is rebuilt from the committed files.
