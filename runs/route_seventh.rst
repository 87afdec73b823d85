Seventh full pass: gated status registers, chains by clock arrival and delay cells for hold
===========================================================================================

The seventh pass is ``make signoff`` in the working checkout, from an empty build folder, with
the three changes of release 1.1 in the flow: clock gates on the status and configuration
registers (commit 8fd656f), the scan chains stitched again by clock arrival in the tree stage
with the kit's delay cells for hold repair and a hold margin of 12 ps (commit 2dceb29), and
the views with derated, slew-dependent arcs (commit cd353c8). The first start stopped in the
tree stage on the new fabric gates (``FLW-0962``, the trim took every gate in the block); the
trim now takes the pixel clock's gates only (commit 0adcff6), and the pass went on from the
scanned placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Synthesis, floorplan, placement
     - 59,934 cells at synthesis (sign-off's count; 61,076 in release 1.0), 20,320 um2 (20,433);
       91 clock gates in place of 84
     - 48 min from an empty build
   * - Scan
     - 15 chains of 730 or 731 flops and one of 308 as stitched; ``scan_en`` drives 11,361 pins
       through 1,154 leaf and 66 branch buffers
     - under 1 min
   * - Clock tree and repair
     - 73 gates split into 323 more copies, 910 register buffers, 475 free registers behind 42
       register buffers and 19 group buffers, 62 leaf buffers; chains stitched again by arrival;
       1,135 hold misses, 854 repairs (957 delay cells); setup WNS +0.6 ps, hold WNS +11.5 ps
     - 16.5 min on 8 threads
   * - Global route and repair
     - no overflow, 823,906 um; ``repair_design`` found 1,139 slew violations, resized 787
       cells and inserted 1,438 buffers; setup repair took WNS at SS from -57.5 ps (50
       endpoints) to +0.3 ps; 124 hold repairs (51 cells)
     - 30.2 min on 8 threads
   * - Detailed route
     - 18,985, 2,414, 1,471, 77, 1, 1 and 0 violations in iterations 0 to 6; 703,646 um of wire
       and 717,976 vias
     - 54.8 min on 14 threads (31 GB peak)
   * - Final report (flow's extraction)
     - setup WNS -17.4 ps at SS on 10 endpoints, hold WNS +5.4 ps at FF, 168 slew misses
     - 10.2 min
   * - ECO
     - clock flavour step, one setup round of 38 cells to SLVT, leakage step of 12,749 cells to
       LVT (397 back); setup WNS +6.6 ps, hold +4.4 ps, the 168 slew misses untouched; SLVT
       1,561 of 65,591 cells (2.4%)
     - about 12 min, and 11 min for its report and GDS
   * - Views, sign-off and own checks
     - ``SIGNOFF FAIL``: 27 passed, failed ``clocks``, ``electrical`` and ``rebuilt``; own checks
       below
     - about 55 min

The first start of the tree stage (02:09 UTC) stopped as above; the stages from the tree on ran
from 02:09 to 05:00 UTC. While the own checks ran, the fix of the fabric tree (below) was
committed, and ``make pictures``, which depends on the final database, started the tree stage
again in the same build. The pass's pictures were therefore drawn from a copy of its final
database and GDS, and its records from copies of its logs and reports.

Pictures
--------

.. image:: route_seventh_layout.png
   :alt: Routed layout of the seventh pass without the M8 and M9 grid

.. image:: route_seventh_placement.png
   :alt: Placement by unit of the seventh pass with the pixel clock trunk and H stages

Sign-off
--------

``signoff run signoff/funen_mci.toml -j 8 --record`` on the final database::

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 168 pins over; worst config_sync/held_fab[49]$_SDFF_PN0_/CLK 0.4007 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 317.69 ps (at most 60), config_sync/held_fab[49]$_SDFF_PN0_/CLK; 274 of 11270 pins over
   FAIL  rebuilt      1 of 3 items passed
     fail views/funen_mci_*.lib: 3 files are committed and 6 built
   SIGNOFF FAIL funen_mci (not signed off): 27 passed; failed: clocks, electrical, rebuilt;
     not applicable: frozen, antenna, levels, record

Every other check passes, among them ``slack`` (setup +8.4 ps, hold +4.4 ps), ``crossings``,
``equiv`` and ``rtl`` with the new gates, ``lvs``, ``drc``, ``ir`` (1.89% and 1.80%) and ``mutants``.
The two misses have one cause. The tree builder was given ``fab_clk`` alone
(``cts::set_clock_nets``), and it builds a tree below a gate only when the gate's output net is
named too, so the five new fabric gates drove their 32 to 83 registers directly. The fabric
gates' output nets are now named (commit a207b2c); on this pass's scanned placement the tree
stage then built all five, and the worst clock pin slew at SS on the placement's estimate was
61.2 ps (trial ``cts8``). ``rebuilt`` fails because the views were not committed from this
pass: ``views/`` keeps release 1.0's, and the figures that ``--record`` wrote were not kept in
``runs/signoff.csv``, which stays release 1.0's record.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Seventh pass
     - Release 1.0
   * - ``make clock-check``, tree's database
     - CLOCK FAIL: insertion 351.9 ps, skew 74.4 ps
     - 348.5 ps, 69.6 ps
   * - ``make clock-check``, routed after the ECO
     - 302.2 ps, 68.5 ps, port registers within -7.6 and +2.7 ps of the mean
     - 296.3 ps, 67.0 ps
   * - ``make power`` (idle, half, full)
     - 3.666, 16.997, 28.860 mW; 12.7% and 58.9%
     - 4.02, 17.53, 29.56 mW; 13.6% and 59.3%
   * - ``make hold-buffers``
     - 1,325 hold cells, 211 on scan links (65 on junction links)
     - 6,829, 4,408
   * - ``make scan-shift``
     - SCAN PASS, all 16 chains in the new order
     - pass
   * - ``make utilization``
     - SLVT 2.4% of 65,591 cells
     - 1.3% of 72,131
   * - ``make views-test``
     - FAIL: 318 ports optimistic by 1.0 to 1.1 ps, all on input hold (276 fill ports and 40
       candidate ports at SS)
     - not comparable (earlier views)
   * - ``make xcheck-netlist``, ``make known-risk``
     - pass
     - pass

The tree's database reads 351.9 ps at the latest register (``cand_queue/gen_table[0]``), 1.9 ps
over the cap, on the placement's estimate and before the ECO's flavour step; the trim balances
the groups' mean arrivals (299.1 to 341.6 ps after it) and does not bound the latest register
of a group. Release 1.0's tree read 1.5 ps under the cap on its own placement. The routed clock
is well inside both caps.

The view test's input hold guard (3.5 ps at SS, 1.0 ps at FF) was set on release 1.0's build,
where it left every port at or under 1.0 ps of optimism; on this build the same ports sit at
1.0 to 1.1 ps. The guard is a fixed number where it should follow from the block's own port
nets.

Power
-----

The standard cells at full load fell by 0.70 mW. The hold cells took 0.51 mW of it
(combinational 11.742 to 11.233 mW), and the gated status and configuration registers and the
tree about 0.2 mW (sequential 11.263 to 11.162 mW, clock 6.559 to 6.467 mW). The 0.8 mW that
the fifth pass's report gave the free-running registers was measured before the sixth pass's
LVT clock cells and before its gates were merged a region, and was an upper bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 target
     - Seventh pass
     - Release 1.0
   * - Hold cells in the final database (scan links)
     - at most 2,500 (1,000)
     - 1,325 (211)
     - 6,829 (4,408)
   * - Instances after the ECO (sign-off's ``placed_cells``)
     - at most 69,500
     - 65,735
     - 72,275
   * - Standard-cell power at full load, SS
     - at most 28.5 mW
     - 28.86 mW, missed
     - 29.56 mW
   * - Idle and half load, share of full load
     - at most 12.5% and 59.0%
     - 12.7%, missed, and 58.9%
     - 13.6% and 59.3%
   * - Every specification target
     - met at sign-off
     - clock pin slew and cell slew missed at the fabric gates; tree database insertion 1.9 ps
       over
     - met

Worst paths
-----------

``make paths`` on the ECO's database with its extraction, setup at SS::

   rank  slack  launch  capture   data  startpoint -> endpoint
   1, 2    8.4   297.1    245.6  747.6  sequencer/entry[0] -> address/stage0_offsets[77], [6]
      3    9.0   282.1    255.1  785.1  align_prev/column_select[1] -> align_prev/a1_chroma[38]
   4, 5   10.8   297.1    245.6  745.9  sequencer/entry[0] -> address/stage0_offsets[75], [31]

Hold at FF::

   rank  slack  launch  capture  data  startpoint -> endpoint
      1    4.4   168.4    200.1  37.2  address/half_fraction[18] -> address/control[35]
      2    4.9   168.2    200.1  37.8  address/half_fraction[39] -> address/control[74]
      3    5.2    71.1    154.9 109.4  regs/landing_data[7] -> regs/shadow[60]
      4    5.3   165.7    180.4  75.7  fill_prev/write_word[42] -> cache_prev bank 0 wd_in[42]

The setup paths are those of release 1.0: the sequencer's entry register launches 50 ps after
its captures, across the candidate queue's select tree. The first two hold paths are single
cells between registers of the address stage, captured 32 ps after they launch, and the 12 ps
margin left them at 4.4 and 4.9 ps. The next pass would look first at the latest groups of the trim, which also set both
the tree database's insertion and these hold captures.

What was not run or not met
---------------------------

- The pass is not signed off: ``clocks`` and ``electrical`` fail at the fabric gates, whose
  fix is committed but not yet through a pass.
- The tree database's insertion is 1.9 ps over the cap, and the view test fails by 0.1 ps on
  input hold.
- Full load and the idle share miss release 1.1's targets by 0.36 mW and 0.2 points.
- The release sign-off (``--release``) was not run on this build.
- One attempt at the tree database's insertion was tried and not kept: a fourth trim stage that
  takes a register buffer one size up while its latest register arrives after 345 ps. In the
  tree stage on this pass's scanned placement (trial ``cts9``) it raised no buffer, and the
  latest register still read 351.9 ps on the tree's database; why the stage found nothing to
  raise was not settled.

Scan chains by clock arrival
----------------------------

The tree stage traces the 16 chains as the scan stage stitched them, then cuts them again
from the tree's groups (a pixel register's gate copy or group buffer, a fabric register's
clock driver) in a serpentine of the groups' centres, and stitches each chain from its latest
clock arrival to its earliest, group by group. From the tree stage's log::

   [INFO FLW-0975] Scan chains stitched again by clock arrival: lengths 730 731 731 731 731
     730 731 731 731 731 730 731 731 731 731 308.
   [INFO FLW-0976] Of 11254 links, 426 join two groups; 308 of those and 0 others capture
     later than they launch.

The 308 late junction links capture 0.9 ps later than they launch on average and 24.6 ps at
most (``scan_chains_junctions.tsv`` beside the chain order file). No link inside a group
captures late.

Hold margin and delay cells
---------------------------

The margin was set from release 1.0's own databases. Hold slack at FF at every scan input of
its tree stage database (placement parasitics, clock wires as M5) and of its routed, extracted
database after the ECO, one corner loaded: the 1,844 scan inputs that the tree stage had left
between 14.5 and 17 ps lost at most 11.2 ps on the way to the routed extraction, 99% of them
under 2.4 ps, and the routed hold was +6.4 ps. A margin of 12 ps in place of 15 keeps the worst
of them at about 1 ps, and the ECO's hold round takes any miss to a slower flavour.

The three changes were first tried together on release 1.0's scanned placement, through the
tree stage and global route (trial ``cts7``, outside the build). The repair takes HB4xp67_R,
the delay cell with the most delay for its area, and the chains by arrival leave few scan
inputs under the margin:

.. list-table::
   :header-rows: 1

   * - Tree stage and global route
     - Hold misses at the tree
     - Hold cells added (tree, global route)
     - Hold cells in the database, on scan links
     - Setup WNS after global route
   * - release 1.0 (15 ps margin, BUFx2 buffers)
     - 5,220
     - 6,414, 88
     - 6,829, 4,408
     - +0.7 ps
   * - trial ``cts7`` on release 1.0's placement
     - 953
     - 835, 21
     - 1,183, 95
     - +1.5 ps
   * - seventh pass
     - 1,135
     - 957, 51
     - 1,325, 211 (65 of them on junction links)
     - +0.3 ps

The database counts are ``scripts/hold_buffers.tcl`` on the global route database (cells named
``hold*``, which include 317 that placement's repair put at the port registers in this pass and
327 in release 1.0, and a cell on a scan link feeds scan inputs only); the log's ``RSZ-0032``
counts repairs, not cells (5,276 and 132 in release 1.0, 854 and 124 in this pass).

CI
--

``.ci/run`` now runs its three legs side by side. Two runs on clean clones of the working
checkout passed in 28 min 36 s and 30 min 17 s, one on a clean clone of commit a207b2c in
30 min 34 s (flow leg 30 min 27 s, function leg 2 min 31 s, four-state leg 13 s) and one on
commit 0c1a44b in 25 min 52 s (flow leg 25 min 44 s), with the flow leg setting the time (global
placement 17 min 24 s and 20 min 1 s) and the function and four-state legs done in under
2.5 min beside it. Timestamps and samples of one global placement on release 1.0's RTL (1,218 s,
its database identical to the release's) put 907 s in its two timing-driven passes, whose
virtual repair runs on one thread (the resizer's Steiner estimates and pi reductions), 239 s in
the routability passes and 70 s in the stage reports. Only the reports could be cut without a
change of placement, so the aim of 20 minutes stays open.
