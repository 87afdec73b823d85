Fifteenth full pass: the restart follows a fill engine at its limit
===================================================================

The fifteenth pass lays the block out again from RTL, after a mend of the restart that follows
a pixel reset or power-up. It ran on this machine with 15 cores on 24 December 2026, as one
``make signoff`` in a checkout of its own from synthesis to sign-off (07:19 to 09:34). Its stage
inputs are those of commit ffea540, whose testbench is that of 21878e2. The sign-off
configuration and ``signoff/pending`` are as committed with this record.

The restart hang
----------------

From power-up, with the candidate upstream starting on picture 15 and a fill engine that starts
one picture ahead and never offers a word more than one picture past another port's, the block
hung when ``fill_next`` was offered nothing for the first 1,800 cycles. ``fill_prev`` took the
start of picture 0 and 16 row pairs, and once ``fill_next`` had gone 255 cycles without an offer
it dropped picture 0. The engine could then offer nothing of picture 1 while the candidate port
held picture 15, and ``fill_next`` later dropped picture 0 in its turn. The candidate port left
its held start only through the compare, which needed both fill ports to hold a start at once,
so no beat came. A pixel reset that left both fill ports inside a picture while the candidate
port stood at its start hung the same way with an engine that never runs a fill port past the
candidate port's picture.

The mend
--------

The sequencer keeps an aim, the earliest picture that the restart can be on: the latest start
that a port has held since the reset, or the picture after one dropped for idle time. A port
whose start is behind the aim drops it at once, so the candidate port follows a fill engine that
runs ahead, and every port follows an idle drop. The idle drop now needs the waiting ports to
have discarded a transfer since the reset, so a fill port that has seen no word yet causes none,
and the candidate port makes one too when both fill ports wait so while its queue is full. Each
port makes its idle drop once at most after a reset.

