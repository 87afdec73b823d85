Design review
=============

The findings below came from reading the plan against the requirements before the RTL was written. Each names a case that the plan as first written would fail, and the plan was changed before the RTL was written. The last column names the testbench run (``test=NAME`` in ``design.json``) or the flow run that covers the finding. Severity is high (breaks function or a target), medium or low.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Candidate sets were popped after one stripe row. In stripe 0, row 0 uses block 0 for 8 groups and block 1 for 7, then row 1 needs block 0 again, which is gone, so rows 1 to 31 use the wrong vectors.
     - The upstream sends the two or three blocks that a stripe crosses once per block row. The block keeps them in a table for 32 rows and fills a second table for the next block row. Slot 0 carries a start-of-picture flag and the block column.
     - ``test=geometry``: three stripes of three block rows with a different set for every block, bit exact. Also ``test=workload`` and ``test=case`` on both case files.
   * - R2
     - high
     - Beats were projected on entry to the queue. At a picture change the next picture's first sets were projected with the old phase (v = +40 with the old p = 16 gives offsets -10 and +30, the new p = 48 needs -30 and +10) while the blend used the new phase.
     - Beats are stored raw and projected once their own picture's configuration is active.
     - ``test=config``: a phase change between two pictures with the next picture's beats offered early, bit exact.
   * - R3
     - medium
     - The configuration was taken at the next stripe start, so a commit during stripe 40 made stripes 41 to 63 of the same picture use the new phase.
     - The configuration is taken at a picture start after the pipeline drains. Status counts pictures. A commit freezes a held copy, and a second commit while one is pending gets ERROR.
     - ``test=config``: a commit in mid-picture and one in the middle stripe of a picture of three, with each whole picture checked against one configuration, and a second commit while one is pending.
   * - R4
     - high
     - ``out_ready`` was registered at its pin. A beat taken at edge n is still driven in cycle n+1 and is taken twice, or, popping on the registered copy, a beat is lost when ``out_ready`` falls.
     - ``out_ready`` drives the output register's load enable and the pop through one buffer, about 430 ps after its 380 ps budget.
     - ``test=handshake``: random ``out_ready``, with pauses that fill the output buffer. Placed STA of the ``out_ready`` paths.
   * - R5
     - medium
     - Gating a port register on accept needs the valid pin in the same cycle, which the pin-register rule forbade. Registering valid first makes the gate a cycle late and loses every other word of a burst.
     - A valid input drives, through an AND with the registered ready, the enable of its own port register's clock gate beside the pins (about 300 ps left).
     - ``test=workload`` (back-to-back fill bursts) and ``test=handshake``. Placed STA of the valid-to-gate paths.
   * - R6
     - high
     - A pixel reset in mid-stripe (stripe 5, row pair 300, word 9) made the block count the next fill word as word 0 of a new stripe, and every later word and set went to the wrong place for good.
     - Fill bits 255:240 carry start of picture, row pair and word column. After a pixel reset the block drops words and beats until each port shows a start of picture, and holds ``out_valid`` low until then. Positions are checked and mismatches counted.
     - ``test=pixel_reset``: a pixel reset alone in mid-stripe under traffic, output bit exact from the next picture, and a transfer on every pixel port in the first cycle after the reset ends.
   * - R7
     - high
     - Toggle handshake under one-sided resets. After one commit, request and acknowledge are both 1. A fabric reset returns the request to 0, and the pixel side takes 0 against 1 as a new request and copies reset values. A pixel reset reloads or not depending on whether the commit count was odd or even.
     - Each side sees the other's synchronized reset state. After a fabric reset the pixel side realigns its acknowledge without copying and keeps its configuration. After a pixel reset it asks for a fresh copy and issues no group until it arrives. The held copy is stable while a request is pending.
     - ``test=pixel_reset`` and ``test=fabric_reset``, each after an odd and an even number of commits.
   * - R8
     - medium
     - During a fabric reset ``hreadyout`` was high and transfers completed with OKAY and were discarded, and a transfer in the first cycle after the reset met logic still in reset for two more edges. On the pixel side, ready stayed high for three edges after ``pix_rst_n`` fell.
     - A selected transfer while the synchronized fabric reset is asserted gets the two-cycle ERROR response from flip-flops that need no reset. Pixel-side ready and ``out_valid`` are cleared one edge before the rest of the pixel domain.
     - ``test=fabric_reset`` and ``test=pixel_reset``: a read and a write during each reset and in the first cycle after it ends.
   * - R9
     - high
     - The plan gated only the caches, lanes, interpolators and port registers. About 5,500 of 11,700 flip-flops (read capture, A1, write words, queue, output buffer) would clock at idle, about 9 mW against 30 to 36 mW at full load, so idle read 25 to 30% against 15% and half load 64% against 60%.
     - Every register group wider than 16 bits is behind a clock gate, with the enables listed in the specification.
     - Power at idle, half and full load with testbench activity (``test=idle``, ``test=halfload``, ``test=workload``), ``scripts/power.sh``. On the clock tree's netlist without wires: 13.8% and 57.6% of full load (run ``route_first``). On the routed netlist with extracted parasitics at SS: 12.4% and 58.1% of 34.49 mW (run ``route_second``); 12.7% and 58.1% (run ``route_fourth``); 20.0% and 62.7% with one gate copy a cluster on the leaves (run ``route_fifth``); 13.6% and 59.3% of 29.56 mW with one gate copy a region and the ECO's clock flavour step (run ``route_sixth``).
   * - R10
     - medium
     - With the trunk branching early, about 240 ps of clock path on each side is not shared, and 5% OCV adds about 24 ps to a 60 ps nominal skew, over the 80 ps cap.
     - The trunk runs unbranched to the die centre before it splits. CTS aims at 45 ps nominal, gated branches are balanced, and port registers sit within 30 ps of the mean.
     - ``scripts/clock_tree.tcl`` on the clock tree's database, with derates: 488.4 ps of insertion and 175.4 ps of skew on the designed trunk and H-tree (run ``cts_third``); on the routed database with extracted parasitics 585.4 ps and 244.2 ps (run ``route_second``); nine tree variants on the current placement, the best 393.5 ps and 125.6 ps with gates split to 12 registers and SLVT clock cells (run ``cts_fourth``); 469.1 ps and 179.6 ps routed on that tree (run ``route_fourth``). The flow now builds the whole pixel tree itself, with every gate split into clusters that it drives directly and the free registers behind buffers of the same clusters, in SLVT: 334.8 ps and 72.9 ps on placement parasitics after the tree stage's repair, every port register within 22 ps of the mean (run ``cts_fifth``); routed, 290.7 ps and 75.8 ps (run ``route_fifth``). With one gate copy a region and the ECO's clock flavour step, 348.5 ps and 69.6 ps on the tree's database and 296.3 ps and 67.0 ps routed, every port register within 11 ps of the mean (run ``route_sixth``), within both caps.
   * - R11
     - low
     - The rounded core of 286 by 143 um is shorter than two macro rows plus a 50 um centre band (143.6 um).
     - The core was recomputed at the first synthesis so that the stack fits.
     - Floorplan check script (``make check-floorplan``): macros inside the core, no overlap, band height.

