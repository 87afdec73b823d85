Eleventh full pass: spare cells in the base, and ECO 1 on them
================================================================

The eleventh pass builds the base of release 1.2, release 1.1's design with 754 spare cells,
and then makes ECO 1 on it as a metal-only change. It ran on this machine with 15 cores on
23 December 2026, ``make signoff`` in the working checkout at the content of commit 4e1b02c (the base's stages ran under earlier invocations of the same target, whose inputs 4e1b02c does not change), with the front
end and the tree from the spare cells' development build (the same commits' stage inputs,
content-stamped) and the global route database from a run of the same stage on a
byte-identical tree database (sha1 6064f36c) in another folder, described below.

Spare cells
-----------

``flow/spares.tcl`` adds the spares after global placement and before detailed placement, on a
grid derived in the floorplan note (section Spare cells). Each of the 52 grid groups holds an
inverter, a buffer, NAND2, NOR2, AND2, OR2, AO21, OA21 and XOR2 cells, a clock gate with two
scan flops behind it, and a tie cell. The two groups beside ``mci_regs`` and the status copy
registers of ``mci_config_sync`` run their flops on ``fab_clk``, and the status group also holds
the 48 NOR2 and 4 buffers that ECO 1 needs, with one of each from the normal mix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells
     - 754 in 54 groups, 1.13% of the 66,942 placed instances
   * - By kind
     - inverter 54, buffer 58, NAND2 54, NOR2 102, AND2 54, OR2 54, AO21 54, OA21 54, XOR2 54, clock gate 54, scan flop 108, tie 54
   * - Reach
     - every standard cell within 17.6 um of a group's centre (limit 20 um)
   * - ECO groups
     - ``spare_regs`` 0.4 um and ``spare_status`` 0.2 um from the centres of their registers
   * - Spare flops in the chains
     - 108, by chain 4 4 18 6 2 12 10 4 6 2 2 10 12 8 4 4

The spare clock gates hold ENA on their tie, so the spare flops take no clock in functional
mode, and their SE is on ``scan_en``, so shift reaches them. With ENA tied and ``scan_en`` held
low, the timer saw a constant clock at the spare flops, and the first tree run stopped in the
chain reorder on their arrival of minus infinity. The tree stage now takes ENA off the tie
while it sizes, balances and repairs (``flow/clock_gate_split.tcl``) and puts it back after
hold repair (``flow/cts_post.tcl``, FLW-993: 57 spare clock gates, three of them copies made by
the gate split). The clock check leaves the spare flops out of its sinks and fails on any other
register with a constant clock.

What the spares moved
---------------------

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Eleventh pass
     - Release 1.1
   * - Resize step's slew misses and buffers
     - 972, 2,737 buffers (slew margin 7%)
     - 919, 2,591 buffers
   * - Tree's insertion and skew (tree's database)
     - 348.4 ps and 68.6 ps
     - 345.4 ps and 67.9 ps
   * - Setup and hold after the tree stage
     - +0.1 ps and +10.9 ps
     - +1.7 ps and +11.7 ps
   * - Hold cells of the tree stage
     - 591
     - 809
   * - Global route overflow, setup after its repair
     - 0, +0.68 ps (58 endpoints repaired, 24 hold buffers)
     - 0
   * - Detailed route
     - 7 iterations to 0 violations, 21.8 min at 14 threads
     - 7 iterations to 0 violations
   * - Threshold-voltage ECO
     - setup -30.3 to +8.3 ps, hold +4.8 ps, 12,238 cells SLVT to LVT, 10,539 scan flops to RVT, 2 drivers faster for slew
     - see ``release_1_1``

The latest register after the tree (348.4 ps) is over the tree stage's own bound for its late
register step (346 ps) and under the 350 ps limit, so the spares took 3 ps of the insertion
margin. The spare groups sit in the placement where logic would be, and the latest register,
``align_prev/bank_word[167]``, is the same as in release 1.1.

The global route stage ran in ``/var/cache`` on the tree database of the development build,
whose sha1 (6064f36c) equals that of this pass's tree database, so its result was copied in.
The stage gives the same design at one thread, though its bytes can differ between folders (a
known weakness of release 1.1).

ECO 1
-----

``eco/rtl.patch`` masks STATUS.PICTURES and the ERRORS counts with the synchronized pixel
running flag, in the cycle in which PIXEL_RESET is shown. ``make eco1-netlist`` synthesised the
patched copy, and ``scripts/eco_patch.py`` compared it with the base's synthesis in
``mci_config_sync``, the one module that the patch touches::

   config_sync: 40 registers matched by their inputs, such as ('status_errors_fab[0]$_SDFF_PN0_', 'status_errors[0]$_SDFF_PN0_')
   config_sync: 9 endpoints restructured by synthesis with the same function
   ECO patch: 40 changed endpoints, 40 patch cells, modules config_sync

