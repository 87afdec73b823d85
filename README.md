# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

![Placed layout, run place_second](runs/layout.png)

The design is **not signed off**. It is synthesized and placed at full size and meets setup at SS after placement. A first clock tree has been built and repaired, and global routing ran to zero overflow on it (`runs/global_route_second.rst`). The designed clock trunk, detailed routing, GDS and the whole sign-off run are the open work listed below.

## Targets and results

Figures come from commit e28fb22 unless the row says otherwise. A figure before routing is an estimate of the routed one. The cache macros have a typical-only view, so every timing figure that involves them rests on that view with a 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | WNS 0 after placement, ideal clocks (-55.7 ps before the placement repair) | `runs/place_second.rst` |
| Hold at FF, 10 ps | no negative slack | -2.6 ps after placement, before the clock tree | `runs/place_second.rst` |
| Fabric clock | 2.0 ns, 60 ps | no failing path after placement | `runs/place_second.rst` |
| Pixel clock insertion and skew | 350 ps, 80 ps | not met by the first tree, from the tree builder: up to 544 ps of latency and 299 ps of setup skew | `runs/cts_first.rst` |
| Setup and hold after the first tree | no negative slack | SS setup WNS +0.3 ps, FF hold WNS -75.9 ps (TNS -2.73 ns) after repair | `runs/cts_first.rst` |
| Outline | 2:1, 52% at the start | core 286.416 by 143.64 um, die 290.736 by 147.96 um, 52.3% after the scan swap | `doc/floorplan.rst` |
| Routing layers | M1 to M7, M8 and M9 for power | set in the flow and held by `make check-floorplan`; global route on M2 to M7 with no overflow | CI, `runs/global_route_second.rst` |
| SLVT share | at most 35% of cells | 23.0% after placement | `scripts/utilization.tcl` |
| Cells | about 50,000 planned | 60,273 at synthesis, 60,376 placed | `doc/floorplan.rst` |
| Standard-cell power | idle at most 15%, half load at most 60% of full load | 17.4% and 63.6% on the synthesized netlist without wires or clock tree (4.91, 17.94 and 28.18 mW at idle, half and full load) | `scripts/power.sh` |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | no error beyond a stock block's | not run | |

## Closed and open

Closed:
- The specification, interface note, floorplan note and design review table (`doc/`).
- The bit-exact Python model with its tests, and two generated cases that tie it to the testbench.
- The full RTL, one module a file, with scan ports, clock gates and the wrappers.
- The testbench of twelve runs, with its own reference model. Coverage and mutants pass.
- The constraints for both modes, synthesis, the floorplan, the scan swap and placement, with setup met at SS after placement.
- CI: model tests, the testbench with coverage and mutants, the four-state check, the flow through global placement, the early sign-off check and the floorplan check.

Open (each is in `signoff/pending` with its figure):
- Clock tree to the insertion and skew caps, routing, GDS, the ECO stage and the whole sign-off run in both modes.
- Idle and half-load power over their limits in the first estimate.
- The hand-off views (LEF, Liberty, SPEF) and `make signoff`.

## Known weaknesses

- One mutant survives: a lost reset of the fill port's skid entry. Under a pixel reset of the specified minimum length the skid is emptied by the write cycles of the reset state, so no port-visible test can show it.
- Window columns ``x0 + 76`` and ``x0 + 77`` and row ``y + 13`` reach the output only at phase 0, where the previous frame's pixel is taken whatever the winner, so a fault confined to them cannot be seen at the ports.
- The testbench asserts one reset at a time. Overlapping pixel and fabric resets were simulated only at unit level, outside the repository.
- Icarus cannot parse ``rtl/mci_address.sv`` (loop-indexed selects of packed 2-D arrays), so the four-state check elaborates the RTL through Yosys first, which makes its X behaviour that of Yosys's mux trees.
- The status and configuration registers in ``mci_regs`` and ``mci_config_sync`` have no clock gate, and the first power estimate is over both ratio limits.
- The fill port sees a change of ROWS or STRIPES one cycle after the configuration is taken. It matters only for a stripe of four rows or fewer that ends in that cycle.
- CI takes about 45 minutes against the aim of 20, most of it in timing-driven global placement.
- Setup at SS is met after placement only with the flow's setup repair after detailed placement (22 endpoints behind weak drivers missed by up to 55.7 ps before it).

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
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools installed on the build machine: OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The sign-off tool `signoff` is required, and only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test, about 45 minutes |
| `make place` | synthesis, floorplan, placement and setup repair into `build/flow` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |
| `make utilization`, `make clock-check`, `make power`, `make scan-shift` | the project's own checks of the SLVT share, clock insertion and skew, power by load and scan shift |
| `python3 -m pytest model` | the model's own tests |

`build/` is never committed, and every result is rebuilt from the committed files.