Findings during design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - medium
     - The plan resets the port ready registers from the first stage of the reset synchronizer. That stage can be metastable, and a synchronizer stage that feeds anything but the next stage fails the crossing rules.
     - ``mci_reset_sync`` has three stages. Ready and ``out_valid`` are cleared by the second stage and the rest of the domain by the third, so the ports still close one edge before the logic behind them is cleared.
     - ``test=pixel_reset`` (no transfer accepted in reset) and the crossings check of sign-off.
   * - D2
     - medium
     - The plan leaves the chroma sample positions of the 4:2:2 bilinear open. Taking the nearest two columns of either kind mixes Cb and Cr.
     - The two chroma samples are the nearest columns of the output pixel's own kind, two columns apart, with an eighth-pel weight (specification, "Bilinear samples"). They stay inside the 7-column region.
     - Model tests, ``test=corners`` and the case file of extreme vectors (odd and even integer offsets at the window edges).
   * - D3
     - low
     - After a pixel reset the pixel side waits for a fresh copy. If the fabric side is also in reset when the pixel side leaves reset, a copy offered only at the fabric's reset release is lost and the pixel side waits for ever.
     - The pixel side's need for a copy is a level that crosses to the fabric side, which offers the held copy whenever it is needed and nothing is pending.
     - Not covered by the testbench, whose runs assert one reset at a time. The unit simulation of the crossing that showed the fix is not kept in the repository.
   * - D4
     - high
     - A pixel reset alone in the last block row of picture N, after the first beats of picture N+1 were accepted for the next candidate table. Both fill ports restart on the start of N+1 and the candidate port on the start of N+2, so N+2 vectors are applied to N+1 frames for good and no status shows it. A reset between the start words of ``fill_prev`` and ``fill_next`` pairs the wrong frames in the same way.
     - The upstream numbers pictures modulo 16 and sends the number on the start word of both fill ports (bits 243:240) and on the first candidate beat (bits 26:23). After a pixel reset each port holds its first start. A port behind the latest start shown since the reset drops that picture, and the three ports restart together once they hold the same number. Outside the restart a number that does not rise by one counts in ERRORS.
     - ``test=pixel_reset_boundary``. Model tests of the start fields.
   * - D5
     - medium
     - The plan has the pixel side copy the registers at the next stripe start in one section and at the next picture start in another, and has candidate beats projected on entry in its unit table. A commit during stripe 20 of picture N would change stripes 21 to 63 of N, and the first beats of N+1, accepted while N runs, would be projected with the phase of N.
     - The copy is taken only at a picture start, once the previous picture has drained (R3), and beats are held raw until their own picture's configuration is active (R2). The specification and the model follow this one rule.
     - ``test=config``: a commit in the middle stripe of a three-stripe picture, PENDING still set after the next stripe starts, and beats of the next picture taken before its commit, every group bit exact with its own configuration.
   * - D6
     - medium
     - A fabric reset alone while a commit is pending and a picture is about to start. If the held copy cleared on the fabric edge, the pixel side, which sees the reset two or three cycles later, could copy bits that are changing. A pixel reset after the fabric reset and before a new commit then loads the cleared values.
     - The fabric side withdraws the request and clears the held copy only once its synchronizer shows that the pixel side has seen the reset, so a copy is either the whole commit or none of it. A pixel reset after a fabric reset takes the register reset values, which form a complete configuration, exactly as at power-up. The interface note states both outcomes.
     - ``test=fabric_reset``: the reset swept over 17 offsets around the picture start, each picture bit exact with either the committed or the previous configuration, then a pixel reset alone with the reset values bit exact.

