Thirteenth full pass: the ECO spare groups held on their rows, the trunk and H levels sized
==========================================================================================

The thirteenth pass lays the block out again from the twelfth pass's global placement, to
close the two items that the twelfth pass left open in its placed and tree databases. It ran
on this machine with 15 cores on 23 December 2026: ``make place`` from the spare step on
(21:51 to 22:03), then ``make signoff`` in the working checkout (22:03 to 23:53). Its stage
inputs are those of commit 8876907. The RTL, the synthesis netlist (60,173 cells), the
floorplan and the global placement are the twelfth pass's: their stage inputs did not change,
so ``make`` kept those databases, and the global placement's database was kept by hand when
the spare step became a make target of its own (its inputs, the placement section of
``flow/config.mk``, are unchanged). The sign-off configuration is that of a6e479e, with ``signoff/pending`` as committed with this record.

The spare group beside mci_regs
-------------------------------

In the twelfth pass ``make check-floorplan`` failed on the placed database::

   FAIL spare group regs at (37.5, 50.7) um, 5.1 um from the centre of its 167 registers at (37.1, 45.6) um

The twelfth pass's record put this down to the registers' centre moving in detailed placement
and repair. That was wrong: the centre is (37.1, 45.6) um in the global placement's database,
in the one after the spares, after repair_design and after detailed placement alike (read from
each database). It lies inside the halo of the west macro column, whose rows end at x = 31.1 um,
and ``flow/spares.tcl`` moved the group to the nearest row point, (37.1, 50.2) um on the first
row of the centre band, 4.6 um away. Detailed placement then spread the 13 cells from that point
over the rows above it, and their mean ended 5.1 um from the registers.

``flow/spares.tcl`` now lays each of the two ECO groups out itself, on legal sites of the rows
nearest the registers' centre (at most 10 um of a row, filled outward from the centre's x in
turn to the right and the left, past fixed cells), and makes the cells FIRM, so that legalization
and repair move the other cells. The scan stage makes them PLACED again. From the spare step's
log and ``make check-floorplan`` on this pass's placed database::

   [INFO FLW-0991] Spare group regs of 13 cells, FIRM, centred at (37.3, 50.4) um, 4.7 um from the centre of its 167 flops at (37.1, 45.6) um.
   [INFO FLW-0991] Spare group status of 65 cells, FIRM, centred at (22.3, 49.8) um, 0.1 um from the centre of its 40 flops at (22.4, 49.7) um.
   PASS spare group regs at (37.3, 50.4) um, 4.8 um from the centre of its 167 registers at (37.1, 45.6) um: ...
   PASS spare group status at (22.3, 49.8) um, 0.1 um from the centre of its 40 registers at (22.4, 49.7) um: ...
   floorplan and scan targets hold

The group on the nearest row cannot come closer than 4.6 um to a centre inside the halo, so
``spare_regs`` keeps 0.2 um of the check's 5 um. The same checks, with the early sign-off run
and the check's planted faults, pass on the global placement's database that CI checks.

The tree's latest register
--------------------------

In the twelfth pass the tree database's latest register read 353.9 ps against the 350 ps cap
of ``make clock-check``. On that database (placement estimate, clock wires as M5), 938
registers were over the late register step's 346 ps bound and 637 over 350 ps, behind copies
of ``address/stage1_gate`` and the first two tables of ``cand_queue``, so no single cache
gate or register buffer set the tail. The path of the latest register::

   clock_trunk_0/Y      BUFx16f   24.7 ps   (2.5, 3.2) um, beside the pin
   clock_trunk_1/Y      BUFx16f   61.6 ps   (2.5, 74.0) um
   clock_trunk_2/Y      BUFx16f  130.4 ps   (145.4, 74.0) um, the die centre
   clock_branch_1_2/Y   BUFx16f  197.7 ps
   clock_branch_2_9/Y   BUFx16f  241.3 ps
   clock_branch_3_36/Y  BUFx16f  284.5 ps   leaf, 13 loads
   address/stage1_gate/u_icg_split_3/GCLK  ICGx5   325.8 ps, 6 register buffers
   address/stage1_gate/u_icg_buffer_4/Y    BUFx6f  353.1 ps, 14 registers

