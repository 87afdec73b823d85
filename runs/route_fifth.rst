Fifth full pass: the flow's pixel clock tree, routed and signed off
===================================================================

The fifth pass is ``make signoff`` in a fresh clone of commit 506e3d1, which holds the pixel
clock tree that the flow builds itself (``cts_fifth``) and the port buffer after each
``scan_out`` gate. The RTL is that of commit 6e497a1. Synthesis, floorplan and placement have
the same inputs as the fourth pass, so their results were copied from that pass's build, and
the content stamps let ``make`` start at scan. Everything from scan to the sign-off ran in this
pass. The views, path reports, view test and pictures were then made again with the scripts
of commit 89d24a3, and sign-off was run again on the same build at commit 54cd985, with the
pending list cleared of the rows that nothing failed under. Last, the ECO stage was run again
on the same routed database with the leakage step of commit 75803f4, and ``make signoff`` at
commit 3ba0322 rebuilt the views and ran the sign-off and the own checks on its result
(``eco_leakage``, at the end). That database is the final one.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Scan
     - 15 chains of 730 or 731 flops and one of 308; ``scan_en`` drives 11,354 pins through
       1,169 leaf and 65 branch buffers
     - about 5 min
   * - Clock tree and repair
     - 76 gates split into 868 more copies, 324 scan enable leaves for their SE pins, 598
       free registers behind 67 group buffers, 73 leaf buffers of 1 to 24 loads; 6,045 hold
       buffers; setup WNS +0.9 ps, hold WNS +14.3 ps; 22,728 um2 (55%)
     - 10.0 min on 8 threads
   * - Global route and repair
     - no overflow, 815,080 um; ``repair_design`` found 1,249 slew violations, resized 871
       cells and inserted 1,482 buffers (19 min); setup repair took WNS at SS from -23.2 ps
       to +0.15 ps; 170 hold buffers; 23,389 um2 (57%)
     - 38.1 min on 8 threads
   * - Detailed route
     - 18,068, 2,537, 1,609, 62, 3, 2, 2 and 0 violations in iterations 0 to 7;
       689,608 um of wire and 741,587 vias
     - 58.3 min on 14 threads (30 GB peak)
   * - Final report (flow's extraction)
     - setup WNS -39.1 ps at SS on 15 endpoints (TNS -253.1 ps), hold WNS +4.9 ps at FF, no
       slew or capacitance miss
     - 9.7 min
   * - ECO
     - 48 cells to SLVT: setup WNS +18.0 ps, hold +4.9 ps; SLVT 15,147 of 71,085 cells
       (21.3%)
     - about 12 min with its report and GDS

Scan to sign-off took 2 h 48 min (``make signoff`` exited 2 on the stale pending rows and the
power check). Against the fourth pass, the new tree routed in about half the time (58 against
111 minutes) with 9% less wire, and left 6,215 hold buffers against 10,556.

The clock
---------

``make clock-check`` on the tree's database (placement parasitics) and on the routed,
extracted one::

   clock-tree database   insertion delay 334.8 ps (late), limit 350.0 ps
                         skew            72.9 ps, limit 80.0 ps
   routed, extracted     insertion delay 286.2 ps (late), limit 350.0 ps
                         skew            76.4 ps, limit 80.0 ps
                         port registers within -16.3 and +10.8 ps of the mean

Sign-off's clocks check: pixel clock mean arrival 243.3 ps at SS, 195.9 ps at TT and
171.8 ps at FF, port register skew 19.5 ps against 42.1 ps (none of 683 registers over),
clock pin slew 31.3 ps against 60 ps at TT (none of 11,270 pins over). In the fourth pass the
figures were 469.1 ps, 179.6 ps, 59.5 ps and 83.2 ps.

The skew is 3.6 ps inside its cap. The earliest registers are ``align_prev`` and
``align_next`` read capture registers (194 ps routed) and the latest a ``gen_lane[2]`` group
(286 ps), which is the spread of loads on the last three stages that ``cts_fifth`` describes.

Sign-off
--------

``signoff run signoff/funen_mci.toml -j 8 --record`` on the ECO's result, first inside
``make signoff``::

   SIGNOFF FAIL funen_mci (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both failures were the pending rows of the fourth pass: every item under them passed
(``nothing fails under the pending row funen_mci:clocks: remove the row``). With those rows
removed, the views committed and their ``[[rebuilt]]`` entries added, sign-off was run again on
the same build at commit 54cd985 (``runs/signoff.csv`` is recorded from it)::

   SIGNOFF PASS funen_mci: 29 passed; not applicable: lock, frozen, antenna, levels, record

The only row left in ``signoff/pending`` is the project's own power check, below, so the
block is not signed off. The figures in the table below are those of this run, before the
leakage ECO; ``runs/signoff.csv`` now holds the final run's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +18.0 ps at SS (``gen_lane[3].matching/prev_step[4]`` to ``prev_s[23]``), hold
       +8.5 ps at FF (``fill_next/port_word[78]`` to ``skid_word[78]``); met at every corner
       in ``func`` and ``shift``
   * - clocks
     - port register skew 19.5 ps (at most 42.1 ps), clock pin slew 31.3 ps at TT (at most
       60 ps)
   * - electrical
     - no slew or capacitance miss at any corner (worst slew 297.1 ps at SS against 320 ps),
       every port buffered
   * - routing, lvs
     - 0 violations, 0 shorts, 0 of 73,978 signal nets open; no database shape missing from
       the GDS
   * - drc
     - nothing in the 90 of 450 windows that the deck ran on (41,069 markers in 16 rules that
       stock blocks break too, not judged)
   * - ir
     - 2.06% on VDD, 1.82% on VSS (at most 3%), both at ``clock_branch_3_13``
   * - power
     - 86.86 mW on ``test=workload`` at SS, of which 55.16 mW is the macros' estimate

The project's own checks on the same database (``build/own_checks.log``)::

   XCHECK PASS
   CLOCK PASS (both databases, figures above)
   idle/full 22.8% (limit 15%)
   half/full 63.6% (limit 60%)
   POWER FAIL
   SCAN PASS
   SLVT share 21.3% of cells, limit 35.0%
   UTIL PASS

The view test (``make views-test``) passed. The Liberty views are optimistic against flat
timing of the netlist and SPEF by up to 38.7 ps on input setup at SS and 14.2 ps on output
hold at FF, because the model's arcs carry no OCV derate, and a top must therefore be signed
off flat.

Idle power
----------

The power check fails. The standard cells take 7.40 mW at idle, 20.66 mW at half load and
32.49 mW at full load, against 4.3, 19.9 and 34.2 mW in the fourth pass. The clock group of
the idle report grew from 1.59 mW to 4.68 mW. Per cell kind, from a report of the clock cells'
power on the idle activity::

   leaf buffers (73 BUFx16f SLVT)   2.12 mW   0.83 internal, 1.27 switching of the leaf nets
   clock gates (952 ICGx5 SLVT)     1.37 mW   1.05 internal, 0.31 leakage
   trunk and H stages (23)          0.56 mW
   free register group buffers      0.50 mW

At idle every gate is off, yet each of the 952 gates takes a clock edge every cycle, and the
73 leaf nets that carry those edges to them run across the whole core. In the fourth pass's
tree the 84 gates sat at the top of their branches, so a gate that was off stopped its whole
branch. Full load fell by 1.7 mW, since the new tree has less wire below the gates.

A first attempt at the cause was tried at the tree stage only, not routed (branch trial
``tree_branch``): each gate copied once for each of the 64 regions of the grid, each copy hung
on the H stage above the leaves and driving its region's registers through buffers of at most
16 registers, so that a gate that is off stops its buffers too. It gave 362 gates and 895
buffers behind them, and on the tree's database 360.4 ps of insertion and 100.8 ps of skew
(both over their caps) with 5,452 hold buffers. The delays of the last three stages followed
their loads: H stage buffers 43 to 81 ps, gates 26 to 47 ps, buffers behind the gates 14 to
32 ps. Its idle power is in the table below, on the tree's netlist without parasitics against
the fifth pass's own tree's netlist the same way.

.. list-table::
   :header-rows: 1

   * - Netlist, no parasitics
     - Idle
     - Half
     - Full
     - Idle share
     - Half share
   * - Fifth pass, tree stage
     - 6.63 mW
     - 17.07 mW
     - 26.83 mW
     - 24.7%
     - 63.6%
   * - Gates on the H stage, tree stage
     - 5.17 mW
     - 16.21 mW
     - 26.77 mW
     - 19.3%
     - 60.6%

A trim of that tree, which sized each gate and each buffer behind it one step per round
toward the mean register arrival (``clock_trim``), swung about 290 gates and 730 buffers back
and forth in each of its four rounds and ended at 377.6 ps and 122.0 ps, worse than without
it. A step per round overshoots the 4 ps window, and a gate and its buffers were corrected for
the same error in the same round. Neither the tree change nor the trim is in the flow.

Leakage is the other half of idle power: SLVT logic takes 0.75 mW of the 1.50 mW that the
standard cells leak at SS, the SLVT clock gates 0.29 mW and the LVT flops 0.30 mW. Two
threshold swaps by slack on the routed database were tried as ECO rounds (``eco_leakage``), on
a copy of this pass's database with its extraction. A swap needs no new routing.

.. list-table::
   :header-rows: 1

   * - Swap
     - Cells
     - SLVT share
     - Setup, hold (flow's extraction)
     - Idle, half, full
     - Idle share, half share
   * - None (this pass)
     - 
     - 21.3%
     - +18.0 ps, +4.9 ps
     - 7.40, 20.66, 32.49 mW
     - 22.8%, 63.6%
   * - SLVT to LVT and LVT to RVT, flops too, at 60 ps of setup slack
     - 39,415
     - 3.3%
     - +5.0 ps, -1.1 ps (1 endpoint), 15 slew misses
     - 5.54, 18.00, 28.88 mW
     - 19.2%, 62.3%
   * - SLVT to LVT, logic only, at 60 ps of setup slack
     - 13,483
     - 2.3%
     - +11.7 ps, +4.1 ps
     - 6.06, 18.99, 30.29 mW
     - 20.0%, 62.7%

The first swap broke hold and slew on paths where none of its reverted cells lay: a slower
cell's input load slows its driver on another path, and a flop of another flavour changes the
clock pin load of its leaf, which moves its neighbours' clock. The second keeps flops,
goes one step only, keeps cells whose output edge is over 180 ps, and ends with the ECO's
setup and hold rounds again (its guard on clock cells missed the tree's buffers, see the
leakage ECO below). It is now the ECO's last step (``scripts/eco.tcl``).
Both swaps leave the ratios over their limits, so the tree has to change as well. Adding the
savings of the gates on the H stage (1.46 mW at idle, 0.86 mW at half load, on netlists
without parasitics) to the second swap gives an estimate of 15.2% and 60.0%, at the limits
and not under them. The measures left are LVT clock gates (their leakage is 0.29 mW at idle)
and clock gates for the status and configuration registers, which run free and take about
0.8 mW at idle; the second changes the RTL, which this power report gives the reason for.

Scan links and hold
-------------------

Of the 6,045 hold buffers of the tree stage most are on scan links. With ideal clocks at FF
(the scanned placement, before the tree), 3,885 of the 11,270 scan inputs have 12 to 16 ps of
hold slack and 501 have under 14 ps: a flop's clock-to-QN at FF is about 26 ps, against the
scan input's hold of 2 to 3 ps, the specification's 10 ps hold uncertainty and the flow's
15 ps repair margin. A link whose capturing flop is clocked a few ps after its launching flop
then takes a buffer. Two changes would cut them: order each cluster's chain by clock arrival,
latest first, so that no link captures later than it launches, and give repair a delay cell
(the kit's HB cells, which the platform bars with ``*xp*``) so that a link takes one cell in
place of a string. Neither is in this pass.

Worst paths
-----------

``make paths`` on the ECO's database with its extraction, before the leakage step, setup at
SS::

   rank  slack  launch  capture   data  startpoint -> endpoint
      1   18.0   276.0    214.9  733.6  gen_lane[3].matching/prev_step[4] -> prev_s[23]
    2-3   21.4   249.7    217.6  757.2  sequencer/entry[0] -> address/stage0_offsets[52], [55]
    4-9   22.0   272.0    192.7  662.1  fill_prev_valid -> fill_prev/port_gate copies 11 to 15, ENA
     10   28.0   258.2    209.0  722.1  align_next/column_select[6] -> a1_chroma[206]

Hold at FF::

   rank  slack  launch  capture  data  startpoint -> endpoint
      1    8.5   163.9    200.9  43.3  fill_next/port_word[78] -> skid_word[78]
      2    9.0   159.2    198.5  54.8  align_next/d_patch[849] -> gen_lane[3].matching/next_d[19]
    3-5    9.6   ...                   scan links in cand_queue, cache_prev, align_next
   7, 8   11.3   163.4    200.7  46.1  fill_next/port_word[129], [149] -> skid_word
      9   11.4   159.4    194.5  62.5  scan_in[1] -> fill_next/write_word[100]/SI
     10   11.4   153.9    170.1  83.7  cache_next bank 2 address -> macro addr_in[2] (55 ps hold)

The setup paths launch 40 to 80 ps after they capture: each launching register sits on a
later leaf than its capturing one (the lane's ``prev_step`` registers, the sequencer's entry,
``column_select``), so skew costs them more than any one cell. The next step on them is the
tree's balance, not the logic. The ``fill_prev_valid`` paths are the 460 ps input budget, four
cells and the gate copies' enables spread over the fill port's area. The hold paths are short
links whose capture clock is 35 to 40 ps later than the launch; they meet hold with 8.5 ps and
need nothing.

Pictures
--------

``runs/layout.png`` is the final routed GDS without the M8 and M9 grid (``make gds-image``);
``runs/placement.png`` is the final placement coloured by unit, with the trunk and the three H
stages (``make placement-image``). Both come from the final database; the leakage step
changed no geometry.

Not run
-------

- The fault entries that need the layout (``release = true``) run only in a release run,
  which this was not. ``halfload_double_rate`` cannot show its fault while ``make power``
  already fails without it.
- ``lock`` does not apply in the clone, which has no copy of the locked limits beside it;
  in the working tree it passes.

The leakage ECO (``eco_leakage``)
---------------------------------

The ECO stage of commit 75803f4 ran on the routed database of this pass, and its final report,
GDS, views and sign-off followed (``make signoff`` at commit 3ba0322, 41 min for the views,
sign-off and own checks)::

   Setup round 1, 48 cells swapped: setup WNS 18.0 ps (0 endpoints), hold WNS 4.9 ps (0)
   Leakage round 1, 13663 cells slower, 246 back: setup WNS 11.7 ps (0 endpoints), hold WNS 4.1 ps (0)
   Leakage round 2, 75 cells slower, 9 back: setup WNS 11.7 ps (0 endpoints), hold WNS 4.1 ps (0)
   Swapped 13483 cells from SLVT to LVT for leakage.
   End: setup WNS 11.7 ps (0 endpoints), hold WNS 4.1 ps (0), slew 0, capacitance 0

   SIGNOFF PASS funen_mci: 29 passed; not applicable: lock, frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the leakage step
     - After it
   * - Setup at SS, sign-off
     - +18.0 ps
     - +11.7 ps (``gen_lane[1].matching/prev_step[6]`` to ``prev_s[35]``)
   * - Hold at FF, sign-off
     - +8.5 ps
     - +5.7 ps (``fill_next/port_word[78]`` to ``skid_word[78]``)
   * - Pixel clock insertion and skew, routed (``make clock-check``)
     - 286.2 ps, 76.4 ps
     - 290.7 ps, 75.8 ps
   * - Port register skew, clock pin slew at TT (sign-off)
     - 19.5 ps, 31.3 ps
     - 15.5 ps, 31.4 ps
   * - IR drop, VDD and VSS
     - 2.06%, 1.82%
     - 1.99%, 1.80%
   * - SLVT share
     - 21.3%
     - 2.3%
   * - Standard cells at idle, half and full load
     - 7.40, 20.66, 32.49 mW
     - 6.06, 18.99, 30.29 mW
   * - Idle and half load against full
     - 22.8%, 63.6%
     - 20.0%, 62.7% (the power check fails)
   * - Sign-off's power on the workload, macros included
     - 86.86 mW
     - 84.72 mW

The step's guard on clock cells did not work in this run: the timing graph's clock marks,
which it read, were false on the pixel tree's buffers, and 127 of its 163 trunk, H stage, leaf
and group buffers went from SLVT to LVT with the logic. That is why insertion rose by 4.5 ps
and hold fell by 2.8 ps. Every check still passed, but the step did not do what its comment
said. Commit eb13417 finds the clock cells from the clock ports instead; on a copy of the same
database it moved 13,264 logic cells and none of the tree (setup +10.4 ps, hold +4.9 ps on the
flow's extraction). That version has not been through a pass.

The worst paths after the step are the lane's ``prev_step`` and ``align_next`` ``d_patch``
paths at +11.7 to +16.3 ps at SS, and the ``fill_next`` skid and port registers and two scan
links at +5.7 to +9.4 ps at FF; the view test gave the same classes and optimism as before
(up to 38.6 ps on input setup at SS and 15.5 ps on output hold at FF).
