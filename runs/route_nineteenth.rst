Nineteenth full pass: the restart mend with quiet idle counts
============================================================

The nineteenth pass lays out the RTL of commit 5efb484 from synthesis in an empty build folder.
That RTL carries the restart mend of the eighteenth pass (run `route_eighteenth
<route_eighteenth.rst>`__), with the ports' idle counts advancing only in cycles in which a port
holds a start, and the ECO has a new last step for the pixel tree's skew. It ran on this machine
with 15 cores on 25 and 26 December 2026, in a checkout of its own: ``make place`` (23:43 to
00:05), ``make views`` (00:05 to 01:36), then ``make signoff`` with the views committed (commit
63cfc45) and the testbench of commit 4cf4f1b, from 01:38. The sign-off configuration and
``signoff/pending`` are as committed with this record.

The changes
-----------

- The idle count of each port now has its clock gate open only while the port drops and a
  port holds a start, or an offer clears the count. The eighteenth pass's counts ran from the
  reset, so in ``test=idle``, where no picture has started and every port drops, they took idle
  power from 3.60 to 3.70 mW (13.2% of full load). The discard flags stay on the free clock.
- ``scripts/eco_clock_skew.tcl`` ends the ECO. It writes a copy of the database, measures the
  skew with ``scripts/clock_tree.tcl`` in a session that loads the slow corner only, and, while
  the skew is over 77 ps, swaps the flavour of the clock cell at the worst pair's early sink
  (slower) or late sink (faster), keeping a swap only where the worst setup and hold slack
  hold. Run on the eighteenth pass's database, it took the skew from 86.0 to 76.8 ps with six
  swaps (``cache_next``'s bank 0 gate and two spare flops' buffers to RVT among them), with
  setup at +10.2 ps and hold at +5.2 ps as before, and ``make clock-check`` then passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Nineteenth pass
     - Seventeenth pass
   * - Synthesis to placement
     - 61,079 cells at synthesis
     - 61,091 cells
   * - Tree
     - latest register 344.8 ps on the tree stage's estimate; setup +0.7 ps and hold +10.8 ps
     - 345.9 ps; setup +0.3 ps and hold +10.6 ps
   * - Global route (one thread, 38.8 min)
     - overflow 0; repair_design 1,441 buffers; setup +0.1 ps, 17 hold buffers
     - overflow 0; 1,500 buffers; setup +4.2 ps, 25 hold buffers
   * - Detailed route (14 threads, 23.8 min)
     - 0 violations, 712,181 um
     - 0 violations, 716,433 um
   * - Threshold-voltage ECO
     - setup -6.3 to +6.3 ps, hold +5.5 to +7.0 ps, SLVT 2.6%; the skew step read 63.7 ps and
       made no swap
     - setup -22.0 to +8.0 ps, hold +6.4 to +5.4 ps, SLVT 1.9%

Sign-off
--------

With the views committed, ``make signoff`` (01:38 to 02:04) gave::

   SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record

``record`` wrote ``runs/signoff.csv`` in that run. The sign-off command then ran again on the
same build (``signoff run signoff/funen_mci.toml -j 8 --out build/signoff/full2``, 02:05 to
02:24)::

   SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels

with ``record`` matching 21 of 21 figures. ``faults`` passed on its four items, the two
whole-die rule faults among them. Sign-off's own DRC drew 90 windows and counted 42,089
markers in the 16 rules that stock blocks break. Every own check of ``make signoff`` passes:
``make xcheck`` on the netlist, ``make clock-check`` on the tree's and the routed database,
``make power``, ``make scan-shift`` (16 chains, none wrong), ``make utilization``, the
known-risk report, ``make hold-buffers``, ``make drc-full``, ``make views-test`` and the
pictures. ``make power`` read::

   idle       3.588        1.031          245397 of 245397
   half      16.460       12.100          245397 of 245397
   full      27.898       24.350          245397 of 245397
   idle/full 12.9% (limit 15%)
   half/full 59.0% (limit 60%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Nineteenth pass
     - Eighteenth pass
     - Seventeenth pass
   * - Setup and hold (sign-off, both modes, every corner)
     - +6.3 ps and +7.0 ps
     - +10.2 ps and +5.2 ps
     - +8.0 ps and +5.4 ps
   * - Shift mode setup at SS
     - +589.8 ps
     - not read
     - +613.5 ps
   * - Pixel clock insertion and skew, tree's database
     - 344.8 ps and 67.9 ps
     - 345.6 ps and 71.6 ps
     - 345.9 ps and 69.6 ps
   * - Pixel clock insertion and skew, routed and extracted
     - 292.4 ps and 63.7 ps
     - 314.4 ps and 86.0 ps (76.8 ps with the skew step)
     - 291.2 ps and 62.7 ps
   * - Port register skew (shift mode at SS; functional mode), clock pin slew at TT
     - 31.1 ps (10.3 ps), 25.3 ps
     - not read
     - 28.9 ps (9.7 ps), 23.9 ps
   * - Worst cell slew
     - 292.2 ps at SS, 304.7 ps at FF
     - not read
     - 274.6 ps at SS
   * - Instances, hold cells (on scan links)
     - 67,610; 1,206 (90)
     - 67,617; not read
     - 67,683; 1,235 (90)
   * - Standard-cell power at SS: full, idle, half (``make power``)
     - 27.90 mW, 3.59 mW (12.9%), 16.46 mW (59.0%)
     - 28.09 mW, 3.70 mW (13.2%), 16.56 mW (59.0%)
     - 27.96 mW, 3.60 mW (12.9%), 16.54 mW (59.1%)
   * - SLVT share
     - 2.6%
     - 2.0%
     - 1.9%
   * - IR drop, wire
     - 1.89%, 712,181 um
     - not read, 714,889 um
     - 1.89%, 716,440 um
   * - Kit rules over the whole die (``make drc-full``): judged, S.5 counted on M4 to M7
     - 0 markers; 1,844, 470, 17 and 6
     - 0 markers
     - 0 markers; 1,903, 537, 16 and 10
   * - View test, largest optimism (limit 1.0 ps)
     - 0.3 ps
     - not read
     - 0.3 ps
   * - Throughput, latency, half load (testbench)
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419

The ECO's slew rounds ended with 22 pins over a limit in the ECO's own two-corner session, where
the seventeenth pass had none. Sign-off's electrical check, one corner at a time, finds no pin
over 320 ps at any corner, the worst at 304.7 ps at FF on ``fill_next/_2832_/A``.

.. figure:: route_nineteenth_layout.png
   :width: 100%

   Routed layout without the M8 and M9 grid.

.. figure:: route_nineteenth_placement.png
   :width: 100%

   Placement by unit, final database.

What failed or went unchecked
-----------------------------

- Release 1.2's idle and half load ratios are missed: 12.9% and 59.0% against 12.5% and
  59.0% (the idle ratio reads 12.86%). The specification's 15% and 60% are met, and full load
  (27.90 mW) meets release 1.2's 28.5 mW.
- ``tests/gates/run.sh`` on commit 8f7abb7: 11 of 12 failure cases caught, ``cfg_reset_lost``
  still not.
- Sign-off's DRC reads 90 of the 450 windows. ``make drc-full`` judges W.3 on M4 to M7 and S.1
  to S.6 on M2 and M3 over the whole die and counts S.5 without judging it. The deck's other
  rules were not measured outside the drawn windows, and W.4 and AUX.4 of M4 to M7 nowhere.
- The release run (a clean clone, ``make signoff``, ``signoff run --release``) was not made.
