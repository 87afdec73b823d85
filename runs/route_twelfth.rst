Twelfth full pass: the fill ports' restart and geometry mended, spare flops on the free clock
==============================================================================================

The twelfth pass lays out the block again from mended RTL. It ran on this machine with 15
cores on 23 December 2026, ``make floorplan``, ``make place`` and then ``make signoff`` in the
working checkout on an empty build folder. Its stage inputs are those of commit 462847f, and
the sign-off configuration that it read is that of a6e479e, which names the status copy
registers in the crossing list (they keep their own names now that the RTL masks the outputs).
The RTL carries three changes against the eleventh pass: the mask of STATUS.PICTURES and the
ERRORS counts while PIXEL_RESET is shown (made by ECO 1 in the eleventh pass, now in
``mci_config_sync`` itself), the fill ports' count of words written ahead of their picture's
start, and the restart after a pixel reset. The spare flops now hang on the free clock tree.

Fill words of a picture that has not started
--------------------------------------------

A fill port ended its row pairs, stripes and pictures with the active configuration's
STRIPES and ROWS, and the active configuration changes only when the next picture starts, after
the previous one has drained and its first candidate beat has arrived. Words of the next
picture written into the window before then were judged with the previous picture's geometry.
The testbench's new case in ``test=geometry`` (ROWS 64 then ROWS 2 with three stripes, eight
geometries, a commit after the drain, and STRIPES 3 to 1 at ROWS 2) failed on the old RTL::

   ERROR: early fill: ERRORS 0x00001010 before the first beat of picture 5, 0x001010 added, expected none

Row pairs 0 to 14 of stripe 0 are the same for every geometry, since ROWS is at least 2, and
the window holds at most 16 row pairs of a picture that has not started, so only the words of
row pair 15 are ambiguous. The fill port now counts on in stripe 0 without an end until its
picture starts, judges the words of row pair 15 three ways (row pair 15, row pair 0 of stripe
1, row pair 0 of the next picture) in three 5-bit counts, and at the start, which the
sequencer signals with the new configuration active, moves its position to where the new
geometry puts it and adds the count that holds. Writes wait for the two cycles of that step.
A plain wait at the closing word of row pair 14 would have taken 241 words where
``test=registers`` expects the window's 256 ahead of the start.

The restart after a pixel reset
-------------------------------

A fill port that met its start word while dropping held it and lowered its ready once its
buffer was full, and the restart compare ran only once all three ports held a start. With a
fill engine that keeps its ports within 16 words, the port that had already passed its start
at the reset could then never reach the next one. The new cases in
``test=pixel_reset_boundary`` (the reset between the two fill start words, and six seeded
resets in traffic, with a lockstep engine) failed on the old RTL::

   ERROR: variant e1: 0 of 2 beats of restart picture 17 within 6000 cycles, last transfer at edge 41671, now 47651; fill_prev at picture 16 word 18, fill_next at picture 16 word 1, cand at picture 21 beat 0

A fill port now judges words at its head while it drops, so a start of a later picture already
in its buffer survives a drop, and a port that holds a start goes on writing its picture into
the window while the others catch up, up to 16 row pairs or the next start word. A drop puts the
port's count and the sequencer's window account for it back to their start values.

The first mend also dropped a held picture as soon as the port could take no more while the
other fill port had no start. The testbench then found that an engine with its ports far apart
at the reset never restarted, because each port in turn filled its window and dropped the
picture the other was heading for (``test=pixel_reset``, fill_next 300 words behind and stalled
for 200 cycles)::

   ERROR: 41170.432 ns skew: 0 of 200 beats of restart picture 9 within 30000 cycles, last transfer at edge 29152, now 48896; fill_prev at picture 30 word 383, fill_next at picture 30 word 383, cand at picture 30 beat 1

The drop now waits until the other fill port has been offered no word for 255 cycles. A
lockstep engine stops offering to that port only when it is past the held picture's start; an
engine that lets it run brings it to the start. Two control mutants then survived, a held
state that outlives the restart and a drop that ignores the room left, and each got a test
(a start flag in mid-picture on ``fill_prev`` in ``test=geometry``, and a reset after which
``fill_next`` is starved for 600 cycles while ``fill_prev`` has room, in ``test=pixel_reset``).
The bench keeps its 12 runs; the longest, ``pixel_reset_boundary``, simulates 56.9 us of its
80 us limit.

Spare flops on the free clock
-----------------------------