The 40 copy registers are named after the ports in the base's synthesis and after the
registers in the patched one, so they were matched by their inputs. Nine endpoints whose cones
synthesis built differently were simulated over every value of their leaves and found equal.
The patch is 40 NOR2 gates of a copy register's QN and ``pixel_in_reset``, each driving a bit of
``status_pictures`` or ``status_errors`` in place of the inverter that drove it.
``scripts/eco_spares.tcl`` mapped them onto the status group::

   [INFO FLW-0999] Patch of 40 cells and 40 changed endpoints.
   buffer spare_status_buffer_0 drives 14 loads of pixel_in_reset
   buffer spare_status_buffer_2 drives 14 loads of pixel_in_reset
   buffer spare_status_buffer_4 drives 12 loads of pixel_in_reset
   [INFO FLW-0999] Mapped 40 patch cells and 3 buffers onto spares; 40 old drivers detached; 85 nets touched, 82 of them had wires.

The 40 old inverters keep their inputs and leave their outputs open, as a spare's are. The 85
touched nets are the 40 status bits, the 40 copy registers' QN nets, ``pixel_in_reset``, the
three buffered branches and the status group's tie net.

The first detailed route stopped two minutes into its first iteration::

   [ERROR DRT-1231] Pin fill_next/write_word\[230\]$_DFF_P_/SE does not have access point

on a scan enable leaf net that the patch did not touch. The script caught the error,
destroyed that net's wires and ran the route again (FLW-999). The second route started from
18,799 violations, as many as the base's own first iteration (18,649), so the first attempt
had taken every wire out of the database before it stopped. It ended with 0 violations after
seven iterations and no antenna violation, but ``scripts/eco_nets.py`` counts 34,399 rerouted
nets, 86 of them touched, where the trial on release 1.1's database, which met no DRT-1231,
rerouted 121. The layout is still a metal-only change on the same cells, places and fill, and
the fix is listed under what failed below.

Sign-off
--------

``make signoff`` ran both configurations side by side, 04:45 to 05:37, with the own
checks on the base's final database and then on the ECO's beside them::

   SIGNOFF FAIL funen_mci (not signed off): 27 passed; failed: equiv, constrained; not applicable: frozen, antenna, rebuilt, levels, record

and for ECO 1::

   SIGNOFF FAIL funen_mci_eco1 (not signed off): 28 passed; failed: equiv, constrained, rebuilt; not applicable: antenna, levels, record