Every trunk and H buffer was BUFx16f, a size that ``flow/clock_trunk.tcl`` fixed and that no
stage of the trim sized. On that database, each level swapped as a whole, from the root down,
at BUFx10, BUFx12, BUFx12f, BUFx16f and BUFx24 (the trim already done):

.. list-table::
   :header-rows: 1

   * - Level
     - Best size
     - Mean arrival
     - Latest register
   * - none (BUFx16f throughout)
     -
     - 336.0 ps
     - 353.9 ps
   * - ``clock_trunk_0``
     - BUFx12f
     - 334.7 ps
     - 352.5 ps
   * - ``clock_trunk_1``
     - BUFx12f
     - 333.5 ps
     - 351.3 ps
   * - ``clock_trunk_2``
     - BUFx12f
     - 332.9 ps
     - 350.8 ps
   * - H level 1 (4 buffers)
     - BUFx12f
     - 330.5 ps
     - 347.8 ps
   * - H level 2 (16 buffers)
     - BUFx12f
     - 328.8 ps
     - 347.6 ps

BUFx24 was the slowest at every level and BUFx16f came second: the trunk and H nets are long,
and a larger input pin slows the net that drives it more than the larger drive speeds the
next. ``flow/clock_trim.tcl`` now sizes these levels first (stage 0), each at the size that gives
the least mean arrival over the trimmed registers, before the register buffers, leaves, gates
and group buffers are trimmed to the new mean. From this pass's tree stage::

   [INFO FLW-0969] Clock trim: trunk and H levels, mean register arrival after each: clock_trunk_0 BUFx12f_ASAP7_75t_SL (1) 327.2 ps, clock_trunk_1 BUFx12f_ASAP7_75t_SL (1) 326.0 ps, clock_trunk_2 BUFx12f_ASAP7_75t_SL (1) 325.5 ps, clock_branch_1 BUFx12f_ASAP7_75t_SL (4) 323.0 ps, clock_branch_2 BUFx12f_ASAP7_75t_SL (16) 321.5 ps.
   [INFO FLW-0966] Clock trim: 440 gates and group buffers aimed at 327.2 ps, ...; mean arrivals 298.2 to 336.5 ps after.
   [INFO FLW-0977] Latest register config_sync/cfg\[4\]$_SDFF_PN0_/CLK at 345.7 ps before the late register step.
   [INFO FLW-0981] Late register step: 0 cache gates tapped again; latest register config_sync/cfg\[4\]$_SDFF_PN0_/CLK at 345.7 ps (bound 346.0 ps).

``make clock-check`` on the tree database: insertion 345.7 ps, mean arrival 329.0 ps, skew
68.3 ps, CLOCK PASS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Thirteenth pass
     - Twelfth pass
   * - Synthesis, floorplan, global placement
     - the twelfth pass's databases
     - 60,173 cells
   * - Placement's repair (``3_6_place_repair_timing``)
     - setup -271.0 to +0.3 ps (33 cells resized, 1 buffer), 837 hold buffers
     - see ``route_twelfth``
   * - Tree (``make clock-check`` on its database)
     - 345.7 ps and 68.3 ps, mean 329.0 ps
     - 353.9 ps and 70.3 ps, mean 336.0 ps
   * - Setup and hold after the tree stage, its hold buffers
     - +0.3 ps and +11.5 ps, 897
     - +0.0 ps and +11.7 ps, 654
   * - Global route (one thread, 38.4 min)
     - overflow 0; repair_design 1,464 buffers; setup -36.8 to +1.8 ps, 28 hold buffers
     - overflow 0; 1,519 buffers; +1.95 ps, 12 hold buffers
   * - Detailed route (14 threads, 23.1 min)
     - 7 iterations to 0 violations, 712,070 um, 734,495 vias
     - 0 violations, 707,728 um
   * - Threshold-voltage ECO
     - setup +13.3 to +7.6 ps, hold +6.4 ps, 12,482 logic cells to LVT and 10,314 flops to RVT, 3 drivers faster for slew, SLVT 1.9%; 12 pins still over the step's own 290 ps
     - setup +10.8 to +6.1 ps, hold +6.2 ps, SLVT 2.0%

