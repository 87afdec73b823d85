Second full pass
================

The second full pass rebuilt the design from an empty build folder on the RTL of commit
b8200a8, in which ``mci_address`` registers each address half once. Placement and the clock
tree used the scripts of the first pass unchanged. Routing changed in two ways, both judged
at global route before detailed routing began:

- M2 and M3 keep more tracks for pin access (layer adjustments of 0.5 on M2, 0.35 on M3 and
  0.2 above, against the platform's 0.25 on every layer).
- Setup and hold are repaired on global-route parasitics.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 60,501 cells
   * - Placement and setup repair
     - setup WNS -2.65 ps at SS, 554 hold buffers at the port registers, 22,102 um2 with the
       macros (54% of the core)
   * - Scan
     - 15 chains of 727 or 728 flops and one of 308
   * - Clock tree and repair
     - setup WNS +0.3 ps, hold WNS +14.4 ps, 1,396 hold buffers (3,487 in the first pass),
       22,538 um2 (55%)

::

   [INFO FLW-0937] Tapped 84 clock gates, 67 of them twice, and removed 2 idle buffers.
   [INFO FLW-0938] Free registers at 377.7 ps mean arrival; worst gated branch +107.5 ps off its aim (gen_lane\[1\].interpolation/u_i1_gate/u_icg).
   [INFO FLW-0933] Setup WNS 0.3 ps, TNS 0 ps at the slow corner
   [INFO FLW-0934] Hold WNS 14.4 ps, TNS 0 ps at the fast corner

``scripts/clock_tree.tcl`` on the clock tree's database (placement parasitics, clock wires
as M5) gave an insertion delay of 488.5 ps and a skew of 165.4 ps, against 350 and 80.

Layer capacity at global route
------------------------------

Two global routes of the clock tree's database, without repair, compared the platform's
adjustment with the one above:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - M2 demand
     - M3 demand
     - Wire
     - Overflow
     - Setup WNS, TNS
     - Hold WNS
   * - 0.25 on M2 to M7
     - 313,107 (40.0%)
     - 400,416 (38.1%)
     - 940,206 um
     - 0
     - -186.0 ps, -15.3 ns
     - -61.2 ps
   * - 0.5, 0.35, 0.2
     - 230,620 (44.4%)
     - 355,445 (40.6%)
     - 932,706 um
     - 0
     - -209.5 ps, -8.26 ns
     - -50.0 ps

A quarter of the M2 demand moved up to M4 to M6, the wire became shorter, and setup TNS
halved. A third setting (0.6, 0.45, 0.25 on M4 and 0.15 above) was stopped in its twelfth
extra pass when the second had been chosen.

Clock nets on global routes
---------------------------

