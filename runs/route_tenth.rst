Eighth, ninth and tenth full passes: the fabric tree, flops to RVT, views by capacitance range and the late register step
===========================================================================================================================

Three passes followed the seventh (``runs/route_seventh.rst``), each on this machine with 15
cores:

- the eighth, ``make signoff`` in the working checkout at the content of commit a207b2c: the
  seventh pass's flow with a tree below each of the five fabric gates;
- the ninth, ``make signoff`` from an empty build folder at commit cae4ee3: the eighth pass's
  flow with the ECO's step that takes scan flops from LVT to RVT (commit 75534fb);
- the tenth, in a clone of the working checkout with a build of its own, from the ninth pass's
  scanned placement: the tree stage with the late register step (``flow/clock_balance.tcl``),
  and the views with each input's capacitance range and no hold guard (commit 15b6e86).

The eighth pass's build folder was lost with the machine that ran it, so its figures below
are those written down when it ran; its pictures and logs are not kept. The ninth pass's
front end, tree, routing and final report reproduced the eighth pass's to the digit (the tree
stage's log, the router's violation counts down to 0 and the ECO's first timing), as the flow
pins its thread counts.

Eighth pass: the fabric gates' tree
-----------------------------------

The tree builder now builds a tree below each fabric gate (commit a207b2c). Its sign-off had
nothing failing: ``clocks`` and ``electrical`` passed (clock pin slew 24.1 ps at TT, against
317.7 ps on the seventh pass), and the command named the two ``signoff/pending`` rows for
them as rows to remove; ``rebuilt`` stayed open, since the views were not committed. Setup
+6.4 ps at SS (``align_next/column_select[2]`` to ``a1_chroma[123]``), hold +4.7 ps at FF
(``address/half_fraction[18]`` to ``control[35]``), port register skew 9.96 ps at most (FF,
``pix_clk``, limit 42.1 ps), IR drop 1.89% and 1.80%, no router violation after 41 minutes of
detailed routing.

Its own checks: the tree's database 351.9 ps of insertion (CLOCK FAIL, the same tree as the
seventh pass's) and 74.4 ps of skew, 302.4 ps and 69.0 ps routed; power 3.659, 16.986 and
28.841 mW at idle, half and full load (12.7% and 58.9%); 1,237 hold cells, 112 on scan
links and 65 of those on junction links; SLVT 2.3%; scan shift, known risk and the four-state
check passing; the view test failing with 323 input ports optimistic on hold by 1.0 to 1.1 ps.
Full load and the idle share still missed release 1.1's targets.

Flops from LVT to RVT
---------------------

The eighth pass's power report put most of the remaining load-independent power in the
scan flops: 10,225 of them had at least 40 ps of setup slack on every pin. The ECO's leakage
step now takes such a flop from LVT to RVT where hold keeps 10 ps, and takes a flop back
whether it launches or captures a path that then fails (commit 75534fb). The RVT flop leaks
less and loads its clock pin less. On the eighth pass's routed database (trial ``eco1``) the
step moved 10,225 flops; sequential leakage fell from 0.294 to 0.067 mW, and full load from
28.84 to 27.97 mW.

Ninth pass
----------

