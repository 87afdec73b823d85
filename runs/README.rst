Runs
====

Each run that decided something has its own record beside this table. Timing is before the
clock tree, with ideal clocks: setup at SS and hold at FF, 5% OCV and the uncertainties in.
Area is the standard-cell area at the stage named.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth_first``
     - synthesis, stopped at Yosys's check
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - ``floorplan_exceptions``
     - global placement (RTL copy outside the repository)
     - -383 ps
     - -21.3 ns
     - -12.0 ps
     - not recorded
     - not run
     - 9,734 um2
   * - ``place_diverged``
     - global placement, diverged; detailed placement stopped
     - -13.7 ps
     - -63.8 ps
     - -12.0 ps
     - 0.193
     - not run
     - 9,946 um2
   * - ``place_first``
     - detailed placement
     - -407.5 ps
     - -116.1 ns
     - -22.6 ps
     - 0.0997
     - not run
     - 9,523 um2
   * - ``place_second``
     - detailed placement, then setup repair
     - 0 (-55.7 ps before repair)
     - 0 (-0.44 ns before repair)
     - -2.6 ps
     - 0.0999
     - not run
     - 9,479 um2
   * - ``scan_stitch``
     - scan chains on the ``place_first`` database, legalized
     - -413.9 ps
     - not read
     - -17.8 ps
     - not run
     - not run
     - not read
   * - ``cts_first``
     - clock tree and its repair, on the ``place_first`` database (propagated clocks)
     - -24.3 ps
     - -0.13 ns
     - -67.6 ps
     - not run
     - not run
     - 9,873 um2 before repair
   * - ``global_route_first``
     - global route of ``cts_first``, stopped after it
     - not read
     - not read
     - not read
     - 0 (107 after five passes)
     - not run
     - not read
   * - ``cts_first``, on ``place_second``
     - clock tree and its repair (propagated clocks); global route started
     - 0.3 ps
     - 0
     - -75.9 ps
     - not read yet
     - not run
     - 10,071 um2 before repair
   * - ``global_route_second``
     - global route of the first tree on ``place_second``; stopped in antenna repair
     - not read
     - not read
     - not read
     - 0 (after 11 extra passes)
     - not run
     - not read
   * - ``cts_second``, on ``place_second``
     - designed trunk and H-tree, gates tapped by arrival, repair at both corners; global route
       stopped after nine extra passes for the next tree
     - -45.3 ps
     - -0.05 ns
     - +14.3 ps
     - not finished
     - not run
     - not read
   * - ``cts_third``, on ``place_second``
     - chains by gate, gates tapped twice, repair at both corners; global route; the first full
       pass continues from here
     - +1.8 ps (-259 ps at global route)
     - 0 (-16.5 ns at global route)
     - +8.0 ps
     - 0 (after ten extra passes)
     - see ``route_first``
     - 23,256 um2 with the macros at global route, 57% of the core
   * - ``route_first``, from ``cts_third``
     - detailed routing, fourth iteration when the session ended
     - -259 ps at global route
     - -16.5 ns at global route
     - not read
     - 0
     - 27,907 after the first iteration, 3,036 after the third
     - 23,256 um2 with the macros at global route
   * - ``rtl_check_first``
     - sign-off's rtl check on the clock tree's netlist, then on the new RTL's synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 60,265 cells either way
   * - ``route_second``, placement
     - synthesis to setup repair after detailed placement, from an empty build folder (RTL of
       b8200a8)
     - -2.65 ps
     - -2.65 ps
     - not read (554 hold buffers at the port registers)
     - not read
     - not run
     - 22,102 um2 with the macros, 54% of the core
   * - ``route_second``, clock tree
     - scan, the designed trunk and H-tree, gates tapped twice, repair at both corners
     - +0.3 ps
     - 0
     - +14.4 ps
     - not run
     - not run
     - 22,538 um2 with the macros
   * - ``route_second``, layer trial
     - global route of the clock tree's database without repair, at the platform's adjustment
       and at 0.5, 0.35 and 0.2 on M2, M3 and above
     - -186.0 ps, -209.5 ps
     - -15.3 ns, -8.26 ns
     - -61.2 ps, -50.0 ps
     - 0, 0
     - not run
     - not read
   * - ``route_second``
     - global route with repair, detailed route (four iterations), fill, GDS, the whole sign-off
     - -46.7 ps after routing (+0.20 ps at global route)
     - -0.81 ns, 46 endpoints
     - +0.4 ps at FF
     - 0
     - 212 router violations; sign-off DRC 31 (M4.S.1, M5.AUX.3, M5.W.3), 8 LVS shorts
     - 23,450 um2 with the macros at global route, 57% of the core
   * - ``cts_fourth``, on the third pass's placement
     - nine clock tree variants without repair, then the second pass's tree with port gates
       first, with repair at both corners (RTL of 6e497a1)
     - +0.1 ps
     - 0
     - +13.6 ps (10,092 hold buffers)
     - not run
     - not run
     - 22,744 um2 with the macros before repair
   * - ``route_third``
     - synthesis to GDS, global route with repair (after one that overflowed), detailed route
       (four iterations), the ECO, the views and the whole sign-off by ``make signoff``
     - -42.6 ps routed, +4.2 ps after the ECO; met in sign-off
     - -0.32 ns, 22 endpoints, before the ECO
     - +7.7 ps at FF; met in sign-off
     - 0
     - 97 router violations; sign-off finds thousands of corner spacing and V1 enclosure
       errors, which the ECO's in-session extraction made (``route_fourth``); 3 LVS shorts
     - 23,652 um2 with the macros routed, 57% of the core
   * - ``cts_fifth``, on the third and fourth passes' placement
     - the pixel clock tree built in full by the flow's script: fifteen variants without
       repair, then three trials of the flow's tree stage with repair (RTL of 6e497a1)
     - +0.9 ps
     - 0
     - +14.3 ps (6,045 hold buffers)
     - 0 at global route (817,418 um)
     - not run
     - 23,167 um2 with the macros after repair
   * - ``route_fourth``
     - ``make signoff`` from a clean checkout of 428560b: synthesis to GDS, detailed route
       to zero violations, the ECO, the views, the whole sign-off and the own checks
     - -21.6 ps routed, +10.0 ps after the ECO; +12.9 ps in sign-off
     - -85.6 ps, 10 endpoints, before the ECO
     - +5.2 ps at FF; met in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 23,732 um2 with the macros at global route, 58% of the core
   * - ``route_fifth``
     - ``make signoff`` from scan in a clone of 506e3d1 (front end as in ``route_fourth``):
       the flow's pixel clock tree routed, the ECO, the views, the whole sign-off and the own
       checks; sign-off run again at 54cd985
     - -39.1 ps routed, +18.0 ps after the ECO and in sign-off
     - -253.1 ps, 15 endpoints, before the ECO
     - +4.9 ps at FF; +8.5 ps in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 23,389 um2 with the macros at global route, 57% of the core
   * - ``tree_branch``, on the fifth pass's scanned placement
     - tree stage only: gates copied per region on the H stage above the leaves, with buffers
       behind them
     - +0.1 ps
     - 0
     - +12.1 ps (5,452 hold buffers); insertion 360.4 ps and skew 100.8 ps, both over
     - not run
     - not run
     - not recorded
   * - ``eco_leakage``, on the fifth pass's routed database
     - the ECO again with its leakage step (75803f4), then ``make signoff`` at 3ba0322: views,
       sign-off and own checks
     - +11.7 ps in sign-off
     - 0
     - +5.7 ps at FF in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - as ``route_fifth``; SLVT 2.3% of cells
   * - ``cts_sixth``, on the fifth pass's scanned placement
     - tree stage only: one gate a region on the leaves with register buffers behind it, and
       the trim by size of the last three stages (three trials)
     - +0.2 ps
     - 0
     - +7.1 ps (5,276 hold buffers); insertion 348.5 ps and skew 69.6 ps
     - not run
     - not run
     - not recorded
   * - ``route_sixth``
     - ``make views`` from a clean clone of 7f26b6e, with the ECO's clock flavour step of
       d8d655a, then ``make signoff`` at 97a2eb8: synthesis to GDS, the ECO, the views, the
       whole sign-off and the own checks; ``SIGNOFF PASS`` and every own check passing
     - -3.8 ps routed, +7.6 ps after the ECO and in sign-off
     - -3.8 ps, 1 endpoint, before the ECO
     - +7.9 ps at FF routed; +6.4 ps after the ECO and in sign-off
     - 0 (815,786 um)
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 23,391 um2 with the macros at global route, 57% of the core
   * - ``release_1_0``
     - ``make signoff`` from a clean clone of a7cc646 (release 1.0), then ``signoff run
       --release`` on the same build; identical to ``route_sixth`` from placement to views
     - -3.8 ps routed, +7.6 ps after the ECO and in sign-off
     - -3.8 ps, 1 endpoint, before the ECO
     - +7.9 ps at FF routed; +6.4 ps after the ECO and in sign-off
     - 0 (815,786 um)
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 23,391 um2 with the macros at global route, 57% of the core
   * - ``cts7`` (in ``route_seventh``)
     - tree stage and global route on release 1.0's scanned placement, with chains by clock
       arrival, delay cells for hold and a 12 ps hold margin; outside the build
     - +1.7 ps after the tree, +1.5 ps after global route
     - 0 after global route
     - +10.9 ps at FF after the tree; 1,183 hold cells, 95 on scan links
     - none recorded
     - not routed
     - not recorded
   * - ``route_seventh``
     - ``make signoff`` in the working checkout from an empty build: gated status and
       configuration registers, chains by clock arrival, delay cells for hold, derated views;
       ``SIGNOFF FAIL`` on clock slew at the fabric gates (fixed in a207b2c) and on the
       uncommitted views
     - -17.4 ps routed, +6.6 ps after the ECO, +8.4 ps in sign-off
     - -17.4 ps, 10 endpoints, before the ECO
     - +5.4 ps at FF routed; +4.4 ps after the ECO and in sign-off
     - 0 (823,906 um)
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,311 um2 of standard cells after the ECO (10,784 in release 1.0)
   * - eighth pass (in ``route_tenth``)
     - ``make signoff`` in the working checkout at the content of a207b2c: a tree below each
       fabric gate; every sign-off check passing but ``rebuilt`` (views not committed) and two
       pending rows to remove; its build was lost with its machine
     - +6.4 ps in sign-off
     - not recorded
     - +4.7 ps in sign-off
     - not recorded
     - 0 router violations
     - not recorded
   * - ``eco1``, ``eco2``, ``cts11`` to ``cts13`` (in ``route_tenth``)
     - trials outside the build: the ECO's flops to RVT on the eighth pass's routed database,
       its slew step on the tenth's, and three attempts at the tree database's latest register
       in the tree stage on the eighth and ninth passes' scanned placement (kept: ``cts13``,
       345.4 ps)
     - +6.3 ps (``eco1``), +8.8 ps (``eco2``) in the ECO's own timing
     - 0
     - +4.6 ps, +8.3 ps
     - not routed again
     - not run
     - not recorded
   * - ninth pass (in ``route_tenth``)
     - ``make signoff`` from an empty build at cae4ee3: the eighth pass's flow with scan flops
       to RVT in the ECO; ``SIGNOFF OPEN``, only ``rebuilt`` open; release 1.1's power targets
       met; tree database 351.9 ps and view test failing (own checks)
     - -19.4 ps routed, +6.3 ps after the ECO and in sign-off
     - -19.4 ps, 2 endpoints, before the ECO
     - +7.2 ps at FF routed; +4.6 ps after the ECO and in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,305 um2 of standard cells after the ECO
   * - ``route_tenth``
     - the ninth pass's scanned placement in a build of its own, at 90ef81a: the late register
       step in the tree stage, the ECO's slew step, views with input capacitance ranges; every
       sign-off check passing but two stale pending rows and the uncommitted views, every own
       check passing; its views committed in 705181b
     - -14.8 ps routed, +8.8 ps after the ECO, +9.2 ps in sign-off
     - -14.8 ps, 7 endpoints, before the ECO
     - +9.2 ps at FF routed; +8.3 ps after the ECO and in sign-off
     - 0 (828,900 um)
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,309 um2 of standard cells after the ECO
   * - first attempt at release 1.1 (in ``release_1_1``)
     - ``make global-route`` and ``make signoff`` from a clean clone of 705181b with an empty
       build; reproduced the tenth pass up to the tree's database, then its global route
       differed; ``SIGNOFF FAIL`` on ``rebuilt`` alone, every own check passing; its views
       committed in 3eb3c39
     - -2.5 ps routed, +5.0 ps after the ECO and in sign-off
     - -2.5 ps, 6 endpoints, before the ECO
     - +9.3 ps at FF routed; +8.4 ps in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,309 um2 of standard cells after the ECO
   * - global route trials (in ``release_1_1``)
     - the global route stage alone, on the tree database of the tenth pass, step by step at 1
       and 4 threads (``scripts/grt_steps.tcl``), and ``make grt-repeat`` at 1 and 4 threads:
       databases equal at one thread in one folder, different at 4; guides equal in every run
       but the tenth pass's
     - not routed
     - -53690.4 ps total before the stage's repair (the tenth pass: -53690.6 ps)
     - not timed
     - not reported
     - not routed
     - not measured
   * - ``release_1_1``
     - release 1.1: ``make global-route`` and ``make signoff`` from a clean clone of 3eb3c39
       with an empty build, global route on one thread; ``SIGNOFF PASS`` with every view
       rebuilt byte for byte, every own check passing; then ``signoff run --release``
     - -2.5 ps routed, +5.0 ps after the ECO and in sign-off
     - -2.5 ps, 6 endpoints, before the ECO
     - +9.3 ps at FF routed; +8.4 ps in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,309 um2 of standard cells after the ECO
   * - ``route_eleventh``
     - the base of release 1.2 with 754 spare cells and ECO 1 on it (variant ``eco_status``),
       ``make signoff`` in the working checkout; ``SIGNOFF FAIL`` on ``equiv`` and
       ``constrained`` (spare flops held off in functional mode) in both configurations and on
       ``rebuilt`` in the ECO's; ``frozen`` passes with 0 cells changed; power over release
       1.2's targets; every own check passing
     - +0.68 ps after the global route stage's repair, +8.3 ps after the ECO and in sign-off
     - -30.3 ps, 2 endpoints, before the ECO
     - +10.9 ps after the tree; +4.8 ps after the ECO, +5.9 ps in sign-off
     - 0 (834,185 um)
     - 0 router violations in the base and in ECO 1; sign-off's routing, LVS and DRC find
       nothing
     - 10,360 um2 of standard cells after the ECO

   * - ``route_twelfth``
     - the mended RTL (fill ports' restart and early-word geometry, status mask) with the spare
       flops on the free clock, ``make signoff`` in the working checkout;
       ``SIGNOFF OPEN``, 30 passed, ``faults`` open on ``macro_turned`` (the spare group beside
       ``mci_regs`` 5.1 um from its registers); the tree database's insertion 353.9 ps over its
       cap; every other own check passing
     - +1.95 ps after the global route stage's repair, +10.1 ps in sign-off
     - 0.0 ps after the tree stage
     - +11.7 ps after the tree; +6.2 ps after the ECO and in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,402 um2 of standard cells after the ECO

   * - ``route_thirteenth``
     - the twelfth pass's RTL and global placement with the ECO spare groups laid out FIRM on
       the rows nearest their registers and the trunk and first two H levels sized for the
       least mean register arrival, ``make place`` and ``make signoff`` in the working
       checkout; ``SIGNOFF PASS``, 31 passed, after the views were committed; the tree
       database's insertion 345.7 ps; every own check passing; the threshold-voltage ECO run
       again with a step of LVT logic to RVT and signed off again (``SIGNOFF PASS``), full load
       27.82 mW; release 1.2's idle ratio still missed (12.8%)
     - +1.77 ps after the global route stage's repair, +9.5 ps in sign-off
     - +0.3 ps after the tree stage
     - +11.5 ps after the tree; +6.4 ps after the ECO and in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,393 um2 of standard cells after the ECO

   * - ``route_fourteenth``
     - RTL with the restart's idle-time drop made once at most by each fill port after a
       reset, from synthesis in one ``make signoff`` in the working checkout; ``SIGNOFF PASS``,
       31 passed, after the views were committed; the tree database's insertion 345.7 ps;
       the own checks of ``make signoff`` passing; full load 28.06 mW; release 1.2's idle
       ratio still missed (12.6%); ``tests/gates/run.sh`` 11 of 12
     - +0.2 ps after the global route stage's repair, +10.6 ps in sign-off
     - +0.5 ps after the tree stage
     - +12.0 ps after the tree; +3.0 ps after the ECO and in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,497 um2 of standard cells after the ECO

   * - ``route_fifteenth``
     - RTL with the restart's aim and the candidate port's idle drop, from synthesis in one
       ``make signoff`` in a checkout of its own; ``SIGNOFF FAIL``, 30 passed, after the views
       were committed: ``faults`` not judged, because ``make check-floorplan`` fails on
       ``spare_regs`` (6.9 um from its registers' centre, which lies over a macro); the view
       test 1.1 ps optimistic on two inputs' hold; full load 27.86 mW; release 1.2's idle and
       half load ratios missed (12.8%, 59.2%)
     - +0.03 ps after the global route stage's repair, +7.3 ps in sign-off
     - +0.2 ps after the tree stage
     - +11.3 ps after the tree; +1.9 ps after the ECO and in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,475 um2 of standard cells after the ECO

   * - ``route_sixteenth``
     - the fifteenth pass's RTL with an ECO group for each of ``mci_regs``' two register sets
       and every port buffer at its pin, from the fifteenth pass's global placement in one
       ``make signoff`` in the working checkout; ``SIGNOFF PASS``, 31 passed, after the views
       were committed; the view test 0.3 ps at most; the own checks of ``make signoff``
       passing; full load 27.90 mW; release 1.2's idle and half load ratios missed (12.8%,
       59.1%)
     - +2.9 ps after the global route stage's repair, +7.5 ps in sign-off
     - +0.3 ps after the tree stage
     - +10.6 ps after the tree; +5.2 ps after the ECO and in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,480 um2 of standard cells after the ECO
   * - ``route_seventeenth``
     - the sixteenth pass's RTL with the clock trunk at the minimum width, M3 keep-outs at the
       grid's via pads and ``make drc-full``, from synthesis in an empty build folder; the
       first ``make signoff`` failed sign-off's routing check on one corner spacing on M4, and
       the second, with the ECO routing its two nets again, gave ``SIGNOFF PASS``, 31 passed,
       once the views were committed; the own checks of ``make signoff`` passing; full load
       27.96 mW; release 1.2's idle and half load ratios missed (12.9%, 59.1%)
     - +4.2 ps after the global route stage's repair, +8.0 ps in sign-off
     - +0.3 ps after the tree stage
     - +10.6 ps after the tree; +5.4 ps after the ECO and in sign-off
     - 0
     - 0 router violations after the ECO's reroute; sign-off's routing, LVS and DRC find
       nothing; ``make drc-full`` finds no judged marker over the whole die
     - 10,485 um2 of standard cells after the ECO
   * - ``route_eighteenth``
     - the restart mend (commit a47234f) from synthesis in an empty build folder; ``SIGNOFF
       PASS``, 30 passed, with ``record`` not applicable; ``make clock-check`` failed on 86.0 ps
       of routed skew and idle power read 13.2% of full load, so the layout was not kept
     - +10.2 ps in sign-off
     - +0.1 ps after the tree stage
     - +10.8 ps after the tree; +5.2 ps in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing
     - 10,522 um2 of standard cells after the ECO
   * - ``route_nineteenth``
     - the restart mend with the idle counts gated while no port holds a start (commit
       5efb484) and the ECO's skew step, from synthesis in an empty build folder; ``SIGNOFF
       PASS``, 31 passed, once the views were committed; the own
       checks of ``make signoff`` passing; full load 27.90 mW; release 1.2's idle and half load
       ratios missed (12.9%, 59.0%)
     - +6.3 ps in sign-off
     - +0.7 ps after the tree stage
     - +10.8 ps after the tree; +7.0 ps in sign-off
     - 0
     - 0 router violations; sign-off's routing, LVS and DRC find nothing; ``make drc-full``
       finds no judged marker over the whole die
     - 10,497 um2 of standard cells after the ECO
