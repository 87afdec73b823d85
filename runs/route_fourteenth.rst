Fourteenth full pass: the restart's idle-time drop bounded
==========================================================

The fourteenth pass lays the block out again from RTL, after a mend of the restart that
follows a pixel reset or power-up. It ran on this machine with 15 cores on 24 December 2026, as
one ``make signoff`` in the working checkout from synthesis to sign-off (03:06 to 05:28). Its
stage inputs are those of commit 9b1fb7d, and the testbench is that of 9b816cf. The sign-off
configuration and ``signoff/pending`` are as committed with this record.

The restart hang
----------------

A fill engine that offers nothing on ``fill_prev`` for most of a period, then nothing on
``fill_next`` for most of the next period, and so on in turn, hung the block after power-up.
While one fill port paused, the other filled its window with its held picture and, once the
paused port had gone 255 cycles without an offer, dropped that picture and held the next one.
When the pause moved over, the other port did the same. The two fill ports so dropped their
pictures in turn and never held a start together, while the candidate port held the start of
the first picture with its queue full. The compare, which needs all three ports holding a
start, never ran, and the engine stopped at its limit of five pictures past the candidate
port's picture.

In ``mci_sequencer`` each fill port now makes the idle-time drop once at most after a reset
(``prev_idle_spent``, ``next_idle_spent``). A fill port that has made it waits with its window
full until the other fill port reaches a start, and the compare's drops then bring the three
ports to one picture. A fill engine that keeps its ports together needs the drop once, so its
restart is unchanged.

``test=pixel_reset`` gained the case (``test_pixel_reset_turns``): from power-up, with GEOMETRY
7 stripes, 6 groups and ROWS 2, the fill ports are paused in turn for 800 cycles of every 1,400,
and no port is offered a word more than five pictures past another's. On the RTL of 3eb816f the
run fails::

   ERROR: 61406.218 ns turns: restart hung, no beat 20881 cycles after the traffic began, last transfer at edge 69929; fill_prev at picture 40 word 1679, fill_next at picture 40 word 1679, cand at picture 35 beat 4 (first picture 35)