``make signoff`` from an empty build at commit cae4ee3, 14:09 to about 15:55 UTC on
22 December 2026, with detailed routing on 14 threads and every other stage on 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Synthesis, floorplan, placement, scan
     - 59,934 cells at synthesis (sign-off's count), as in the seventh pass
     - about 25 min from an empty build
   * - Clock tree and repair
     - as the seventh and eighth passes: 73 gates split into 323 more copies, 910 register
       buffers, 62 leaf buffers; 770 hold repairs; setup WNS +0.6 ps, hold +11.5 ps; the
       chains stitched again, 328 late junction links of 449
     - 6 min 40 s on 8 threads
   * - Global route and repair
     - no overflow; 25 hold buffers
     - 13 min 11 s
   * - Detailed route
     - 18,801, 2,433, 1,405, 38, 1, 1 and 0 violations in iterations 0 to 6; 717,060 vias
     - 22 min 37 s on 14 threads (31.8 GB peak)
   * - Final report
     - setup WNS -19.4 ps at SS on 2 endpoints, hold +7.2 ps
     - 5 min 17 s
   * - ECO
     - clock flavour step (1,353 of 1,380 clock cells to LVT), one setup round of 11 cells,
       12,349 cells from SLVT to LVT and 10,225 scan flops from LVT to RVT for leakage; setup
       WNS +6.3 ps, hold +4.6 ps; SLVT 1,533 of 65,449 cells (2.3%)
     - a few minutes, then its report and GDS
   * - Views, sign-off and own checks
     - ``SIGNOFF OPEN``: 29 passed, ``rebuilt`` open; own checks below
     - about 25 min

Sign-off (``signoff run signoff/funen_mci.toml -j 8 --record``)::

   OPEN  rebuilt      1 of 3 items passed, 0 s
     fail views/funen_mci_*.lib: 3 files are committed and 6 built: funen_mci_fast_min.lib, ...
     fail views/funen_mci.sdc: differs from build/views/funen_mci.sdc
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   ...
   SIGNOFF OPEN funen_mci (not signed off): 29 passed; open: rebuilt; not applicable: frozen,
     antenna, levels, record

Every check but ``rebuilt`` passed: setup +6.3 ps at SS (``align_next/column_select[2]`` to
``a1_chroma[123]``), hold +4.6 ps at FF (``address/half_fraction[18]`` to ``control[35]``),
shift setup +630 ps, port register skew at most 9.99 ps (FF, ``pix_clk``), clock pin slew
23.9 ps at TT, cell slew 283.6 ps at worst (SS, limit 320), IR drop 1.89% and 1.80%, 65,593
placed instances, no routing violation, LVS and DRC clean in the windows drawn, ``rtl`` with 3
of 36,126 compare points on random cycles. ``rebuilt`` is the row that keeps release 1.0's
views until a pass of release 1.1 is signed off.

Own checks of the ninth pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Ninth pass
   * - ``make clock-check``, tree's database
     - CLOCK FAIL: 351.9 ps of insertion, 74.4 ps of skew
   * - ``make clock-check``, routed after the ECO
     - 302.3 ps, 68.9 ps; port registers within -8.7 and +2.5 ps of the mean
   * - ``make power`` (idle, half, full)
     - 3.370, 16.390, 27.971 mW; 12.0% and 58.6%: POWER PASS
   * - ``make hold-buffers``
     - 1,237 hold cells, 112 on scan links (65 on junction links): HOLD PASS
   * - ``make utilization``
     - SLVT 2.3%
   * - ``make scan-shift``, ``make known-risk``, ``make xcheck-netlist``
     - pass
   * - ``make views-test``
     - FAIL with the views of the old script: 322 input ports optimistic on hold by 1.0 to
       1.1 ps (268 fill and 39 candidate ports and 14 AHB ports at SS, one fill port at FF)

Views: the input capacitance range
----------------------------------

The view test had failed on every pass of release 1.1 by up to 0.1 ps over its 1 ps bound, on
input hold, with a fixed guard of 3.5 ps at SS and 1.0 ps at FF set on release 1.0's build:
every input read about 4.5 ps optimistic at SS and 2 ps at FF before the guard. Two causes were
put forward and measured on the ninth pass's database:

- The port net's resistance, which the top does not see through a view: its RC is about 0.1 ps
  on the worst ports (``fill_next_data[6]``: about 123 ohm and 0.27 fF of wire), too small.
- The clock reconvergence credit that the block's ``-reference_pin`` input delays might give
  the checks (commit cae4ee3): measured with and without it, the credit was 0.00 ps on every
  input at every corner, and the step was reverted (commit 9721e79).

The harness's own path reports gave the cause. The top's DFFHQNx1 driving ``scan_in[15]`` took
68.7 ps through the view and 65.7 ps flat at SS. The model wrote one capacitance for each
input, the largest of its net (1.169 fF: 0.193 fF of wire and the BUFx4f input at 0.976 fF),
while the kit's cells have capacitance ranges and min analysis reads the smallest (0.709 fF
for that input, 0.902 fF in all). The views now give each input pin its net's range, from the
same extraction, as rise and fall ranges, and the hold guard is gone (commit 15b6e86).

Views from the new script on the ninth pass's database, with the harness of ``make
views-test``, view slack less flat slack on input hold (positive is optimistic):

