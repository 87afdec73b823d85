Release 1.0: a clean rebuild of commit a7cc646 and the release sign-off
=======================================================================

Release 1.0 is commit a7cc646. The annotated tag ``v1.0`` made on it in the build machine's repository does not travel with the repository as delivered, so the commit names the release. A fresh clone of that commit, made beside the
project's working copy so that sign-off could compare the locked limits, was built with
``build/`` a link to an empty folder: one ``make signoff`` took it from the RTL through
synthesis, placement, scan, the clock tree, routing, the ECO and the views to the sign-off and
the own checks, and the release sign-off then ran on the same build. Nothing in the clone was
edited or touched between the two commands; ``git status`` was clean after both apart from
the ignored ``build/`` link, and ``runs/signoff.csv`` came out unchanged.

Commands, times and verdicts
----------------------------

On this machine's 15 cores, 21 December 2026 (UTC)::

   git clone <repository> release_1_0 && cd release_1_0    # commit a7cc646
   make signoff            # 17:53:47 to 21:27:26, 3 h 33 min 38 s, exit status 0
   signoff run signoff/funen_mci.toml -j 8 --release --out build/signoff/release
                           # 21:30:16 to 22:22:53, 52 min 37 s, exit status 0

``runs/signoff.csv`` is recorded by ``make signoff``'s run (``--record``) on this build, and
the release run compares its figures with it. The release run cannot record: asked first
with ``--release --record`` at 21:27:35, the command refused in under a second with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``, and ran nothing. It was then started as above.

``make signoff``'s sign-off (``signoff run signoff/funen_mci.toml -j 8 --record``)::

   SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record

The release sign-off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   ...
   PASS  rtl          7 of 7 items passed, 1944 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1199 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels

Every check that ``make signoff``'s run made passed again, and the release adds three:
``rtl``, the netlist against the RTL, ``faults`` with the eight planted faults, those that
need the layout included, and ``record``, the figures against ``runs/signoff.csv`` (21 of 21
within their bounds, none missing and none unmeasured). The full log is
``build/signoff/release`` of the release build; it is not committed.

The ``rtl`` check passes, and it says plainly what it did not prove. It compared with
``scan_en`` and ``scan_mode`` at 0 and did not compare the 16 ``scan_out`` outputs; 118 of 118
outputs, 11,273 registers' clocks, edges, resets and sets and 2,120 macro inputs were proved
equal to the RTL, and 11,338 of 11,342 registers' next states. Four of its 36,126 compare points
(``address.next_control[3]``, ``address.prev_control[3]``,
``cand_queue.project_amount[14]`` and one more) rest on 64 random runs of 20,000 cycles, with
no difference, rather than a proof.

Stages of ``make signoff``
--------------------------

From the logs' times in ``build/flow/logs`` and ``build/flow_back/logs``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - Synthesis
     - 17:57:26
     - 3.7 min
   * - Floorplan, macros, taps and grid
     - 18:01:16
     - 3.8 min
   * - Placement (global 20.5 min, resize, detailed, repair)
     - 18:39:38
     - 38.4 min
   * - Scan
     - 18:40:40
     - 1.0 min
   * - Clock tree and repair (8 threads)
     - 18:57:37
     - 17.0 min
   * - Global route and repair (8 threads)
     - 19:31:04
     - 33.4 min
   * - Detailed route (14 threads, 31.4 GB peak)
     - 20:25:52
     - 54.8 min
   * - Fill, GDS and the flow's final report
     - 20:35:27
     - 9.6 min
   * - ECO
     - 20:38:39
     - 3.2 min
   * - The ECO's report and GDS
     - 20:46:55
     - 8.3 min
   * - Views, one corner a session
     - 20:52:14
     - 5.3 min
   * - Sign-off beside the own checks, path reports, view test and pictures
     - 21:27:26
     - 35.2 min

The same design as the sixth pass
---------------------------------

The release build reproduced the sixth pass (``route_sixth``, a clean clone of 7f26b6e whose
ECO ran with the scripts of d8d655a; no file that a stage reads has changed since). These
files were compared byte for byte with the sixth pass's build on this machine:

.. list-table::
   :header-rows: 1

   * - File
     - Result
   * - floorplan, global and detailed placement, clock tree databases (``2_1_floorplan.odb``,
       ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``)
     - identical
   * - synthesized netlist ``1_2_yosys.v``
     - identical but for the source path in Yosys's ``src`` attributes
   * - global route database ``5_1_grt.odb``
     - 12 bytes apart in size; its log is the same line for line but for paths and run
       times (815,786 um, 866 cells resized, 1,519 buffers and 132 hold buffers, 23,391 um2)
   * - routed DEF ``6_final.def``
     - identical; the router's seven iterations left the same violation counts (19,017, 2,600,
       1,507, 29, 2, 2, 0) and 690,615 um of wire
   * - the ECO's netlist ``eco/6_final.v`` and the lines of its log
     - identical
   * - the text views (LEF, Liberty at SS, TT and FF, integration SDC) against ``views/``
     - identical; sign-off's ``rebuilt`` check passed
   * - the view test's slack tables and report, the power reports' figures, the own checks'
       figures, the path reports' figures, ``runs/layout.png`` and ``runs/placement.png``
     - identical
   * - ``runs/signoff.csv``, written again by ``--record``
     - identical

Every figure of ``runs/route_sixth.rst`` on the final database therefore holds for the
release; those below were read again from the release build.

Sign-off figures
----------------