The clock nets were measured on both parasitics of the same database (worst wire delay and
slew at the net's loads, SS):

::

   net                                          driver  loads  hpwl_um  wire_ps (placement, grt)  slew_ps (placement, grt)
   clknet_1_0__leaf_align_prev\/capture_clk\[3\]  BUFx12     12    105.7     12.1  105.8              60.2  317.9
   clknet_1_1__leaf_align_next\/capture_clk\[0\]  BUFx12     11    125.0     21.7   97.5              80.9  296.1
   clknet_1_1__leaf_align_prev\/capture_clk\[2\]  BUFx12     16     92.8     44.2   94.0             138.5  291.9
   clknet_1_1__leaf_align_prev\/capture_clk\[0\]  BUFx12     10    146.6     18.4   92.0              81.3  277.0
   pix_clk_branch_2_1                           BUFx16f     4    126.8     17.8   43.9              62.5  133.6

The nets that go wrong are those of the read capture registers, whose leaf buffers sit in the
pin channels between the cache macros, where M4 is full of macro pin access and M5 of the
macro grid's straps. The clock, held to M4 to M7, detours there, and the tree's balance on
placement estimates is lost on exactly those branches. Everywhere else the two estimates
agree within a few ps. The fix belongs to the clock tree stage: keep the capture branches'
buffers out of the channels, or let their last stage route on M2 and M3.

Global route stage
------------------

With the new adjustment and repair, the stage took 43 minutes:

::

   [INFO RSZ-0034] Found 498 slew violations.
   [INFO RSZ-0038] Inserted 875 buffers in 498 nets.
   [INFO RSZ-0094] Found 268 endpoints with setup violations.
       final |       0 |     155 |        0 |      0 |     4 |    +0.0% |    0.014 |   -66711.9 |        0.0 |      0 | address/stage0_gate/u_icg/ENA
   [INFO RSZ-0046] Found 1014 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1108 hold buffers.
   worst slack max 0.20
   tns max 0.00

Overflow stayed at 0, and the design area is 23,450 um2 (57% of the core).

Detailed route
--------------

Detailed routing ran on twelve threads with ``-droute_end_iter 3``, which ends after the
fourth iteration (0 to 3), in 1 h 42 min and 30.8 GB at its peak:

.. list-table::
   :header-rows: 1

   * - Iteration
     - First pass (0.25 on every layer, eight threads)
     - This pass
   * - 0
     - 27,907 (42 min)
     - 22,446 (34 min)
   * - 1
     - 4,345
     - 3,046 (38 min)
   * - 2
     - 3,036
     - 2,065 (about 18 min)
   * - 3
     - not finished
     - 212 (9 min)

::

   [INFO DRT-0199]   Number of violations = 212.
   Viol/Layer          M2     V2     M3     V3     M4     M5
   CutSpcTbl            0      0      0      2      0      0
   EOL                  7      0      0      0      0      0
   Metal Spacing        2      0     18      0     11      0
   Recheck             12      0     16      0      3      0
   Rect Only            0      0      0      0      3     75
   Short                8      1      3      0      0      0
   eolKeepOut          48      0      3      0      0      0

The first iteration still leaves most of its violations on M2 (5,637 end-of-line keep-outs of
22,446), so pin access at the densest cells remains the router's main work. The bound was set
before the run from the first pass's pace, which turned out to be pessimistic: the fourth
iteration took 9 minutes, and a few more would likely have cleared the rest.

Final database
--------------

The flow's own extraction and final report (``6_corners.rpt``):

::

   setup_wns_slow -46.7
   setup_tns_slow -810.7
   hold_wns_fast 0.4
   setup_violations 49
   hold_violations 0
   max_slew_violations 633

Design area stays 23,450 um2 (57% of the core). ``scripts/utilization.tcl`` counts 73,770
standard cells, 19.9% of them SLVT.

Sign-off
--------

The whole sign-off ran on the routed database before the ECO (``signoff run
signoff/funen_mci.toml -D variant=base -j 10 --record``), in both modes, in 26 minutes, and
wrote ``runs/signoff.csv``:

::

   SIGNOFF FAIL funen_mci (not signed off): 13 passed; failed: rtl, grid, antenna, power, ir, corners, parasitics, constrained, exceptions, record; open: routing, drc, lvs, slack, clocks, electrical, sdc; not applicable: frozen, rebuilt, levels, faults

The ten failed checks failed only on their open items, which this run made stale ("nothing
fails under the pending row"): each of them passes on the routed database. The open ones are
real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup at SS in func -46.7 ps, 46 of 24,524 endpoints, 0.80 ns in all, worst
       ``fill_next/skid_valid`` to ``fill_next/write_word[31]``; hold met everywhere, +0.4 ps at
       FF; shift mode met at every corner
   * - clocks
     - port register skew 60.7 ps against 42.1 ps at SS (9 of 694 registers over), 58.0 ps at
       TT, 61.8 ps at FF; clock slew 115 ps against 60 ps at TT on 2 of 11,226 pins
   * - electrical
     - 570 pins over the 320 ps slew limit at SS (117 at TT, 152 at FF), worst
       ``cache_prev/wire10722/A`` at 459 ps
   * - routing
     - the router's last 212 violations, among them 10 shorts, and 75 off-grid shapes on M5 at
       the ``pix_clk`` pin
   * - drc
     - M4.S.1 (4), M5.AUX.3 (22) and M5.W.3 (5): the M5 bends and widths lie at y = 74.04 um,
       on the double-width clock trunk from the pin to the centre, and the M4 spacings beside
       the macro grid's straps
   * - lvs
     - 8 shorts, the same as the router's
   * - sdc
     - the scan ports have no ``[[timing.port]]`` entry, so their budgets in the SDC (0.42 ns in
       func, 5 ns in shift) are not matched to one
   * - passed
     - lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, size,
       placement, macros, grid, antenna (the kit has no antenna rules), parasitics, corners,
       power (88.6 mW on ``test=workload`` at SS), IR drop (2.58% on VDD, 2.12% on VSS),
       constrained, exceptions, goals

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/utilization.tcl``
     - pass: SLVT 19.9% of cells against 35%
   * - ``scripts/scan_shift.sh`` on the routed database
     - pass: 2,048 bits through each of the 16 chains, none wrong
   * - ``scripts/power.sh`` on the routed netlist with its extracted parasitics, SS
     - pass: idle 4.279, half load 20.031, full load 34.489 mW of standard cells, so 12.4% and
       58.1% against 15% and 60%
   * - ``scripts/clock_tree.tcl`` with the extracted parasitics
     - fail: insertion 585.4 ps, skew 244.2 ps, spread 269.2 ps (clock tree's database: 488.5,
       165.4 and 186.1 ps)
   * - ``scripts/xcheck.sh`` on the routed netlist
     - fail: 547 unknown samples after reset. The ten that the bench prints are all on
       ``scan_out``, whose chains end on data flip-flops without a reset. The rest were not
       listed one by one, so other outputs are not cleared by this run

The M5 shapes of the clock trunk show that its double-width rule breaks the kit's M5 rules
wherever the router turns it. The clock itself needs the work named above: the read capture
branches held out of the macro pin channels, and shallower gated branches.

ECO stage
---------

The first ECO run crashed (signal 11 in ``sta::endpoint_violation_count``) because the
script counted violations before any timing update had built the graph. With the graph built
first, the second run read the routed database with the flow's own extraction and repaired:

::

   [INFO FLW-0951] Start: setup WNS -46.7 ps (49 endpoints), hold WNS 0.4 ps (0), slew 633, capacitance 0
   [INFO RSZ-0038] Inserted 67 buffers in 112 nets.
       final |       0 |      28 |        0 |      0 |     4 |    +0.0% |    1.504 |   -67345.2 |        0.0 |      0 | align_next/a1_chroma\[230\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 533 hold buffers.
   [INFO FLW-0954] Rerouting 2721 nets.

Its detailed route then counted 1,116,128 violations halfway through its first iteration,
against 212 on the database that it read. So the ECO does not hand the router a consistent
database: legalisation without locked cells may move cells whose wires are kept, or the
incremental global route may leave nets without guides. This was not diagnosed before the
session ended, and the run was stopped with it. The ECO has no routed result, no GDS and no
sign-off yet, and the hand-off views were not written. Note
that repair_design fixed 112 of the 633 slew violations that the final report counts. The
rest were not diagnosed in this run.