.. list-table::
   :header-rows: 1

   * - Inputs (timed ports)
     - SS, old views (guard 3.5 ps)
     - SS, ranges, no guard
     - FF, old views (guard 1.0 ps)
     - FF, ranges, no guard
   * - fill (514)
     - -2.12 to +1.09 ps
     - +0.07 to +0.45 ps
     - -0.12 to +1.01 ps
     - +0.04 to +0.55 ps
   * - candidate (58)
     - +0.99 to +1.04 ps
     - +0.16 to +0.21 ps
     - +0.89 to +0.96 ps
     - +0.05 to +0.11 ps
   * - AHB (45)
     - -2.06 to +1.04 ps
     - 0.00 to +0.24 ps
     - -0.34 to +1.00 ps
     - +0.02 to +0.21 ps
   * - scan (16)
     - +0.54 to +1.00 ps
     - +0.16 to +0.23 ps
     - +0.33 to +0.97 ps
     - +0.05 to +0.11 ps
   * - ``out_ready`` (1)
     - -1.89 ps
     - +0.49 ps
     - +0.21 ps
     - +0.75 ps

``scripts/view_compare.tcl`` on the old views failed with 322 ports over 1.0 ps; on the new
views (SS and FF) it passed with none over. Setup through the views stayed pessimistic on every
input, by 0.0 to 0.9 ps. The outputs do not change.

The new step stops the views when it cannot read a net's capacitance (``FLW-0982``,
``FLW-0984``): while it was written, a report of a net by its handle came back empty and the
script stopped there rather than write the model's single value. Its check that the model's
value equals the net's largest (``FLW-0983``) has not been seen to fail.

The late register step
----------------------

The tree's database had read 351.9 ps of insertion at ``cand_queue``'s first table gate on the
seventh, eighth and ninth passes, 1.9 ps over the cap, while the routed clock was well inside
it. The register read 343.3 ps after the trim and 351.9 ps once two cache gates were tapped
onto its level-2 net, ``pix_clk_branch_2_8``, with stubs of about 60 um. Three attempts, each
in the tree stage on the eighth or ninth pass's scanned placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree database, latest register
     - Kept
   * - Late register buffers, gates and leaves one size up after the taps (trial ``cts11``)
     - 361.5 ps
     - no
   * - The trim's leaf and gate stages run again after the taps (trial ``cts12``)
     - 352.2 ps
     - no
   * - Each cache gate on a net of the latest register's clock path tapped again off it while
       the latest register is over 346 ps, kept only if it falls and the gate stays within
       20 ps of its aim (trial ``cts13``, ``flow/clock_balance.tcl``)
     - 345.4 ps, skew 67.9 ps: CLOCK PASS
     - yes, from the tenth pass

From the tenth pass's tree stage::

   [INFO FLW-0977] Latest register cand_queue/gen_table\[0\].gen_column\[0\].value\[30\]$_DFF_P_/CLK
     at 351.9 ps before the late register step.
   [INFO FLW-0978] Tapped cache_prev/gen_bank\[1\].bank/u_gate/u_icg from pix_clk_branch_2_8 to
     pix_clk_branch_2_1: latest register 350.1 ps (was 351.9), gate -6.4 ps off its aim.
   [INFO FLW-0978] Tapped cache_next/gen_bank\[1\].bank/u_gate/u_icg from pix_clk_branch_2_2 to
     pix_clk_branch_2_11: latest register 347.9 ps (was 350.1), gate -6.6 ps off its aim.
   [INFO FLW-0978] Tapped cache_next/gen_bank\[0\].bank/u_gate/u_icg from pix_clk_branch_2_8 to
     pix_clk_branch_2_10: latest register 346.1 ps (was 347.9), gate -0.1 ps off its aim.
   [INFO FLW-0978] Tapped cache_prev/gen_bank\[0\].bank/u_gate/u_icg from pix_clk_branch_2_2 to
     pix_clk_branch_2_0: latest register 345.5 ps (was 346.1), gate -0.8 ps off its aim.
   [INFO FLW-0981] Late register step: 4 cache gates tapped again; latest register
     align_prev/bank_word\[214\]$_DFF_P_/CLK at 345.5 ps (bound 346.0 ps).

The step's bound of 346 ps leaves 4 ps for the repair and detailed placement after the taps;
the tree's database then read 345.4 ps.

The slew step of the ECO
------------------------