In the eleventh pass each group's two spare flops sat behind the group's spare clock gate,
whose ENA was on the group's tie. ``equiv`` left 35 of them undecided, and ``constrained``
found 35 scan inputs unconstrained in func and 43 in shift, each the SI after a spare flop. A
small OpenSTA design with three ICGx1 gates (ENA on a TIELO, ENA free, ENA on a TIEHI) in
front of scan flops, outside the repository, showed two effects. A 0 on ENA reaches GCLK
whatever SE is, so the spare flops' clock pin was a constant 0 in shift as well::

   gate_a CLK GCLK constant ENA=0 SE=1
   gate_a/GCLK arrival rise -INF fall -INF

and a gate with ENA or SE held at 1 passes no rising edge, because a ``when`` condition of
one of its fall arcs then disables the arc that carries the rise::

   gate_b CLK GCLK constant SE=1
   gate_b/GCLK arrival rise -INF fall 515.1

Sign-off times the design's own gates in shift, but not a gate whose ENA is a constant 0, so
ENA on a TIEHI would not have served the flow's own timing either. ``flow/spares.tcl`` now puts
each spare flop on its group's clock net (``pix_clk``, ``fab_clk`` in the two groups beside the
fabric registers), so the tree takes it in with the free registers, and the spare gate gets
every input on the tie and dont_touch. The tree stage's ENA handling and the clock check's
exemption for spare flops are gone. On the tree database of a rebuild from the same global
placement, the 104 links from a spare flop into an SI are timed in func and all 108 in shift,
with hold at least +13.2 ps at FF, and ``equiv`` proves every register. The cost is 88 small
clock buffers that drive only spare flops (about 0.35 mW in a vectorless estimate), against
0.26 mW for the 56 spare gates that the tree had sized up to ICGx5.

In this pass ``equiv`` and ``constrained`` pass, and the pending rows for them are removed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Twelfth pass
     - Eleventh pass
   * - Synthesis
     - 60,173 cells
     - 59,934 cells
   * - Placement's setup repair
     - +33 ps, 839 buffers
     - not recorded
   * - Tree: latest register and skew (tree's database, ``make clock-check``)
     - 353.9 ps (``address/half_fraction[10]``) and 70.3 ps, over the 350 ps cap
     - 348.4 ps and 68.6 ps
   * - Setup and hold after the tree stage, its hold cells
     - +0.0 ps and +11.7 ps, 654
     - +0.1 ps and +10.9 ps, 591
   * - Global route (one thread, 43.9 min)
     - overflow 0; repair_design 1,519 buffers; setup +1.95 ps and 12 hold buffers after repair
     - overflow 0; +0.68 ps
   * - Detailed route (14 threads, 22.6 min)
     - 0 violations, 707,728 um
     - 0 violations, 708,656 um
   * - Threshold-voltage ECO
     - setup +10.8 to +6.1 ps, hold +6.2 ps, 12,855 logic cells and 10,290 flops to a slower flavour, SLVT 2.0%
     - setup -30.3 to +8.3 ps, SLVT 4.2%

The tree's latest register came 3.9 ps over the cap on the tree database, and the tree
stage's late register step found no cache gate to tap again off its path (FLW-0981, bound
346 ps). It sits behind a copy of ``address/stage1_gate`` and its register buffer on
``clock_branch_3_36``. The routed, extracted database after the ECO's clock flavour step reads
311.3 ps and 71.9 ps, and sign-off's clocks check passes.

Sign-off
--------

``make signoff`` ran 18:00 to 20:03, with the own checks, the view test and the pictures beside
the sign-off command::

   SIGNOFF FAIL funen_mci (not signed off): 26 passed; failed: equiv, constrained, faults; open: rebuilt; not applicable: frozen, antenna, levels, record

``equiv`` and ``constrained`` failed only because nothing failed under their pending rows, and
``rebuilt`` because ``views/`` still held release 1.1's views. The fault ``macro_turned`` was
not judged, because its clean copy fails ``make check-floorplan``::

   FAIL spare group regs at (37.5, 50.7) um, 5.1 um from the centre of its 167 registers at (37.1, 45.6) um

The registers' centre, (37.1, 45.6) um, lies in a macro halo, so ``flow/spares.tcl`` placed the
group on the nearest row point, (37.1, 50.2) um, and detailed placement spread it from there
(``runs/route_thirteenth.rst``). The views were then
committed, the pending rows narrowed, and the sign-off command run again on the same build
(``signoff run signoff/funen_mci.toml -j 8 --out build/signoff/full2``)::

   SIGNOFF OPEN funen_mci (not signed off): 30 passed; open: faults; not applicable: frozen, antenna, levels