From ``build/signoff/full`` and ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - the locked limits compared and unchanged (2 of 2)
   * - rebuilt
     - the five committed text views equal to the ones just built (5 of 5)
   * - slack
     - setup +7.6 ps at SS, hold +6.4 ps at FF; met at every corner in ``func`` and ``shift``
       (36 of 36)
   * - clocks
     - port register skew and clock pin slew within their limits (16 of 16)
   * - electrical
     - no slew or capacitance miss at any corner, every port buffered (13 of 13)
   * - routing, lvs, drc
     - no violation, short or open; DRC nothing in the windows that the deck drew
   * - ir
     - within 3% on each rail (2 of 2)
   * - power
     - 83.89 mW on ``test=workload`` at SS, the macros' estimate included (4 of 4)
   * - bench, coverage, mutants, gatesim, equiv
     - the testbench's twelve runs, coverage, no surviving mutant, the gate-level simulation
       and the equivalence of the netlists
   * - faults (in ``make signoff``)
     - the two planted faults that need no layout fail their checks (2 of 2)

``antenna`` does not apply (the kit has no antenna rules), ``levels`` does not apply (no
hardened block inside), ``frozen`` does not apply (the configuration freezes nothing), and
``record`` wrote the figures rather than compare them in ``make signoff``.

Own checks and the specification's analyses
-------------------------------------------

From ``build/own_checks.log`` of the release build (``make -k xcheck-netlist clock-check power
scan-shift utilization known-risk paths views-test pictures``, run by ``make signoff`` beside
sign-off)::

   XCHECK PASS
   clock-tree database   insertion delay 348.5 ps (late), limit 350.0 ps; skew 69.6 ps, limit 80.0 ps
   routed, extracted     insertion delay 296.3 ps (late), limit 350.0 ps; skew 67.0 ps, limit 80.0 ps
   CLOCK PASS (both)
   idle       4.017 mW standard cells, 1.031 mW macros (estimate)
   half      17.526 mW standard cells, 12.107 mW macros (estimate)
   full      29.56 mW standard cells, 24.35 mW macros (estimate)
   idle/full 13.6% (limit 15%)
   half/full 59.3% (limit 60%)
   POWER PASS
   SCAN PASS (16 chains)
   L 32,824 cells (45.4%), R 38,541 (53.3%), SL 910 (1.3%)
   SLVT share 1.3% of cells, limit 35.0%
   UTIL PASS
   KNOWN RISK PASS

.. list-table::
   :header-rows: 1

   * - Analysis
     - Result on the release database
     - Command
   * - Standard-cell power at SS from testbench activity
     - full 29.56 mW, half load 17.53 mW (59.3%, limit 60%), idle 4.02 mW (13.6%, limit
       15%); the macros' estimate apart (24.35, 12.11 and 1.03 mW)
     - ``make power``
   * - Static IR drop
     - 1.89% on VDD, 1.80% on VSS (limit 3%)
     - sign-off's ``ir`` check
   * - SLVT share
     - 910 of 72,131 cells, 1.3% (limit 35%)
     - ``make utilization``
   * - Pixel clock insertion and skew
     - 296.3 ps and 67.0 ps routed (limits 350 and 80 ps); port registers within -11.0 and
       +8.0 ps of the mean; port register skew 12.7 ps in sign-off
     - ``make clock-check``
   * - Known risk
     - farthest bank ``cache_prev/gen_bank[3]`` (333.3 um) clocked at 283.0 ps, 67.0 ps inside
       the cap; least margin 65.8 ps at ``cache_next/gen_bank[3]``; bank gate enables +364.9
       to +456.8 ps of setup slack; lanes' latest registers 53.7 ps or more inside the cap
     - ``make known-risk``
   * - Worst paths
     - setup +7.6 ps at SS (``align_prev/column_select[6]`` to ``a1_chroma[188]``), hold
       +6.4 ps at FF (``address/stage0_offsets`` to ``half_fraction``)
     - ``make paths``
   * - View test
     - every class of port path found in both methods; the views optimistic by up to 40.3 ps
       on input setup at SS and 15.0 ps on hold at FF
     - ``make views-test``

Every figure in this table was read from the release build's own logs and sign-off report
(``build/own_checks.log``, ``build/signoff/full/report.json``, ``build/paths``,
``build/views_test``), not carried over from ``route_sixth``. The macros' power is an estimate
from their typical-only view, and it is left out of the ratios.

Planted faults
--------------

The release run's ``faults`` check built each planted fault in a copy of the project and ran
its check on the bad input and on a clean copy. Each bad input failed with its message, and
each clean copy passed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Message on the bad input
   * - ``macro_turned``
     - floorplan check
     - exit 1, ``FAIL next row orientations``
   * - ``ready_reset_lost``
     - four-state check of the RTL
     - exit 2, ``unknown fill_prev_ready``
   * - ``ready_loop_netlist``
     - four-state check of the routed netlist
     - exit 2, ``unknown fill_prev_ready``
   * - ``rvt_to_slvt``
     - SLVT share
     - exit 2, ``UTIL FAIL``
   * - ``bank_clock_ungated``
     - known risk
     - exit 2, ``is not driven by a clock gate``
   * - ``scan_link_skipped``
     - scan shift
     - exit 2, ``ERROR: chain 7,``
   * - ``clock_bypass``
     - clock insertion and skew
     - exit 2, ``is over 80.0 ps``
   * - ``halfload_double_rate``
     - power ratios
     - exit 2, ``POWER FAIL``

The command noted that the project's copies lacked 171 built files of over 1 MB (the project
is over 3 GB); the faults that need those name them, and every fault ran.

CI
--

``bash .ci/run`` on a fresh clone of a7cc646, with its own build folder, from 22:16 to 22:45
UTC beside the release run's planted faults: exit status 0 in 1,768 s (29.5 min), with
``check_floorplan.py`` and the four-state check failing on their planted wrong inputs as they
must. The record's own commit changes only documents, which CI does not read.
