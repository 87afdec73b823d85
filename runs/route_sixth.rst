Sixth full pass: one gate a region, the clock flavour step, and SIGNOFF PASS with the power ratios met
======================================================================================================

The sixth pass is ``make views`` in a fresh clone of commit 7f26b6e with an empty build folder:
synthesis, floorplan, placement, scan, the sixth clock tree (``cts_sixth``), global and detailed
routing, the final report, the ECO, its report and GDS, and the views. While detailed routing
ran, the ECO's clock flavour step (commits 37afe61 and d8d655a) was pulled into the clone, so
the ECO stage ran with it; no stage before the ECO reads those files. The views were committed
(commit 97a2eb8), the clone was brought to that commit, and ``make signoff`` ran the views
again, sign-off and the own checks on the same build. The RTL is that of commit 6e497a1.

The ECO's content stamp had been written by the ``make`` that started at 7f26b6e, whose
``flow/backend.make`` did not yet hash ``scripts/eco_clock_flavour.tcl``. The stamp was written
again with the new rule after the run (the file's content was the one the ECO had run with),
and the ECO's GDS touched after it, so that ``make signoff`` did not run the ECO a second time.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Synthesis, floorplan, placement
     - 61,076 cells at synthesis (sign-off's count)
     - 49 min from the clean clone
   * - Scan
     - 15 chains of 730 or 731 flops and one of 308; ``scan_en`` drives 11,354 pins through
       1,169 leaf and 65 branch buffers
     - under 1 min
   * - Clock tree and repair
     - 71 gates split into 307 more copies, 895 register buffers behind them, 598 free
       registers behind 48 register buffers and 20 group buffers, 62 leaf buffers of 1 to 20
       loads, 8 cache gates tapped; 5,276 hold buffers; setup WNS +0.2 ps, hold WNS +7.1 ps;
       22,659 um2 (55%); insertion 348.5 ps and skew 69.6 ps on the placement's estimate, the
       same as the trial ``v3`` of ``cts_sixth``
     - 15.9 min on 8 threads
   * - Global route and repair
     - no overflow, 815,786 um; ``repair_design`` found 1,246 slew violations, resized 866
       cells and inserted 1,519 buffers; setup repair took WNS at SS from -53.0 ps (58
       endpoints) to +0.7 ps; 132 hold buffers; 23,391 um2 (57%)
     - 37.9 min on 8 threads
   * - Detailed route
     - 19,017, 2,600, 1,507, 29, 2, 2 and 0 violations in iterations 0 to 6; 690,615 um of
       wire and 746,447 vias
     - 55.1 min on 14 threads (31 GB peak)
   * - Final report (flow's extraction)
     - setup WNS -3.8 ps at SS on one endpoint, hold WNS +7.9 ps at FF, no slew or capacitance
       miss
     - about 5 min
   * - ECO
     - clock flavour step: 1,315 of 1,354 clock cells to LVT; leakage step: 13,240 logic cells
       to LVT; setup WNS +7.6 ps, hold +6.4 ps; SLVT 910 of 72,131 cells (1.3%)
     - 9.5 min, and 11 min for its report and GDS
   * - Views
     - Liberty at SS, TT and FF, one corner a session, LEF, netlists, SPEF, GDS, integration SDC
     - 12 min
   * - Sign-off and own checks (``make signoff`` at 97a2eb8)
     - ``SIGNOFF PASS``; every own check passes
     - 42 min, with the views again

``make views`` took 3 h 17 min from the clean clone; with sign-off, 3 h 59 min.

The ECO
-------

From ``build/flow_back/logs/asap7/funen_mci/base/7_eco.log``::

   Start: setup WNS -3.8 ps (1 endpoints), hold WNS 7.9 ps (0), slew 0, capacitance 0
   Clock flavour: 1315 of 1354 register buffers, cache gates, clock gates and group buffers to LVT
     (33 back for their arrival, 6 for their paths); latest register arrival 293.8 ps before,
     296.3 ps after; spread 147.8 ps before, 147.8 ps after.
   Clock flavour: setup WNS 6.5 ps (0 endpoints), hold WNS 6.4 ps (0), slew 0, capacitance 0
   Leakage round 1, 13456 cells slower, 230 back: setup WNS 7.6 ps (0 endpoints), hold WNS 6.4 ps (0)
   Leakage round 2, 14 cells slower, 0 back: setup WNS 7.6 ps (0 endpoints), hold WNS 6.4 ps (0)
   Swapped 13240 cells from SLVT to LVT for leakage.
   Swapped 0 cells to SLVT for setup and 0 to a slower flavour for hold; SLVT 910 of 72131 cells (1.3%).
   End: setup WNS 7.6 ps (0 endpoints), hold WNS 6.4 ps (0), slew 0, capacitance 0

The step took back the branch that launched the one setup miss, so no setup or hold round had
anything to do. Its spread figure is the latest late less the earliest early arrival at SS,
with no common path credit.

The step was tried first on the tree stage database of this pass, without routing
(``tests/eco_clock_flavour.tcl``, placement parasitics with clock wires as M5), and its
netlists were powered without wires (``scripts/power.sh --no-spef``):

.. list-table::
   :header-rows: 1

   * - Tree stage netlist
     - Cells to LVT
     - Insertion, skew (estimate)
     - Idle, half, full
     - Idle and half of full
   * - as built (``v3``)
     - none
     - 348.5 ps, 69.6 ps
     - 5.16, 16.53, 27.45 mW
     - 18.8%, 60.2%
   * - register and cache buffers and gates only
     - 943
     - 354.1 ps, 71.9 ps
     - 4.82, 15.83, 26.33 mW
     - 18.3%, 60.1%
   * - every register buffer, gate and group buffer, without guards
     - 1,346
     - 361.7 ps, 77.1 ps
     - 4.50, 15.49, 25.96 mW
     - 17.3%, 59.7%
   * - the step, with its guards
     - 1,210 kept of 1,354
     - latest arrival 350.2 ps, spread unchanged
     - 4.60, 15.59, 26.07 mW
     - 17.6%, 59.8%

The first version of the step took back only the branches of a path's launching register, and
left setup at -30.9 ps: a gate's enable is captured at the gate's clock pin, above the step, so
an LVT gate loses on its enable both the later launch and its longer setup time (61.8 ps on
the LVT ICGx5 of ``out_fifo/g_entry[2].u_gate`` in that trial). The step now takes back a gate whose enable misses.
On the routed database the flavour step costs the tree 2.5 ps of latest arrival.

The clock
---------

``make clock-check`` on the tree's database (placement parasitics) and on the routed,
extracted one after the ECO::

   clock-tree database   insertion delay 348.5 ps (late), limit 350.0 ps
                         skew            69.6 ps, limit 80.0 ps
   routed, extracted     insertion delay 296.3 ps (late), limit 350.0 ps
                         mean arrival    287.3 ps (late)
                         skew            67.0 ps, limit 80.0 ps
                         port registers within -11.0 and +8.0 ps of the mean

The tree's database holds the tree as built, in SLVT: the flavour step comes later, on the
routed database, so the first figure does not include it. The same step on the tree's
database read 350.2 ps of latest arrival (above).

Sign-off's clocks check: pixel clock mean arrival 266.2 ps at SS, 210.3 ps at TT and 180.8 ps
at FF, port register skew 12.7 ps against 42.1 ps (none of 683 registers over), clock pin slew
25.8 ps against 60 ps at TT (none of 11,270 pins over).

The earliest sinks are the ``align_prev`` read capture registers (216.4 ps) and the cache
macros (217.8 to 220.1 ps); the latest a ``gen_lane[1]`` group and ``align_next``'s
``a1_luma`` registers (296.3 ps).

Sign-off
--------

``make signoff`` at commit 97a2eb8 on this build (``signoff run signoff/funen_mci.toml -j 8
--record``; ``runs/signoff.csv`` is recorded from it)::

   SIGNOFF PASS funen_mci: 29 passed; not applicable: lock, frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +7.6 ps at SS, hold +6.4 ps at FF; met at every corner in ``func`` and ``shift``
       (shift setup +655.8 ps at SS)
   * - clocks
     - port register skew 12.7 ps at SS (at most 42.1 ps), clock pin slew 25.8 ps at TT (at
       most 60 ps)
   * - electrical
     - no slew or capacitance miss at any corner (worst slew 264.4 ps at SS against 320 ps),
       every port buffered
   * - routing, lvs
     - 0 violations, 0 shorts, 0 of 75,024 signal nets open; no database shape missing from
       the GDS
   * - drc
     - nothing in the 90 of 450 windows that the deck ran on (40,940 markers in 16 rules that
       stock blocks break too, not judged)
   * - ir
     - 1.89% on VDD at ``cache_next/gen_bank[1]``, 1.80% on VSS at ``cache_prev/gen_bank[1]``
       (at most 3%)
   * - power
     - 83.89 mW on ``test=workload`` at SS, of which 55.16 mW is the macros' estimate

The ``lock`` check does not apply in the clone, which has no copy of the locked limits beside
it. The fault entries that need the layout (``release = true``) run only in a release run,
which this was not.

The project's own checks on the same database (``build/own_checks.log``)::

   XCHECK PASS
   CLOCK PASS (both databases, figures above)
   idle/full 13.6% (limit 15%)
   half/full 59.3% (limit 60%)
   POWER PASS
   SCAN PASS (16 chains, 2,048 bits each, none wrong)
   SLVT share 1.3% of cells, limit 35.0%
   UTIL PASS
   KNOWN RISK PASS

Power
-----

``make power``: standard cells on the routed netlist with the flow's extraction at SS, from
the testbench's activity.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Macros (estimate, left out of the ratios)
     - Share of full load
   * - full
     - 29.56 mW
     - 24.35 mW
     - 
   * - half (4K59.94)
     - 17.53 mW
     - 12.11 mW
     - 59.3% (limit 60%)
   * - idle
     - 4.02 mW
     - 1.03 mW
     - 13.6% (limit 15%)

Against the fifth pass after its leakage step (6.06, 18.99 and 30.29 mW), idle fell by
2.04 mW: 383 gates on the leaves in place of 944, and the flavour step. Half load has 0.7
points of margin.

Known risk
----------

``make known-risk`` on the same database: every cache bank is clocked through its own gate,
whose enable comes from a register. The farthest bank, ``cache_prev/gen_bank[3]`` (333.3 um of
pin distance), is clocked at 283.0 ps, 67.0 ps inside the cap; the least margin is 65.8 ps at
``cache_next/gen_bank[3]``. The banks' gate enables have +364.9 to +456.8 ps of setup slack.
The lanes' latest registers arrive at 295.0 to 296.3 ps (margin +53.7 ps or more), and their
gates' enables have +18.6 ps of slack or more.

Views
-----

The view test (``make views-test``) passed: every class of port path is found in both
methods. The Liberty views are optimistic against flat timing by up to 40.3 ps on input setup
at SS (fill ports) and 15.0 ps on input hold and 14.4 ps on output hold at FF, as before,
because their arcs carry no OCV derate.

Worst paths
-----------

``make paths`` on the ECO's database with the flow's extraction, with the parasitics read
before the SDC (see below), setup at SS::

   rank  slack  launch  capture   data  startpoint -> endpoint
      1    7.6   268.3    246.2  754.5  align_prev/column_select[6] -> a1_chroma[188]
   2, 4    9.2, 11.3  287.5  ~190  ~652  fill_prev_valid -> fill_prev/port_gate copies 2, 3, ENA
      3   11.2   290.0    246.8  748.7  align_next/d_patch[284] -> gen_lane[3].matching/partial_d[1]
      5   11.7   292.3    235.5  742.4  align_prev/d_patch[120] -> gen_lane[2].matching/partial_d[20]
   6, 8   12.4, 13.1  287.5  188.3  ~650  fill_prev_valid -> fill_prev/port_gate copy 1 and the gate, ENA
      7   13.0   263.9    247.8  781.5  align_next/column_select[2] -> a1_chroma[14]
      9   13.3   260.1    235.8  778.0  align_prev/column_select[0] -> a1_chroma[120]
     10   13.5   287.2    245.7  743.0  align_next/d_patch[921] -> gen_lane[3].matching/partial_d[29]

Hold at FF::

   rank  slack  launch  capture  data  startpoint -> endpoint
   1-3, 5, 10  6.4 to 10.3           address/stage0_offsets -> half_fraction, start
      4    7.2   168.5    197.0  36.4  cache_prev bank 0 address -> bank 1 address/SI (scan link)
      6    9.9   163.7    196.3  47.4  gen_lane[3].interpolation/pixel[2] -> out_fifo/out_data[13]/SI
      7   10.1   164.1    198.7  47.2  align_prev/bank_word[414] -> bank_word[418]/SI
   8, 9   10.2, 10.3  63.6  ~73  ~34   ahb_hwdata[0], [1] -> regs/landing_data

The worst setup paths are the window's read mux into the lanes and the ``a1_chroma`` capture
(``column_select`` and ``d_patch``), which launch 20 to 55 ps after they capture: the ``align``
registers sit on later leaves than the registers they feed, so the next step on them is the
tree's balance between ``align`` and the lanes, not the logic. Between them are the
``fill_prev_valid`` input budget (460 ps) into the fill port's clock gate enables, captured at
the gate's clock pin one stage above the registers (188 to 191 ps against the registers'
266 ps mean at SS); a gate copy placed nearer the enable's logic would give them room. The hold
paths are short links between the address stage's registers, scan links and the AHB write
data's port budget (0 ps), which meet hold with 6.4 ps or more and need nothing.

The first ``make paths`` of this pass, inside ``make signoff``, read the SDC before the
parasitics. The SDC puts the port delays' reference on the register at the mean clock arrival
when it is read, and without wire delays it chose one at 294.7 ps against the 287.3 ps mean
with wires. That report gave the fill and ``out_ready`` input paths into gate enables at
+2.0 to +10.6 ps, and the ``scan_in`` hold paths at +3.7 ps, where the ECO and sign-off find
+7.6 ps and +6.4 ps as the design's worst. ``scripts/worst_paths.tcl`` and
``scripts/known_risk.tcl`` now read the parasitics first; the report above is from that
version (run by hand on this build), and it agrees with sign-off's worst setup and hold. The
known-risk figures did not change.

Scan links and hold
-------------------

The tree stage inserted 5,276 hold buffers (6,045 in the fifth pass) and global route 132. The
scan links keep most of them, for the reasons that ``route_fifth`` gives; chains ordered by
clock arrival inside each cluster and a delay cell for repair are still not in the flow.

The release bars on this build
-----------------------------

To find what a release run could trip on before the four hours of one,
``signoff run signoff/funen_mci.toml -j 6 --release --out build/signoff/release_trial`` ran on
this pass's build at commit 29aec3a (not a clean rebuild, so not the release run)::

   PASS  faults       8 of 8 items passed, 1534 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS funen_mci: 30 passed; not applicable: lock, frozen, antenna, levels

Every planted fault, those that need the layout included, made its check fail with its
message: ``bank_clock_ungated`` (known risk: a bank's clock pin not driven by a clock gate),
``clock_bypass`` (clock check: skew 183.4 ps over 80 ps), ``macro_turned`` (floorplan check: a
macro pair overlapping), ``ready_loop_netlist`` and ``ready_reset_lost`` (four-state check),
``rvt_to_slvt`` (SLVT share), ``scan_link_skipped`` (scan shift) and
``halfload_double_rate`` (power), and each check passed on the clean copy. The figures matched
``runs/signoff.csv``. ``lock`` does not apply in a clone with no copy of the locked limits
beside it.

Pictures
--------

``runs/layout.png`` is the final routed GDS without the M8 and M9 grid (``make gds-image``);
``runs/placement.png`` is the final placement coloured by unit, with the trunk and the three H
stages (``make placement-image``). Both come from the ECO's database; the ECO changed no
geometry.

Commands
--------

::

   git clone <repository> sixth && cd sixth && git checkout 7f26b6e
   make views                      # 3 h 17 min; the ECO ran with d8d655a's scripts, see above
   git pull                        # to 97a2eb8, with the views committed
   make signoff                    # views again, sign-off and the own checks, 42 min

   # the step's trials on the tree stage database
   DATABASE=build/flow_back/results/asap7/funen_mci/base/4_cts.odb OUT_ODB=step.odb \
       openroad -exit -no_splash -threads 4 tests/eco_clock_flavour.tcl
   scripts/power.sh --netlist step.v --no-spef