On the mended RTL the restart comes on the second picture of the case, 4,125 cycles after the
traffic began, and every later beat is exact. The coupled-engine cases of
``test=pixel_reset_boundary`` pass on both. The 12 runs take 2.5 s of simulation, as before.
``signoff run --only lock,design,bench,coverage,mutants`` passes (mutants 100%, lines 99.8%,
branches 98.9%).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourteenth pass
     - Thirteenth pass
   * - Synthesis
     - 61,223 cells (1.9 min)
     - 60,173 cells (the twelfth pass's netlist)
   * - Global placement
     - 8.8 min
     - the twelfth pass's database
   * - Placement's repair (``3_6_place_repair_timing``)
     - setup -366.3 to +1.9 ps (51 cells resized, 1 buffer), 818 hold buffers
     - setup -271.0 to +0.3 ps, 837 hold buffers
   * - Tree (``make clock-check`` on its database)
     - 345.7 ps and 72.3 ps, mean 327.8 ps; 1 cache gate tapped again by the late register step
     - 345.7 ps and 68.3 ps, mean 329.0 ps
   * - Setup and hold after the tree stage, its hold buffers
     - +0.5 ps and +12.0 ps, 869
     - +0.3 ps and +11.5 ps, 897
   * - Global route (one thread, 38.4 min)
     - overflow 0; repair_design 1,453 buffers; setup +0.2 ps, 25 hold buffers
     - overflow 0; 1,464 buffers; 28 hold buffers
   * - Detailed route (14 threads, 27.8 min)
     - 0 violations, 708,630 um, 746,368 vias
     - 0 violations, 712,070 um, 734,495 vias
   * - Threshold-voltage ECO
     - setup +2.8 to +8.3 ps, hold +0.6 to +3.0 ps, 13,723 logic cells LVT to RVT, SLVT 1.5%, no pin over the slew step's target
     - setup +13.3 to +7.6 ps, hold +6.4 ps, 13,481 to RVT, SLVT 1.9%

From the ECO's log::

   [INFO FLW-0951] Start: setup WNS 2.8 ps (0 endpoints), hold WNS 0.6 ps (0), slew 0, capacitance 0
   [INFO FLW-0951] Clock flavour: setup WNS 8.3 ps (0 endpoints), hold WNS 3.4 ps (0), slew 0, capacitance 0
   [INFO FLW-0932] Swapped 13723 logic cells from LVT to RVT for leakage.
   [INFO FLW-0951] End: setup WNS 8.3 ps (0 endpoints), hold WNS 3.0 ps (0), slew 0, capacitance 0

Sign-off
--------

``make signoff`` gave, with ``views/`` still holding the thirteenth pass's views::

   SIGNOFF FAIL funen_mci (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

``record`` wrote ``runs/signoff.csv`` in that run. The new views were copied into ``views/``
unchanged, and the sign-off command ran again on the same build (``signoff run
signoff/funen_mci.toml -j 8 --out build/signoff/full2``, 05:29 to 05:49)::

   SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels

with ``rebuilt`` passing on all 8 views and ``record`` matching 21 of 21 figures. The own
checks (``build/own/base/own_checks.log``) all pass, and ``make check-floorplan`` passes on the
placed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourteenth pass
     - Thirteenth pass
   * - Setup and hold (sign-off, both modes, every corner)
     - +10.6 ps and +3.0 ps
     - +9.5 ps and +6.4 ps
   * - Shift mode setup at SS
     - +592.8 ps
     - +585.8 ps
   * - Pixel clock insertion and skew, tree's database
     - 345.7 ps and 72.3 ps
     - 345.7 ps and 68.3 ps
   * - Pixel clock insertion and skew, routed and extracted
     - 298.9 ps and 67.6 ps
     - 302.2 ps and 69.4 ps
   * - Port register skew, clock pin slew at TT
     - 31.4 ps, 24.4 ps
     - 32.6 ps, 25.2 ps
   * - Worst cell slew at SS
     - 264.8 ps (``align_next/_07696_/B1``; 237.6 ps at FF)
     - 284.5 ps
   * - Instances, hold cells (on scan links)
     - 67,791; 1,149 (83)
     - 66,830; 1,174 (104)
   * - Standard-cell power at SS: full, idle, half (``make power``)
     - 28.06 mW, 3.53 mW (12.6%), 16.52 mW (58.9%)
     - 27.82 mW, 3.56 mW (12.8%), 16.41 mW (58.97%)
   * - Sign-off's clock and leakage power on its workload
     - 6.29 mW and 1.39 mW
     - 6.25 mW and 1.40 mW
   * - SLVT share
     - 1.5%
     - 1.9%
   * - IR drop, wire, vias
     - 1.89%, 708,631 um, 746,368
     - 1.89%, 712,070 um, 734,495
   * - ``spare_regs`` and ``spare_status`` from their registers' centres
     - 4.9 um and 0.2 um
     - 4.8 um and 0.1 um
   * - View test
     - no port over 1.0 ps (at most 0.99 ps, hold of ``fill_prev_data[22]`` at SS)
     - at most 0.3 ps
   * - Throughput, latency, half load (testbench)
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419

The ten worst setup paths at SS start at +10.6 ps (``config_sync/cfg[41]`` into
``gen_lane[0].interpolation``) and run through the lanes' interpolation and matching, the
candidate projection and the window alignment. The worst hold path at FF is +3.0 ps, from ``fill_prev/write_word[49]``
to the write data pin of ``cache_prev/gen_bank[0]``, against a hold check of 55.0 ps at that
pin. The next is +6.4 ps.

.. figure:: route_fourteenth_layout.png
   :width: 100%

   Routed layout without the M8 and M9 grid.

.. figure:: route_fourteenth_placement.png
   :width: 100%

   Placement by unit, final database.

What failed or went unchecked
-----------------------------

- Release 1.2's idle ratio is still missed: 12.6% (3.528 of 28.060 mW) against 12.5%. The
  specification's 15% is met, and full load (28.06 mW) and half load (58.9%) meet release 1.2's
  28.5 mW and 59.0%.
- ``tests/gates/run.sh`` on 9b816cf: the main testbench catches 11 of its 12 failure cases.
  ``cfg_reset_lost`` is not caught, and was not at 3eb816f either (Releases, section Known
  weaknesses).
- The synthesis netlist has 1,050 cells more than the thirteenth pass's for two flops and
  their gates more in the RTL. The mapping was not compared further.
- Hold at sign-off is +3.0 ps, against +6.4 ps in the thirteenth pass, on a macro input.
- ``spare_regs`` keeps 0.1 um of the 5 um of ``make check-floorplan``.
- The new test covers one phase of the pauses (``fill_prev`` first, from power-up). A
  pixel reset in mid-traffic with such an engine is not in the testbench.
- The release run (a clean clone, ``make signoff``, ``signoff run --release``) was not made.