Sign-off
--------

``make signoff`` ran 22:03 to 23:53, with the own checks, the view test and the pictures beside
the sign-off command::

   SIGNOFF FAIL funen_mci (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

``rebuilt`` failed because ``views/`` still held the twelfth pass's views. ``faults`` passed
with ``macro_turned`` judged, since its clean copy now passes ``make check-floorplan``. The
views were then copied into ``views/`` unchanged, and the sign-off command run again on the
same build (``signoff run signoff/funen_mci.toml -j 8 --out build/signoff/full2``)::

   SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels

with ``rebuilt`` passing on all 8 views, ``faults`` on both faults that run outside a release,
and ``record`` matching 21 of 21 figures of ``runs/signoff.csv`` as the first run wrote it.

The own checks (``build/own/base/own_checks.log``) all pass: ``make clock-check`` on both
databases, the four-state check of the routed netlist, the power ratios, the scan shift of all
16 chains (15 of 740 or 741 flops and one of 312, 108 spare flops among them, 0 bits wrong),
the SLVT share, the known risk, the hold cell count, the paths and the view test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Thirteenth pass
     - Twelfth pass
     - Release 1.1
   * - Setup and hold (sign-off, both modes, every corner)
     - +9.5 ps and +6.4 ps
     - +10.1 ps and +6.2 ps
     - +5.0 ps and +8.4 ps
   * - Shift mode setup at SS
     - +602.2 ps
     - +609.1 ps
     - +623 ps
   * - Pixel clock insertion and skew, tree's database
     - 345.7 ps and 68.3 ps
     - 353.9 ps and 70.3 ps
     - 345.4 ps and 67.9 ps
   * - Pixel clock insertion and skew, routed and extracted
     - 302.2 ps and 69.4 ps
     - 311.3 ps and 71.9 ps
     - 300.0 ps and 66.1 ps
   * - Port register skew, clock pin slew at TT
     - 32.6 ps, 25.2 ps
     - 31.3 ps, 28.8 ps
     - 32.4 ps, 23.7 ps
   * - Worst cell slew at SS
     - 284.5 ps (``align_prev/_12372_/B2``; 295.0 ps at FF)
     - 276.5 ps
     - 306.3 ps
   * - Instances, hold cells (on scan links)
     - 66,830; 1,174 (104)
     - 66,911; 1,190 (95)
     - 65,630; 1,237 (118)
   * - Standard-cell power at SS: full, idle, half
     - 28.30 mW, 3.75 mW (13.3%), 16.74 mW (59.1%)
     - 28.40 mW, 3.84 mW (13.5%), 16.82 mW (59.2%)
     - 28.03 mW, 3.40 mW (12.1%), 16.43 mW (58.6%)
   * - Sign-off's clock and leakage power on its workload
     - 6.25 mW and 1.52 mW
     - 6.33 mW and 1.52 mW
     - 6.14 mW and 1.53 mW
   * - SLVT share
     - 1.9%
     - 2.0%
     - 2.4%
   * - IR drop, wire, vias
     - 1.89%, 712,070 um, 734,495
     - 1.89%, 707,729 um, 733,627
     - 1.89%, 706,874 um, 719,001
   * - View test
     - no port over 1.0 ps (at most 0.3 ps)
     - at most 0.9 ps
     - at most 0.7 ps
   * - Throughput, latency, half load (testbench)
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419

The ten worst setup paths at SS start at +9.5 ps (``gen_lane[0].interpolation/prev_i1[51]`` to
``chroma_prev[13]``) and run through the lanes' interpolation, the candidate projection and the
SAD trees. The ten worst hold paths at FF start at +6.4 ps (``align_next/bank_word[92]`` to
``align_next/d_patch[119]/SI``, a scan link). The threshold-voltage ECO's slew step left 12 pins
over its own 290 ps target with no driver it could swap; sign-off's worst is 284.5 ps at SS
against the kit's 320 ps and release 1.2's 300 ps.

.. figure:: route_thirteenth_layout.png
   :width: 100%

   Routed layout without the M8 and M9 grid.

.. figure:: route_thirteenth_placement.png
   :width: 100%

   Placement by unit, final database.

The leakage step to RVT
-----------------------

Release 1.2's idle and half load ratios were still missed after the first sign-off. At idle the
clock tree, the free registers' clock pins and the leakage make the standard cells' power; the
leakage of combinational cells was 0.52 mW of the 3.75 mW. ``scripts/eco.tcl`` (commit 6ec3c08)
gained a last leakage step, LVT logic to RVT under the same 60 ps setup guard as the SLVT step.
A first try of it on the fifth pass had left setup and hold misses that no cell of its round lay
on, because a slower cell's input pin slows the driver of a net it loads; so a cell of this step
also goes back when it loads a net of a path that the round broke. Two trials on copies of this
pass's routed database, outside the build, compared the guard: at 60 ps the round took 14,912
cells and 1,442 went back (13,481 kept), at 30 ps it took 17,090 and 3,825 went back (13,267
kept), both with setup and hold unchanged, so the step keeps 60 ps. On the first trial's
database ``make power`` read 27.82 mW, idle 12.8% and half load 59.0%.

``make views`` then ran the ECO stage again on the routed database (00:20 to 00:34), and ``make
signoff`` (00:34 to 01:03) with the new views already in ``views/``::

   [INFO FLW-0932] Swapped 13481 logic cells from LVT to RVT for leakage.
   [INFO FLW-0951] End: setup WNS 7.6 ps (0 endpoints), hold WNS 6.4 ps (0), slew 12, capacitance 0

   SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record

``record`` wrote ``runs/signoff.csv`` in that run. A run with ``--only record`` cannot compare
it (``error run: the checks that ran gave no figure``), so the whole command ran again on the
same build (``signoff run signoff/funen_mci.toml -j 8 --out build/signoff/full2``)::

   SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels

with ``record`` matching 21 of 21 figures and ``rebuilt`` all 8 views.

Every own check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the RVT step
     - First sign-off
   * - Setup and hold (sign-off, both modes, every corner)
     - +9.5 ps and +6.4 ps
     - +9.5 ps and +6.4 ps
   * - Shift mode setup at SS
     - +585.8 ps
     - +602.2 ps
   * - Standard-cell power at SS: full, idle, half (``make power``)
     - 27.82 mW, 3.56 mW (12.8%), 16.41 mW (58.97%)
     - 28.30 mW, 3.75 mW (13.3%), 16.74 mW (59.1%)
   * - Sign-off's leakage and clock power on its workload
     - 1.40 mW and 6.25 mW
     - 1.52 mW and 6.25 mW
   * - Cells by flavour: LVT, RVT, SLVT
     - 8,955, 56,634, 1,241 (SLVT 1.9%)
     - 22,436, 43,153, 1,241
   * - Insertion and skew, routed; worst cell slew at SS; hold cells; view test
     - unchanged: 302.2 ps and 69.4 ps; 284.5 ps; 1,174 (104); at most 0.3 ps
     - 302.2 ps and 69.4 ps; 284.5 ps; 1,174 (104); at most 0.3 ps

Full load and half load now meet release 1.2's 28.5 mW and 59.0%; idle, 12.8%, still misses its
12.5% (the specification's 15% is met). The rest of the idle power is the clock: 2.40 mW of the
3.56 mW, with 0.75 mW in the flops' clock pins, among them the 88 clock buffers and 104 flops
of the pixel-clock spares that run free (see the releases note's known weaknesses).

What failed or went unchecked
-----------------------------

- Release 1.2's idle ratio is still missed: 12.8% against 12.5% with the RVT step (the
  specification's 15% is met). Full load (27.82 mW) and half load (58.97%) meet release 1.2's
  targets.
- The picture files are those of the first sign-off; the RVT step changes no shape.
- ``spare_regs`` keeps 0.2 um of the 5 um of ``make check-floorplan``; no row lies closer than
  4.6 um to its registers' centre.
- The tree's latest register keeps 0.3 ps of the late register step's 346 ps bound and 4.3 ps
  of the 350 ps cap on the placement's estimate.
- The release run (a clean clone, ``make signoff``, ``signoff run --release``) was not made.