The ECO's configuration failed the same two checks and ``rebuilt``, and passed ``frozen``
(``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` kept),
``goals`` (0 cells added, removed, moved or resized; ``nets_rerouted = 31302``), ``equiv`` on
every point but the spare flops, ``rtl``, ``gatesim`` with the patched testbench, ``bench``,
``coverage`` and ``mutants`` on the patched RTL, with setup +6.8 ps and hold +5.2 ps. Its three
planted faults were all caught by the ECO's test, in ``test=pixel_reset``::

   eco1_release_rtl    caught by bench:run/test=pixel_reset,seed=5: ERROR: 8310.317 ns pixel reset 1: STATUS 0x00020003 in the first read that shows PIXEL_RESET, expected PICTURES 0 (2 before the reset)
   eco1_one_edge_late  caught by bench:run/test=pixel_reset,seed=5: the same line
   eco1_base_layout    caught by gatesim:final/test=pixel_reset,seed=5: fails from seed1, seed2, seed3, ones: the same line

The failures, as sign-off printed them::

   ERROR equiv        5 of 6 items passed, 411 s
           error registers: 35 of 11313 registers' next states are undecided: spare_c01_r04_flop_0, spare_c01_r11_flop_0, spare_c02_r06_flop_0, spare_c03_r05_flop_1, spare_c03_r06_flop_0 and 30 more
   FAIL  constrained  17 of 19 items passed, 1075 s
           fail endpoints/func: 35 endpoints are unconstrained: address/stage0_offsets[63]$_DFF_P_/SI, align_next/a1_chroma[124]$_DFF_P_/SI, ...
           fail endpoints/shift: 43 endpoints are unconstrained: address/stage0_offsets[63]$_DFF_P_/SI, ...

Both come from the spare flops' clock gates. Their ENA is on the group's tie and functional
mode holds ``scan_en`` low, so the timer and the equivalence check see a constant clock at the
flops: a spare flop keeps its own state, which nothing in the synthesised netlist matches, and
the flop after it in its chain has an SI with no launching clock. 43 spare flops are followed
in their chain by a design flop or a scan output, as many as the unconstrained inputs in shift
mode, and the 35 undecided flops are among them. Why shift mode, where ``scan_en`` opens the
spare gates, still finds 43 inputs unconstrained was not found. The fix is to clock the spare flops in
functional mode, either with the gate's ENA held high or with the flops on the free clock, and
its power cost has to be measured against the idle budget. It needs the tree stage and
everything after it again, which did not fit in this session.

Figures, against release 1.1 (run ``release_1_1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh pass
     - Release 1.1
   * - Setup and hold (sign-off, both modes, every corner)
     - +8.3 ps and +5.9 ps
     - +5.0 ps and +8.4 ps
   * - Shift mode setup at SS
     - +619.7 ps
     - +623 ps
   * - Pixel clock insertion and skew, tree's database (``make clock-check``)
     - 348.4 ps and 68.6 ps
     - 345.4 ps and 67.9 ps
   * - Pixel clock insertion and skew, routed, base and ECO 1
     - 305.4 and 70.2 ps, 305.6 and 70.2 ps
     - 300.0 ps and 66.1 ps
   * - Port register skew, clock pin slew at TT
     - 24.0 ps, 24.0 ps
     - 32.4 ps (8.4 ps at SS alone), 23.7 ps
   * - Worst cell slew at SS (target 300 ps)
     - 289.7 ps (``align_next/a1_chroma[70]/D``)
     - 306.3 ps
   * - Instances, hold cells (on scan links)
     - 66,574; 1,216 (121)
     - 65,630; 1,237 (118)
   * - Standard-cell power at SS: full, idle, half
     - 29.35 mW, 4.11 mW (14.0%), 17.43 mW (59.4%)
     - 28.03 mW, 3.40 mW (12.1%), 16.43 mW (58.6%)
   * - Sign-off's clock and leakage power on its workload
     - 7.45 mW and 1.78 mW
     - 6.14 mW and 1.53 mW
   * - SLVT share
     - 4.2%
     - 2.4%
   * - IR drop, wire, vias
     - 1.90%, 708,656 um, 728,277
     - 1.89%, 706,874 um, 719,001
   * - View test (ECO 1's views against flat timing)
     - no port over 1.0 ps
     - at most 0.7 ps

The power misses release 1.2's targets: 29.35 mW against 28.5 mW, idle 14.0% against 12.5%
and half load 59.4% against 59.0%, though within the specification's 15% and 60%. Sign-off's
clock power rose by 1.31 mW, more than the spare gates' clock pins explain. The tree stage
treats a spare gate as a design gate, so 55 of the 57 were sized up to ICGx5 LVT and each got
a register buffer; where the rest of the rise lies was not found. Leakage rose by 0.25 mW, with
the SLVT share at 4.2% against 2.4%: the threshold-voltage ECO took 12,238 cells from SLVT
to LVT against 13,483 before.

The ten worst setup paths at SS start at +6.8 ps (``align_prev/d_patch[122]`` to
``gen_lane[1].matching/partial_d[8]``) and run through the lanes' SAD trees and the
configuration's fan-out to the candidate queue; the ten worst hold paths at FF start at +5.2
ps (``scan_in[1]`` to ``align_next/bank_word[181]/SI``) and are scan links and address
registers. These are the paths of release 1.1, and the next thing to try on them is the same:
a setup target in the threshold-voltage ECO above 5 ps.

.. figure:: route_eleventh_layout.png
   :width: 100%

   ECO 1's routed layout without the M8 and M9 grid.

.. figure:: route_eleventh_placement.png
   :width: 100%

   Placement by unit, ECO 1's final database. The spare cells are drawn among the other
   top-level cells and are not marked apart.

What failed or went unchecked
-----------------------------

- ``equiv`` and ``constrained`` fail in both configurations on the spare flops (above), and
  ``rebuilt`` in ECO 1's, since ``views/`` holds release 1.1's views until release 1.2 closes.
- Release 1.2's power targets are missed (above).
- ECO 1's first detailed route stopped on DRT-1231 after it had taken every wire out of the
  database, so the second route rerouted the whole design: sign-off's ``nets_rerouted`` is
  31,302, and ``scripts/eco_nets.py`` finds 34,399 nets whose wires changed, 86 of them
  touched by the patch, and puts 2,283 of the others within 10 um of a touched net; the other
  32,030 moved for the reason above, not as neighbours. The ECO should write its database
  before the route and retry from it.
- The pictures do not mark the spare cells apart.
- The release run (a clean clone, ``make signoff`` and ``signoff run --release`` on both
  configurations) was not made.
- The global route database was copied from a run on a byte-identical tree database in another
  folder, not made in this build.