The tenth pass's final report, on its first ECO, left two pins over the 320 ps slew limit at SS
(``align_next/_11323_/B1`` and ``_12212_/B2``, 327.3 ps), on a 107 um net of 35 fF driven by an
AO21x2_R; the ninth pass had none. The ECO changes threshold voltages only, so its new slew step
takes the driver of each pin over the limit one flavour faster (RVT to LVT, LVT to SLVT) where
its hold keeps 10 ps and SLVT stays under its share (commit 90ef81a). On the tenth pass's
routed database (trial ``eco2``) it swapped that one driver to LVT and left no pin over, with
setup and hold unchanged; the pass's ECO was then run again with it. Its check that the
violating pins were read (``FLW-0985``) has not been seen to fail.

Tenth pass
----------

A clone of the working checkout with a build folder of its own, seeded with the ninth pass's
front end and scanned placement (identical inputs, so their stamps held), ran ``make
global-route`` and then ``make signoff`` at commit 90ef81a, on 22 December 2026 (UTC). Its
first detailed route was stopped by the kernel for memory at 15:32, while the ninth pass's
sign-off ran beside it, and ran again alone from 15:50; its first ECO, without the slew step,
was stopped in the views stage at 16:30 and the stage ran again with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Clock tree and repair
     - the late register step moved 4 cache gates; 809 hold repairs; setup WNS +1.7 ps, hold
       +11.7 ps; chains stitched again, 336 late junction links of 449
     - 9 min 34 s on 8 threads
   * - Global route and repair
     - no overflow, 828,900 um; 21 hold buffers
     - 19 min 8 s
   * - Detailed route
     - 19,111, 2,370, 1,496, 27, 6, 6 and 0 violations in iterations 0 to 6; 707,618 um of
       wire and 720,596 vias
     - 23 min 10 s on 14 threads (31.5 GB peak)
   * - Final report
     - setup WNS -14.8 ps at SS on 7 endpoints, hold +9.2 ps, 2 slew misses
     - 5 min 14 s
   * - ECO
     - clock flavour step (1,321 of 1,380 clock cells to LVT), one setup round of 33 cells,
       12,344 cells from SLVT to LVT and 10,161 scan flops from LVT to RVT for leakage, one
       driver to LVT for slew; setup WNS +8.8 ps, hold +8.3 ps, no slew miss; SLVT 1,557 of
       65,486 cells (2.4%)
     - a few minutes, then its report and GDS
   * - Views, sign-off and own checks
     - every sign-off check passed (below); own checks all pass
     - about 25 min