Release 1.1
-----------

Findings P1 to P5 came from reading release 1.0's records against the work of release 1.1 (power and area recovery, views that the chip can time with, a shorter CI) before that work started, and they shaped it. G1 is the failing case of the one RTL change that the release allows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - A half-load target of 58% cannot be reached. The status and configuration gates take at most 0.8 mW off every load, giving (17.53 - 0.8) / (29.56 - 0.8) = 58.2%, and the hold buffers switch with the data, so removing them lowers full load more than half load (about 53% of a load-dependent cut falls on half load).
     - The targets follow from release 1.0's figures: full load at most 28.5 mW, idle at most 12.5% and half load at most 59.0% of full load.
     - ``make power`` on the routed database of the seventh, ninth and tenth passes, beside release 1.0 (runs ``route_seventh``, ``route_tenth``, ``release_1_1``): 28.03 mW at full load, 12.1% idle and 58.6% half load on the tenth pass and in release 1.1.
   * - P2
     - high
     - The scan stage runs before the tree, so its chains cannot follow clock arrivals, and its clusters no longer match the tree's region groups since the sixth tree. Ordering within the stitch's clusters alone would leave about 690 junction links capturing late, each a candidate for hold buffers.
     - The tree stage cuts and stitches the chains again once the tree is built and before hold repair (``flow/scan_reorder.tcl``), from the tree's own groups: flops within a group and groups along a chain by arrival, latest first, chain lengths kept. It rewrites the chain order file and lists the junction links beside it. The stitch scripts are inputs of the tree stage.
     - ``make scan-shift`` on all 16 chains and ``make hold-buffers`` on the final database, with the junction links counted apart (runs ``route_seventh``, ``route_tenth``, ``release_1_1``: 1,237 hold cells, 118 on scan links and 66 of those on junction links).
   * - P3
     - medium
     - An extra bench counts for coverage and mutants outside a release but not at one. A mutant of a new gate enable (a dropped reset term) killed only by an extra bench would fail the release's mutants check, or pass it without a test.
     - The locked testbench was shown against the change's failure cases before the change entered a pass. It catches 9 of the 12, and the other three (reset terms of ``ahb_hrdata``, of the STATUS and ERRORS copies and of the pixel side's configuration) are caught by the extra bench ``tests/bench/funen_mci_reset_tb.sv``. The locked testbench's miss stays in ``signoff/pending`` until the lock takes that test.
     - ``signoff run --only design,bench,coverage,mutants`` with no extra bench, all passing; ``tests/gates/run.sh``, 12 of 12 caught, 9 by the locked testbench in release 1.1. In release 1.2 the two tests are runs of the main testbench and it caught all 12 at commit 399d81f (finding E1), and 11 of the 12 since 399526f, ``cfg_reset_lost`` not caught (Releases, section Known weaknesses).
   * - P4
     - medium
     - 72,275 - (5,408 - 2,500) = 69,367 instances at the hold buffer cap, over an instance target of 69,000 before the new gates are counted.
     - The instance target is at most 69,500, consistent with the hold buffer cap.
     - Sign-off's ``placed_cells`` after the ECO (runs ``route_seventh``, ``route_tenth``, ``release_1_1``: 65,630).
   * - P5
     - medium
     - CI's flow leg alone is 28 min (synthesis 3.7, floorplan 3.8, global placement 20.5), so running the function checks beside it cannot reach 20 min.
     - The legs run side by side and the stage reports are skipped in CI, with identical databases. Global placement spends about three quarters of its time in two single-threaded timing-driven passes that no setting shortens without changing the placement, so the aim stays listed with the measured time.
     - ``.ci/run`` on clean clones: 28 min 36 s and 30 min 17 s; on the machine of 22 December 2026, 16 min 1 s and 14 min 4 s (Releases, section Known weaknesses).
   * - G1
     - medium
     - Clock gates on the status and configuration registers. A gate whose enable leaves out its register's synchronous reset term keeps the old value through a reset: ``ahb_hrdata`` after a fabric reset, the STATUS and ERRORS copies in their first 10 ns after one, and the pixel side's configuration across a pixel reset held inside a fabric reset. An enable that misses a load condition loses a write, or leaves the gate shut after a reset.
     - Each gate's enable is its register's whole load condition, the reset term included (``mci_regs``, ``mci_config_sync``). The crossings keep their schemes, the held configuration word and the status snapshot, with each gate's enable taken from the same synchronized handshake that qualified the load before.
     - ``tests/gates/run.sh`` (12 planted failure cases); the reset tests ``fabric_clear`` and ``nested_reset``, an extra bench in release 1.1 and part of ``test=fabric_reset`` and ``test=registers`` from release 1.2; sign-off's ``crossings``, ``rtl`` and ``equiv`` (runs ``route_seventh``, ``route_tenth``, ``release_1_1``).

