Sixteenth full pass: ECO groups by register set, port buffers at their ports
============================================================================

The sixteenth pass lays out the RTL of the fifteenth pass (commit ffea540) again from
placement, with two changes to the step after global placement. It ran on this machine with 15
cores on 24 December 2026, as one ``make signoff`` in the working checkout (15:20 to 17:31),
on the stage inputs of commit 7b077ad. The build began from a copy of the fifteenth pass's
global placement, whose stage inputs (RTL, constraints, floorplan and placement settings) the
two commits leave unchanged, so synthesis, floorplan and global placement were not run again
here. The sign-off configuration and ``signoff/pending`` are as committed with this record.

What the fifteenth pass left
----------------------------

The fifteenth pass (run `route_fifteenth <route_fifteenth.rst>`__) gave ``SIGNOFF FAIL`` on
two causes, both in where placement left cells:

- The flops of ``mci_regs`` lay 100 in the west region, drawn to the AHB pins, and 67 in the
  centre band, drawn to ``mci_config_sync``. Their common centre, (36.3, 41.8) um, fell over
  ``cache_next``'s bank 0, 5.3 um from the nearest row, so ``spare_regs`` stood 6.9 um from it
  and ``make check-floorplan`` failed against its 5 um. Sign-off's fault ``macro_turned``
  starts from a clean copy that must pass that check, so it was not judged.
- Global placement drew the port buffers of ``out_ready``, ``ahb_hwrite``, ``pix_rst_n`` and
  ``fab_rst_n`` 49 to 51 um from their pins. The top's driver then drives that wire, whose
  resistance shields part of its capacitance, while the Liberty views give an input one
  lumped capacitance, so ``make views-test`` read hold at FF 1.1 ps later by the views than
  flat on ``out_ready`` and ``ahb_hwrite`` (limit 1.0 ps). Views written with eleven
  transition points in place of six, on the fifteenth pass's database, read 1.2 ps, so the
  table's interpolation was not the cause.

The changes
-----------

- Commit 409f32d gives the bus side of ``mci_regs`` (address phase, write landing, read data,
  commit, AHB response) and its configuration registers (GEOMETRY, PHASE, THRESHOLD,
  penalties) an ECO group each, ``spare_regs`` and ``spare_config``, each at its own set's
  centre; ``scripts/check_floorplan.py`` holds the same sets. On the fifteenth pass's global
  placement the step put them 0.2 um from their sets' centres, and on the fifteenth pass's
  placed database the new check fails: ``spare_regs`` 11.2 um from the bus side's centre, and
  no ``spare_config``.
- Commit 7b077ad puts each port buffer on the nearest point of the rows to its pin after
  global placement (``flow/port_buffers.tcl``, 738 buffers; the farthest had stood 50.3 um
  away), and detailed placement legalizes it there. After the placement's repair every port
  buffer stands within 4.3 um of its pin.

``bash .ci/run`` on a clean clone of 4932ec5, which holds both changes, gave ``CI PASS`` in
16 min 32 s (flow leg 16 min 28 s), with ``make check-floorplan`` passing on the global
placement as CI runs it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixteenth pass
     - Fifteenth pass
   * - Synthesis
     - the fifteenth pass's, 61,091 cells
     - 61,091 cells
   * - Spare step after global placement
     - 767 spare cells in 55 groups; ``spare_regs``, ``spare_config`` and ``spare_status``
       0.2 um from their registers' centres; 738 port buffers at their pins
     - 754 in 54 groups; ``spare_regs`` 6.9 um
   * - Placement's repair (``3_6_place_repair_timing``)
     - setup +19.8 ps (26 cells resized, 3 buffers), 838 hold buffers
     - setup +18.8 ps, 862 hold buffers
   * - Tree (``make clock-check`` on its database)
     - 345.9 ps and 69.6 ps
     - 341.8 ps and 68.2 ps
   * - Setup and hold after the tree stage
     - +0.3 ps and +10.6 ps
     - +0.2 ps and +11.3 ps
   * - Global route (one thread, 42.4 min)
     - overflow 0; repair_design 1,476 buffers; setup +2.9 ps, 23 hold buffers
     - overflow 0; 1,479 buffers; setup +0.03 ps, 14 hold buffers
   * - Detailed route (14 threads, 25.2 min)
     - 0 violations, 717,047 um
     - 0 violations, 716,540 um
   * - Threshold-voltage ECO
     - setup -19.6 to +7.5 ps, hold +6.3 to +5.2 ps, 15,351 logic cells LVT to RVT, SLVT 1.9%
     - setup +5.9 to +7.3 ps, hold +3.1 to +1.9 ps, 15,168 to RVT, SLVT 1.7%