Sign-off in the clone (``signoff run signoff/funen_mci.toml -j 8 --record``)::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   OPEN  rebuilt      1 of 3 items passed, 0 s
   FAIL  electrical   13 of 14 items passed, 133 s
     fail pending/*: nothing fails under the pending row funen_mci:electrical: remove the row
   FAIL  clocks       16 of 17 items passed, 612 s
     fail pending/*: nothing fails under the pending row funen_mci:clocks: remove the row
   SIGNOFF FAIL funen_mci (not signed off): 26 passed; failed: clocks, electrical; open: rebuilt;
     not applicable: lock, frozen, antenna, levels, record

The clone's ``signoff/pending`` still had the seventh pass's rows for clock slew and cell slew
at the fabric gates, so ``electrical`` and ``clocks`` failed only because nothing failed under
them; ``rebuilt`` was open because the views were not yet committed, and ``lock`` was not
compared because the clone did not lie beside the lock. Every other check passed. The rows
were taken out and the views committed in commit 705181b. A clean build of that commit
(``runs/release_1_1.rst``) did not reproduce this pass from the global route on, so its views
differ from these, and release 1.1 was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Ninth pass
     - Release 1.0
   * - Setup, SS (sign-off)
     - +9.2 ps, ``sequencer/entry[0]`` to ``address/stage0_offsets[75]``
     - +6.3 ps
     - +7.6 ps
   * - Hold, FF (sign-off)
     - +8.3 ps, ``align_next/bank_word[13]`` to ``bank_word[474]/SI``, a scan link
     - +4.6 ps
     - +6.4 ps
   * - Shift mode setup, SS
     - +622 ps
     - +630 ps
     - met
   * - Port register skew (sign-off, limit 42.1 ps)
     - 8.3 ps (SS, ``pix_clk``)
     - 9.99 ps (FF)
     - 12.7 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 23.4 ps
     - 23.9 ps
     - 25.8 ps
   * - Worst cell slew (limit 320 ps)
     - 291.0 ps at SS
     - 283.6 ps
     - 264.4 ps
   * - Static IR drop, VDD and VSS
     - 1.89% and 1.80%
     - 1.89% and 1.80%
     - 1.89% and 1.80%
   * - Instances (``placed_cells``)
     - 65,630
     - 65,593
     - 72,275
   * - ``make clock-check``, tree's database
     - 345.4 ps, 67.9 ps: CLOCK PASS
     - 351.9 ps, 74.4 ps: CLOCK FAIL
     - 348.5 ps, 69.6 ps
   * - ``make clock-check``, routed after the ECO
     - 301.0 ps, 66.4 ps; port registers within -9.4 and +6.1 ps of the mean
     - 302.3 ps, 68.9 ps
     - 296.3 ps, 67.0 ps
   * - ``make power`` (idle, half, full)
     - 3.395, 16.435, 28.034 mW; 12.1% and 58.6%
     - 3.370, 16.390, 27.971 mW; 12.0% and 58.6%
     - 4.02, 17.53, 29.56 mW; 13.6% and 59.3%
   * - ``make hold-buffers``
     - 1,237 hold cells, 118 on scan links (66 on junction links)
     - 1,237, 112 (65)
     - 6,829, 4,408
   * - ``make utilization``
     - SLVT 2.4%
     - 2.3%
     - 1.3%
   * - ``make views-test``
     - PASS: no port over 1.0 ps; input hold at most 0.7 ps optimistic (fill at SS,
       ``out_ready`` at FF), setup pessimistic everywhere
     - FAIL (old views), 322 ports at 1.0 to 1.1 ps
     - not comparable
   * - ``make scan-shift``, ``make known-risk``, ``make xcheck-netlist``
     - pass
     - pass
     - pass

Against the ninth pass, full load rose by 0.06 mW and hold at the end improved from +4.6 to
+8.3 ps. The tree, its hold repair, the routing and the ECO's swaps all differ between the two
passes, and the share of each in these changes was not measured. The routed insertion and skew
changed little, since the ECO's clock flavour step sets them.

Pictures
--------

.. image:: route_tenth_layout.png
   :alt: Routed layout of the tenth pass without the M8 and M9 grid

.. image:: route_tenth_placement.png
   :alt: Placement by unit of the tenth pass with the pixel clock trunk and H stages

Worst paths of the tenth pass
-----------------------------

``make paths`` on the ECO's database with its extraction, setup at SS::

   rank  slack  launch  capture   data  startpoint -> endpoint
      1    9.2   286.9    242.1  753.8  sequencer/entry[0] -> address/stage0_offsets[75]
      2    9.7   286.9    253.8  760.1  config_sync/cfg[42] -> gen_lane[0].interpolation/next_i1[30]
      3    9.7   286.9    248.6  757.4  config_sync/cfg[42] -> gen_lane[0].interpolation/next_i1[31]

Hold at FF::

   rank  slack  launch  capture  data  startpoint -> endpoint
      1    8.3   172.9    205.9  43.2  align_next/bank_word[13] -> align_next/bank_word[474]/SI
      2    8.5   167.5    203.2  37.4  align_next/capture_fy[1] -> align_next/a1_fy[1]
      3    8.9   167.1    198.4  40.7  address/stage0_offsets[52] -> address/half_fraction[14]/SI
      4    9.0   170.9    192.8  78.5  cache_prev/gen_bank[3].bank_ce -> cache_prev bank 3 ce_in

The setup paths are the sequencer's entry register and the configuration word, each launched
about 40 ps after its capture across the candidate queue's select tree or the interpolators'
coefficients, as in release 1.0. The first hold path is a junction link between two tree groups
(chain 1, position 137 in ``scan_chains_junctions.tsv``, 0.6 ps late in the tree stage's
estimate), which on the routed database after the ECO captures 33 ps after it launches.

What was not run or not met
---------------------------

- The eighth pass's records were lost with its machine: its figures above are those written
  down when it ran.
- The tenth pass's sign-off in its clone did not compare the lock and failed on two stale
  pending rows. The clean build of commit 705181b compared the lock and passed every check
  but ``rebuilt``, on a routed database that differs from this pass's
  (``runs/release_1_1.rst``).
- ``FLW-0983`` (views) and ``FLW-0985`` (ECO slew step) have not been seen to fail.
- The view test compares SS and FF only; the TT views are built the same way and not compared.