A first layout of that RTL (commit 40bbde3) was stopped in detailed routing. At placement its
restart compare held the worst path of the pixel clock, because the front was found by three
compares in a chain::

   sequencer/aim[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  786.8  787.2   -0.3 (VIOLATED)

(20 cells from ``fill_prev/picture[2]``, ideal clocks, after the placement's repair). Commit
ffea540 compares every pair of picture numbers side by side, with the same outcomes for ports
within seven pictures, and its placement's repair ended at +18.8 ps on another path.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Case (run)
     - RTL of 6eaadbe
     - RTL of ffea540
   * - ``late next 1800``: power-up, candidate port on 15, fill ports on 0, ``fill_next``
       held off 1,800 cycles, one picture of lead (``test=pixel_reset``)
     - hangs: "restart hung, no beat 6364 cycles after the traffic began"
     - restart on picture 0, no drop
   * - ``late prev 4500``: all ports on 15, no fill word past the candidate port's picture,
       ``fill_prev`` held off 4,500 cycles (``test=pixel_reset``)
     - not reached, because the run stops at the first case
     - restart on picture 15, no drop
   * - ``fill_behind``: pixel reset with both fill ports 40 words into picture c and the
       candidate port at its start, no fill word past the candidate port's picture
       (``test=pixel_reset_boundary``)
     - hangs: "restart hung, no beat 12000 cycles after the reset pin rose"
     - restart on c + 1 after the candidate port's idle drop
   * - ``idle drop prev`` and ``idle drop next``: the held fill port fills its window while
       the other has waited inside a picture for 357 cycles (``test=pixel_reset``)
     - restart on u + 1
     - restart on u + 1

The earlier restart cases (fill ports paused in turn, the coupled engines of
``test=pixel_reset_boundary``) pass on both. ``signoff run --only
lock,design,bench,coverage,mutants`` passes on ffea540 with 50 of 50 mutants caught and 3
proved equivalent.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifteenth pass
     - Fourteenth pass
   * - Synthesis
     - 61,091 cells
     - 61,223 cells
   * - Global placement
     - 8.3 min
     - 8.8 min
   * - Placement's repair (``3_6_place_repair_timing``)
     - setup +18.8 ps (26 cells resized, 3 buffers), 862 hold buffers
     - setup -366.3 to +1.9 ps, 818 hold buffers
   * - Tree (``make clock-check`` on its database)
     - 341.8 ps and 68.2 ps
     - 345.7 ps and 72.3 ps
   * - Setup and hold after the tree stage
     - +0.2 ps and +11.3 ps
     - +0.5 ps and +12.0 ps
   * - Global route (one thread, 37.2 min)
     - overflow 0; repair_design 1,479 buffers; setup +0.03 ps, 14 hold buffers
     - overflow 0; 1,453 buffers; 25 hold buffers
   * - Detailed route (14 threads, 24.4 min)
     - 0 violations, 716,540 um
     - 0 violations, 708,630 um
   * - Threshold-voltage ECO
     - setup +5.9 to +7.3 ps, hold +3.1 to +1.9 ps, 15,168 logic cells LVT to RVT, SLVT 1.7%
     - setup +2.8 to +8.3 ps, hold +0.6 to +3.0 ps, 13,723 to RVT, SLVT 1.5%

From the ECO's log::

   [INFO FLW-0951] Start: setup WNS 5.9 ps (0 endpoints), hold WNS 3.1 ps (0), slew 0, capacitance 0
   [INFO FLW-0951] Clock flavour: setup WNS 8.8 ps (0 endpoints), hold WNS 2.3 ps (0), slew 0, capacitance 0
   [INFO FLW-0932] Swapped 15168 logic cells from LVT to RVT for leakage.
   [INFO FLW-0951] End: setup WNS 7.3 ps (0 endpoints), hold WNS 1.9 ps (0), slew 0, capacitance 0

Sign-off
--------

``make signoff`` gave, with ``views/`` still holding the fourteenth pass's views::

   SIGNOFF FAIL funen_mci (not signed off): 28 passed; failed: rebuilt, faults; not applicable: frozen, antenna, levels, record

``record`` wrote ``runs/signoff.csv`` in that run. The new views were copied into ``views/``
unchanged, and the sign-off command ran again on the same build (``signoff run
signoff/funen_mci.toml -j 8 --out build/signoff/full2``, 10:22 to 10:44)::

   SIGNOFF FAIL funen_mci (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

with ``rebuilt`` passing on all 8 views and ``record`` matching 21 of 21 figures. ``faults``
failed because the fault ``macro_turned`` was not judged: its clean copy fails ``make
check-floorplan``::

   FAIL spare group regs at (29.4, 41.8) um, 6.9 um from the centre of its 167 registers at (36.4, 41.8) um

The flops of ``mci_regs`` now lie on both sides of ``cache_next``'s bank 0, so their centre
falls over the macro, and the nearest rows end 5.3 um from it at the west region's edge. With
the row in ``signoff/pending`` the check reads open (``signoff run --only faults``). Of the own
checks, ``views-test`` fails too::

   out_ready                input  out    hold  fast view     83.1 flat     82.0 optimistic by   1.1
   ahb_hwrite               input  ahb    hold  fast view     78.6 flat     77.5 optimistic by   1.1

Every other own check of ``make signoff`` passes. Neither miss could be mended in this session
by another run from placement, which takes more than two hours to sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifteenth pass
     - Fourteenth pass
   * - Setup and hold (sign-off, both modes, every corner)
     - +7.3 ps and +1.9 ps
     - +10.6 ps and +3.0 ps
   * - Shift mode setup at SS
     - +611.2 ps
     - +592.8 ps
   * - Pixel clock insertion and skew, tree's database
     - 341.8 ps and 68.2 ps
     - 345.7 ps and 72.3 ps
   * - Pixel clock insertion and skew, routed and extracted
     - 296.1 ps and 64.0 ps
     - 298.9 ps and 67.6 ps
   * - Port register skew, clock pin slew at TT
     - 30.5 ps, 24.0 ps
     - 31.4 ps, 24.4 ps
   * - Worst cell slew at SS
     - 275.6 ps (``align_next/_08004_/B1``)
     - 264.8 ps
   * - Instances, hold cells (on scan links)
     - 67,610; 1,163 (91)
     - 67,791; 1,149 (83)
   * - Standard-cell power at SS: full, idle, half (``make power``)
     - 27.86 mW, 3.58 mW (12.8%), 16.48 mW (59.2%)
     - 28.06 mW, 3.53 mW (12.6%), 16.52 mW (58.9%)
   * - SLVT share
     - 1.7%
     - 1.5%
   * - IR drop, wire
     - 1.88%, 716,540 um
     - 1.89%, 708,631 um
   * - ``spare_regs`` and ``spare_status`` from their registers' centres
     - 6.9 um and 0.2 um
     - 4.9 um and 0.2 um
   * - View test
     - 1.1 ps optimistic on the hold of ``out_ready`` and ``ahb_hwrite`` at FF (limit 1.0 ps)
     - at most 0.99 ps
   * - Throughput, latency, half load (testbench)
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419

The worst setup path at SS is +7.3 ps, from ``gen_lane[3].matching/prev_step[0]`` to
``prev_s[11]`` in the same lane. The worst hold path at FF is +1.9 ps, from
``fill_prev/write_word[37]`` to the write data pin of ``cache_prev/gen_bank[0]``.

.. figure:: route_fifteenth_layout.png
   :width: 100%

   Routed layout without the M8 and M9 grid.

.. figure:: route_fifteenth_placement.png
   :width: 100%

   Placement by unit, final database.

What failed or went unchecked
-----------------------------

- Sign-off does not pass: ``faults`` cannot judge ``macro_turned`` while ``make check-floorplan``
  fails on ``spare_regs`` (6.9 um against 5 um).
- The view test fails by 0.1 ps on two inputs' hold at FF.
- Release 1.2's idle and half load ratios are missed: 12.8% and 59.2% against 12.5% and 59.0%.
  The specification's 15% and 60% are met, and full load (27.86 mW) meets release 1.2's 28.5 mW.
- Hold in sign-off is +1.9 ps, on a cache macro's write data.
- ``tests/gates/run.sh`` on ffea540: 11 of 12 failure cases caught, ``cfg_reset_lost`` still
  not (Releases, section Known weaknesses).
- The first layout of the mended RTL (40bbde3) was stopped in detailed routing and not
  signed off.
- The release run (a clean clone, ``make signoff``, ``signoff run --release``) was not made.
