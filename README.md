# Funen-MCI

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter, built as one flat ASAP7 hard macro. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma SAD between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the best score is above a threshold it falls back to a zero-vector cross-fade. Eight `fakeram7_64x256` macros hold a 96 by 32 pixel window of each frame and feed four matching lanes at 1.188 GHz, so a group of four pixels leaves every four cycles.

![Placed layout, run place_second](runs/layout.png)

The design is **not signed off**. It is synthesized, placed, scan-stitched and clock-tree built at full size, and global routing clears its overflow. The first full pass stopped in detailed routing, whose fourth iteration was still running when the session ended (3,036 violations left after the third), so there is no GDS, ECO, hand-off view or whole sign-off run yet. The checks that need no wires ran on the clock tree's database (`runs/route_first.rst`).

## Targets and results

Placement figures come from commit e28fb22 (RTL of 04374ee), and clock tree, routing and sign-off figures from the back end of commit 5d962e2 on that placement. The RTL has changed since in `mci_address` alone (commit b8200a8), with the same testbench figures and the same cell count at synthesis. A clean checkout of 5d962e2 rebuilt the same placed and clock tree databases, with equal hashes. A figure before detailed routing is an estimate of the routed one. The cache macros have a typical-only view, so every timing figure that involves them rests on that view with a 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput after fill writes | at least 0.88 pixels a cycle | 0.8824 | testbench `test=workload` |
| Latency, first cache read to output beat | at most 18 cycles | 14 | testbench `test=workload` |
| Half load (4K59.94) | 0.419 pixels a cycle offered | 0.419 delivered, bit exact | testbench `test=halfload` |
| Pixel clock setup at SS, 5% OCV, 25 ps | 0.84175 ns | WNS +1.8 ps after the tree and its repair; -259 ps (TNS -16.5 ns, 422 endpoints) on global-route parasitics | `runs/cts_third.rst`, `runs/route_first.rst` |
| Hold at FF, 10 ps | no negative slack | WNS +8.0 ps after the tree and its repair (3,487 hold buffers) | `runs/cts_third.rst` |
| Fabric clock | 2.0 ns, 60 ps | 553 ps of setup slack at global route | `runs/route_first.rst` |
| Pixel clock insertion and skew | 350 ps, 80 ps | 488.4 ps and 175.4 ps on the designed trunk and H-tree (placement parasitics) | `runs/cts_third.rst` |
| Outline | 2:1, 52% at the start | die 290.736 by 147.96 um (43,017 um2), core 286.416 by 143.64 um, 52.3% after the scan swap, from 60,273 cells (run `place_second`) | `doc/specification.rst` |
| Routing layers | M1 to M7, M8 and M9 for power | global route on M2 to M7 with no overflow, 0.94 m of wire | `runs/route_first.rst` |
| SLVT share | at most 35% of cells | 23.0% after placement | `scripts/utilization.tcl` |
| Cells | about 50,000 planned | 60,273 at synthesis (60,265 by sign-off's count), 60,376 placed | `doc/floorplan.rst` |
| Standard-cell power | idle at most 15%, half load at most 60% of full load | 13.8% and 57.6% on the clock tree's netlist without wires (3.83, 15.94 and 27.66 mW); not yet run with extracted parasitics | `runs/route_first.rst` |
| Scan | 16 chains, 15 on pix_clk | 15 chains of 728 and one of 308 flops, each shifted 2,048 bits with none wrong on the clock tree's database | `runs/route_first.rst` |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | no error beyond a stock block's | not run: no GDS yet | |

## Closed and open

Closed:
- The specification, interface note, floorplan note and design review table (`doc/`).
- The bit-exact Python model with its tests, and two generated cases that tie it to the testbench.
- The full RTL, one module a file, with scan ports, clock gates and the wrappers.
- The testbench of twelve runs, with its own reference model. Coverage and mutants pass.
- The constraints for both modes, synthesis, the floorplan, the scan swap and placement, with setup met at SS after placement.
- Scan chains stitched by clock gate, the designed clock trunk and H-tree with the gates tapped by arrival, and repair at both corners, all as scripted stages of `make`.
- The hand-off views (`make views`: Liberty per corner in its own session, LEF, netlist, SDC without driving cells, SPEF, GDS), tried on the clock tree's database.
- Sign-off's structure and crossings lists, with gatesim, equiv, placement and macros passing on the clock tree's database.
- CI: model tests, the testbench with coverage and mutants, the four-state check, the flow through global placement, the early sign-off check and the floorplan check.

Open (each is in `signoff/pending` with its figure):
- Detailed routing, GDS, the ECO run, the views on the final data and the whole sign-off run in both modes. `make signoff` has not completed on a clean checkout.
- Clock insertion and skew over their caps, and the tree's balance lost on routed clock nets.
- The layout of the first pass is of the RTL before the change in `mci_address` that sign-off's rtl check called for (`runs/rtl_check_first.rst`), so the flow must run again on the current RTL.
- Power with extracted parasitics, IR drop, DRC and LVS.

## Known weaknesses

- Window columns ``x0 + 76`` and ``x0 + 77`` and row ``y + 13`` reach the output only at phase 0, where the previous frame's pixel is taken whatever the winner, so a fault confined to them cannot be seen at the ports.
- The testbench asserts one reset at a time. Overlapping pixel and fabric resets were simulated only at unit level, outside the repository.
- Icarus cannot parse ``rtl/mci_address.sv`` (loop-indexed selects of packed 2-D arrays), so the four-state check elaborates the RTL through Yosys first, which makes its X behaviour that of Yosys's mux trees.
- The status and configuration registers in ``mci_regs`` and ``mci_config_sync`` have no clock gate. Together they take about 0.8 mW at idle.
- The fill port sees a change of ROWS or STRIPES one cycle after the configuration is taken. It matters only for a stripe of four rows or fewer that ends in that cycle.
- CI takes about 45 minutes against the aim of 20, most of it in timing-driven global placement.
- Setup at SS is met after placement only with the flow's setup repair after detailed placement (22 endpoints behind weak drivers missed by up to 55.7 ps before it).
- The gate taps are chosen on placement parasitics. On global-route parasitics the branches moved apart again, by 128 ps on the worst path.
- The clock trunk has its double-width, double-spacing rule, but the router is not held to M6 and M7 for it, because the flow has no per-net layer range. It may use M4 to M7 like the rest of the tree.
- The cache macros' GDS is the kit's empty stub, so DRC and LVS will see them as black boxes.
- Detailed routing of the full design takes over 40 minutes an iteration on eight threads, so a whole pass does not fit in one working session.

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
| `make final`, `make eco`, `make views` | the back end in `build/flow_back`: scan, clock tree, routing, GDS, the ECO on the routed database and the hand-off views in `build/views` |
| `make signoff` | everything from a clean checkout to the views, then `signoff run` and the own checks |
| `python3 -m pytest model` | the model's own tests |

`build/` is never committed, and every result is rebuilt from the committed files.