The routed and extracted database started the ECO with five setup endpoints missing, the
worst by 19.6 ps; the ECO's timing steps closed them before its leakage steps. From the ECO's
log::

   [INFO FLW-0951] Start: setup WNS -19.6 ps (5 endpoints), hold WNS 6.3 ps (0), slew 0, capacitance 0
   [INFO FLW-0951] Clock flavour: setup WNS -15.0 ps (3 endpoints), hold WNS 5.6 ps (0), slew 0, capacitance 0
   [INFO FLW-0932] Swapped 15351 logic cells from LVT to RVT for leakage.
   [INFO FLW-0951] End: setup WNS 7.5 ps (0 endpoints), hold WNS 5.2 ps (0), slew 0, capacitance 0

Sign-off
--------

``make signoff`` gave, with ``views/`` still holding the fifteenth pass's views and
``signoff/pending`` still holding the rows of the fifteenth pass::

   SIGNOFF FAIL funen_mci (not signed off): 28 passed; failed: rebuilt, faults; not applicable: frozen, antenna, levels, record

``faults`` judged ``macro_turned`` this time and failed only on its pending row ("nothing fails
under the pending row funen_mci:faults:macro_turned: remove the row"). ``record`` wrote
``runs/signoff.csv`` in that run. The new views were copied into ``views/`` unchanged (commit
42eb431), the rows of the mended misses were taken out of ``signoff/pending``, and the
sign-off command ran again on the same build (``signoff run signoff/funen_mci.toml -j 8 --out
build/signoff/full2``, 17:33 to 17:59)::

   SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels

with ``rebuilt`` passing on all 8 views, ``faults`` on both of its items, and ``record``
matching 21 of 21 figures.

Every own check of ``make signoff`` passes: ``make xcheck`` on the netlist, ``make
clock-check`` on the tree's and the routed database, ``make power``, ``make scan-shift``
(16 chains, 2,048 bits each, none wrong, 110 spare flops in them), ``make utilization``,
the known-risk report, ``make hold-buffers``, ``make views-test`` and the pictures. ``make
check-floorplan`` on the placed database passes::

   PASS 767 spare cells in 55 groups, 1.13% of 68037 instances (at least 1%)
   PASS every cell within 17.8 um of a spare group's centre, the farthest PHY_EDGE_ROW_265_Left_1511 from c00_r05 (limit 20 um)
   PASS spare group regs at (25.6, 31.2) um, 0.1 um from the centre of its 84 registers at (25.6, 31.2) um
   PASS spare group config at (47.5, 52.5) um, 0.3 um from the centre of its 83 registers at (47.3, 52.4) um
   PASS spare group status at (22.6, 47.2) um, 0.2 um from the centre of its 40 registers at (22.8, 47.2) um

(the groups' contents left off). The view test's largest optimism is now 0.3 ps, on input hold
at SS (``fill``, ``ahb`` and ``scan`` ports); ``out_ready`` and ``ahb_hwrite`` read 0.1 ps at
FF and 0.2 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixteenth pass
     - Fifteenth pass
   * - Setup and hold (sign-off, both modes, every corner)
     - +7.5 ps and +5.2 ps
     - +7.3 ps and +1.9 ps
   * - Shift mode setup at SS
     - +614.9 ps
     - +611.2 ps
   * - Pixel clock insertion and skew, tree's database
     - 345.9 ps and 69.6 ps
     - 341.8 ps and 68.2 ps
   * - Pixel clock insertion and skew, routed and extracted
     - 295.0 ps and 66.4 ps
     - 296.1 ps and 64.0 ps
   * - Port register skew (largest item, shift mode at SS; functional mode at SS), clock pin
       slew at TT
     - 29.3 ps (11.4 ps), 24.2 ps
     - 30.5 ps (11.0 ps), 24.0 ps
   * - Worst cell slew at SS
     - 271.9 ps (``align_next/_12315_/A1``)
     - 275.6 ps
   * - Instances, hold cells (on scan links)
     - 67,657; 1,234 (89)
     - 67,610; 1,163 (91)
   * - Standard-cell power at SS: full, idle, half (``make power``)
     - 27.90 mW, 3.57 mW (12.8%), 16.49 mW (59.1%)
     - 27.86 mW, 3.58 mW (12.8%), 16.48 mW (59.2%)
   * - SLVT share
     - 1.9%
     - 1.7%
   * - IR drop, wire
     - 1.88%, 717,048 um
     - 1.88%, 716,540 um
   * - ECO groups from their registers' centres
     - ``spare_regs`` 0.1 um, ``spare_config`` 0.3 um, ``spare_status`` 0.2 um
     - ``spare_regs`` 6.9 um, ``spare_status`` 0.2 um
   * - View test, largest optimism (limit 1.0 ps)
     - 0.3 ps
     - 1.1 ps (``out_ready`` and ``ahb_hwrite``, hold at FF)
   * - Throughput, latency, half load (testbench)
     - 0.8824, 14 cycles, 0.419
     - 0.8824, 14 cycles, 0.419

The worst setup path at SS is +7.5 ps, from ``align_prev/column_select[0]`` to
``align_prev/a1_chroma[5]``. The worst hold path at FF is +5.2 ps, from
``fill_prev/write_word[40]`` to the write data pin of ``cache_prev/gen_bank[0]``.

.. figure:: route_sixteenth_layout.png
   :width: 100%

   Routed layout without the M8 and M9 grid.

.. figure:: route_sixteenth_placement.png
   :width: 100%

   Placement by unit, final database.

What failed or went unchecked
-----------------------------

- Release 1.2's idle and half load ratios are missed: 12.8% and 59.1% against 12.5% and
  59.0%. The specification's 15% and 60% are met, and full load (27.90 mW) meets release 1.2's
  28.5 mW.
- ``tests/gates/run.sh`` on ffea540, whose RTL this pass lays out: 11 of 12 failure cases
  caught, ``cfg_reset_lost`` still not (Releases, section Known weaknesses).
- Synthesis, floorplan and global placement were taken from the fifteenth pass's build and
  not run again in this pass. A ``make signoff`` of commit 6f2096f in a clean clone, started at
  18:00, rebuilt them: its ``3_3_place_gp_no_spares.odb`` and ``3_3_place_gp.odb`` are equal
  byte for byte to this pass's (sha256 ``230b58ae91033f31`` and ``db3d7b98e805fb70``), as are
  its detailed route's database (``bddf749145bc3d11``), the ECO's final database
  (``01e972e327d6e6ff``) and netlist, and all eight views committed in 42eb431. Its global
  route database differs in bytes from this pass's, as the releases note's known weaknesses
  say it can, while the routed databases that follow are equal. It ended at 20:29 with
  ``SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record``
  (``record`` writes in that run) and its own checks passing, with the same figures.
- The release run (a clean clone, ``make signoff``, ``signoff run --release``) was not made.