Release 1.2
-----------

Findings E1 to E5 came from reading the job of release 1.2 (spare cells in the base, and ECO 1 on them as a metal-only change) against the requirements, release 1.1 and the sign-off command's documentation before the work started, and they shaped it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - design.json already lists 12 bench runs, the most that sign-off's bench allows. The two reset tests as runs of their own make 14, and ECO 1's test a 15th, so ``design`` fails in CI and in both sign-offs.
     - ``fabric_clear`` is part of ``test=fabric_reset`` and ``nested_reset`` part of ``test=registers``, and ECO 1's test is part of ``test=pixel_reset`` in the patched testbench, so both configurations keep 12 runs.
     - ``signoff run --only design,bench,coverage,mutants`` on both configurations, all passing; 12 runs in 2.2 s of simulation (2.5 s patched), the bench check 27 s with compilation; ``tests/gates/run.sh``, 12 of 12 caught by the main testbench at commit 399d81f, and 11 of 12 since 399526f.
   * - E2
     - high
     - Spare flops with tied inputs are either SDFH, which the stitch counts against the flops reached from the clocks (FLW-921 stops the scan stage), or plain flops, which the floorplan check fails and which sit outside full scan. An ECO that clocks a new flop adds a sink that a kept clock tree refuses.
     - Spare flops are scan flops in the chains with D tied, clocked from the free tree of ``pix_clk`` (``fab_clk`` in the groups beside the bus side of ``mci_regs``, its configuration registers and the status copy), with SE on the scan enable tree, so every scan link out of one is timed in both modes. The group's spare clock gate has every input on the tie. A held gate in front of the flops, as in the eleventh pass, left them with no clock in either mode, since the timer takes a gate with ENA on a tie low for a constant. An ECO rewires D and Q only, or moves a spare flop behind the spare gate.
     - ``make check-floorplan`` (754 spare cells in 54 groups, every flop clocked from its port with no gate; 767 in 55 groups since the sixteenth pass), the stitch's count of 108 spare flops in the chains (110 since the sixteenth pass), ``make scan-shift`` through all 16 chains, sign-off's ``equiv`` and ``constrained`` in both modes, and the power ratios with the spares (runs ``route_eleventh``, ``route_twelfth``, ``route_sixteenth``).
   * - E3
     - high
     - After ``pix_rst_n`` falls, the fabric side shows PIXEL_RESET at edge F and the first read that shows it samples at F + 1, while the status copy gets a zero snapshot only 2 to 3 fabric periods later. A test that reads later in the reset passes on release 1.1, and a fix that clears the copy while PIXEL_RESET is shown clears it one edge late and passes such a test in half the phases.
     - ECO 1 masks STATUS.PICTURES and the ERRORS counts with the synchronized pixel running flag in the same cycle in which PIXEL_RESET is shown (``eco/rtl.patch``, 40 NOR2 gates of the copy's QN and the pixel reset flag). The group beside the status copy holds 49 NOR2 and 5 buffers for it. The test polls STATUS back to back through two pixel resets in mid-traffic, with PICTURES at least 1 and one mismatch on each port, one reset for each phase of the hazard.
     - ``test=pixel_reset`` of the patched testbench fails on release 1.1's RTL (PICTURES 2 in the first read that shows PIXEL_RESET) and on the one-edge-late patch (``eco/faults/one_edge_late.patch``, caught in one of the two phases), and passes on the patched RTL; gate simulation of the patched testbench fails on the base's final layout and passes on the ECO's (run ``route_eleventh``, faults of ``signoff/funen_mci_eco1.toml``).
   * - E4
     - medium
     - The base variant's ``6_final.odb`` comes before the threshold-voltage ECO, so a [frozen] start there fails ``base_layers`` and an ECO started there drops the swaps, and an ECO written as variant ``eco`` overwrites its own start.
     - The [frozen] start is the threshold-voltage ECO's final database (variant ``eco``), and ECO 1 writes the variant ``eco_status``, which the ECO configuration's files, views, pictures, own checks and faults name.
     - ``signoff run signoff/funen_mci_eco1.toml``: ``frozen`` passes with ``base_layers`` and ``clock_tree`` kept, and 0 cells added, removed, moved or resized (run ``route_eleventh``).
   * - E5
     - medium
     - The ECO configuration names copies that make writes under ``build/``, which is empty in a clean clone, and CI's function leg runs no make step, so ``design`` fails there, and coverage and mutants of the patched RTL never run in CI.
     - CI's leg ``eco1`` runs ``make eco1-sources`` and then ``signoff run signoff/funen_mci_eco1.toml --only lock,design,bench,coverage,mutants``, beside the base's function leg.
     - ``.ci/run`` on clean clones of 0dd583e and f4bfe36: CI PASS in 12 min 56 s and 15 min 44 s, the ECO's leg 1 min 24 s (run ``route_eleventh``).