with ``equiv``, ``constrained`` and ``rebuilt`` passing, ``record`` matching 21 of 21 figures
of ``runs/signoff.csv``, and ``faults`` open on ``macro_turned`` alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth pass
     - Eleventh pass
     - Release 1.1
   * - Setup and hold (sign-off, both modes, every corner)
     - +10.1 ps and +6.2 ps
     - +8.3 ps and +5.9 ps
     - +5.0 ps and +8.4 ps
   * - Shift mode setup at SS
     - +609.1 ps
     - +619.7 ps
     - +623 ps
   * - Pixel clock insertion and skew, tree's database
     - 353.9 ps and 70.3 ps
     - 348.4 ps and 68.6 ps
     - 345.4 ps and 67.9 ps
   * - Pixel clock insertion and skew, routed and extracted
     - 311.3 ps and 71.9 ps
     - 305.4 ps and 70.2 ps
     - 300.0 ps and 66.1 ps
   * - Port register skew, clock pin slew at TT
     - 31.3 ps, 28.8 ps
     - 24.0 ps, 24.0 ps
     - 32.4 ps, 23.7 ps
   * - Worst cell slew at SS
     - 276.5 ps (``align_prev/a1_chroma[9]/D``)
     - 289.7 ps
     - 306.3 ps
   * - Instances, hold cells (on scan links)
     - 66,911; 1,190 (95)
     - 66,574; 1,216 (121)
     - 65,630; 1,237 (118)
   * - Standard-cell power at SS: full, idle, half
     - 28.40 mW, 3.84 mW (13.5%), 16.82 mW (59.2%)
     - 29.35 mW, 4.11 mW (14.0%), 17.43 mW (59.4%)
     - 28.03 mW, 3.40 mW (12.1%), 16.43 mW (58.6%)
   * - Sign-off's clock and leakage power on its workload
     - 6.33 mW and 1.52 mW
     - 7.45 mW and 1.78 mW
     - 6.14 mW and 1.53 mW
   * - SLVT share
     - 2.0%
     - 4.2%
     - 2.4%
   * - IR drop, wire, vias
     - 1.89%, 707,729 um, 733,627
     - 1.90%, 708,656 um, 728,277
     - 1.89%, 706,874 um, 719,001
   * - View test
     - no port over 1.0 ps (at most 0.9 ps)
     - no port over 1.0 ps
     - at most 0.7 ps
   * - Throughput, latency, half load (testbench)
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419

The other own checks pass on the final database: the four-state check of the routed netlist,
the scan shift of all 16 chains (15 of 740 or 741 flops and one of 312), the SLVT share, the
known risk and the hold cell count. Full load is now under release 1.2's 28.5 mW, while idle
and half load stay over its 12.5% and 59.0% (the specification's 15% and 60% are met).

The ten worst setup paths at SS start at +10.1 ps (``align_prev/d_patch[201]`` to
``gen_lane[1].matching/partial_d[28]``) and are the lanes' SAD trees, as in release 1.1, with
one fill input path (``fill_next_valid`` to the port gate's enable, +11.4 ps). The ten worst
hold paths at FF start at +6.2 ps (``address/pair_step[8]`` to ``address/control[33]``), and
one of them is a scan link into a spare flop (``spare_c04_r08_flop_0/SI``, +9.4 ps), which
the flow could not see before. The next thing to try on both is the same as in release 1.1:
a setup target in the threshold-voltage ECO above 5 ps.

.. figure:: route_twelfth_layout.png
   :width: 100%

   Routed layout without the M8 and M9 grid.

.. figure:: route_twelfth_placement.png
   :width: 100%

   Placement by unit, final database.

What failed or went unchecked
-----------------------------

- The tree database's latest register is 3.9 ps over the 350 ps cap (``make clock-check``
  fails on it), although the routed database passes.
- ``make check-floorplan`` fails on the placed database: the spare group beside ``mci_regs``
  is 5.1 um from its registers' centre against 5 um. The fault ``macro_turned`` is therefore
  not judged.
- Release 1.2's idle and half load ratios are missed (13.5% and 59.2%).
- ``make signoff``'s pictures step did not run, because the Makefile set the final variant
  after the rule that names it; the Makefile was mended and ``make pictures`` run on the same
  build.
- The fill ports' new logic (the held picture's stop at a later start, the wait at a picture
  start) was not timed apart. No path through it is among the ten worst setup paths.
- The release run (a clean clone, ``make signoff``, ``signoff run --release``) was not made.
