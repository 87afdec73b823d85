Releases
========

Funen-MCI is released as a signed-off ASAP7 hard macro, and a release is named by its commit.
Each release has a run record, and ``runs/signoff.csv`` at the release's commit holds the
figures that its sign-off recorded.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Date
     - Record
   * - 1.0
     - a7cc646
     - 21 December 2026
     - run `release_1_0 <../runs/release_1_0.rst>`__, ``runs/signoff.csv`` at a7cc646
   * - 1.1
     - 3eb3c39
     - 22 December 2026
     - run `release_1_1 <../runs/release_1_1.rst>`__, `runs/signoff.csv <../runs/signoff.csv>`__

Rebuilding a release
--------------------

To rebuild a release, we check out its commit in a clone beside the lock with an empty
``build/`` and run ``make signoff``, then the release sign-off::

   git checkout 3eb3c39        # release 1.1 (a7cc646 for release 1.0)
   make signoff
   signoff run signoff/funen_mci.toml -j 8 --release --out build/signoff/release

Release 1.0's views are optimistic against flat timing by up to 40.3 ps, so a chip that uses
release 1.0 must be timed flat.

Release 1.1
-----------

Release 1.1 is commit 3eb3c39. A clean clone beside the lock, with an empty build folder, was
built by ``make global-route`` and then ``make signoff``. It gave ``SIGNOFF PASS`` with the
locked limits compared and every committed view rebuilt byte for byte. ``signoff run
--release`` on the same build then gave ``SIGNOFF PASS funen_mci: 31 passed`` with 9 of 9
planted faults and 21 of 21 recorded figures (run `release_1_1 <../runs/release_1_1.rst>`__).
Every target of the specification and of the release is met, and every own check passes. The
layout, sign-off and own-check figures of release 1.1 come from the release build of 3eb3c39.
The later commits add its record, ``make grt-repeat`` and ``scripts/grt_steps.tcl``, and
change no stage's input.

The first attempt, a clean build of 705181b, failed sign-off's ``rebuilt`` check alone, since
its global route differed from the tenth pass's.

.. figure:: ../runs/release_1_1_placement.png
   :width: 100%

   Placement by unit with the pixel clock trunk and H stages, release 1.1 (run
   ``release_1_1``).

Against release 1.0, release 1.1 brings the following changes (runs
`route_seventh <../runs/route_seventh.rst>`__, `route_tenth <../runs/route_tenth.rst>`__ and
`release_1_1 <../runs/release_1_1.rst>`__):

- Clock gates on the status and configuration registers, which is the one RTL change. The
  fifth pass's power report (run `route_fifth <../runs/route_fifth.rst>`__) showed that these
  registers ran free and took about 0.8 mW at idle. The locked testbench was shown against the
  gates' failure cases, with an extra bench for the three it misses (``tests/gates/run.sh``,
  ``tests/bench/``).
- Scan chains stitched again by clock arrival in the tree stage (``flow/scan_reorder.tcl``).
- The kit's delay cells for hold repair, at a 12 ps margin.
- A tree below each fabric gate.
- A late register step in the tree stage, which taps a cache gate again off the latest
  register's clock path (``flow/clock_balance.tcl``).
- Scan flops from LVT to RVT and a slew step in the ECO (``scripts/eco.tcl``).
- Liberty views with derated, slew-dependent arcs, input capacitance ranges and ``_min``
  files, and a view test that fails on any port over 1 ps.
- The hold cell count (``make hold-buffers``) and CI's legs side by side.
- A global route stage on one thread (``flow/backend.make``), so that a clean build gives the
  same design. The stage had been found to give a different database from run to run at 4 and
  8 threads. ``make grt-repeat`` runs the stage twice on one tree database and fails unless
  both databases are equal.

Release 1.1 has 1,237 hold cells (118 on scan links) and 65,630 instances. It takes 28.03 mW at
full load, with idle at 12.1% and half load at 58.6% of it, and closes setup with +5.0 ps and
hold with +8.4 ps in sign-off.

Release 1.1 against release 1.0
-------------------------------

The table gives release 1.1's own targets and the specification's main limits, with the figures
of release 1.1 (run `release_1_1 <../runs/release_1_1.rst>`__) and release 1.0 (run
`release_1_0 <../runs/release_1_0.rst>`__).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target or limit
     - Release 1.1
     - Release 1.0
   * - Hold cells in the final database (on scan links)
     - at most 2,500 (1,000)
     - 1,237 (118, of which 66 on junction links), ``make hold-buffers``
     - 6,829 (4,408)
   * - Instances after the ECO (sign-off's ``placed_cells``)
     - at most 69,500
     - 65,630
     - 72,275
   * - Cells at synthesis
     - about 50,000 planned
     - 59,934
     - 61,076
   * - Standard-cell power at full load, SS
     - at most 28.5 mW
     - 28.03 mW
     - 29.56 mW
   * - Idle and half load, share of full load
     - at most 12.5% and 59.0%
     - 12.1% and 58.6%
     - 13.6% and 59.3%
   * - Setup and hold in sign-off
     - met
     - +5.0 ps and +8.4 ps
     - +7.6 ps and +6.4 ps
   * - Pixel clock insertion and skew, tree's database
     - 350 ps and 80 ps
     - 345.4 ps and 67.9 ps
     - 348.5 ps and 69.6 ps
   * - Pixel clock insertion and skew, routed after the ECO
     - 350 ps and 80 ps
     - 300.0 ps and 66.1 ps
     - 296.3 ps and 67.0 ps
   * - Port register skew (sign-off)
     - 42.1 ps
     - 8.4 ps at SS
     - 12.7 ps
   * - Clock pin slew at TT (sign-off)
     - 60 ps
     - 23.7 ps
     - 25.8 ps
   * - Worst cell slew (sign-off)
     - 320 ps
     - 306.3 ps at SS
     - 264.4 ps
   * - Static IR drop
     - at most 3%
     - 1.89% and 1.80%
     - 1.89% and 1.80%
   * - SLVT share
     - at most 35%
     - 2.4% (1,597 SLVT of 65,630 cells)
     - 1.3% of 72,131 cells
   * - Views against flat timing
     - within 1 ps
     - at most 0.7 ps optimistic (input hold)
     - up to 40.3 ps optimistic

Release 1.1 gives up some margin against release 1.0 in four figures:

- Setup is +5.0 ps against +7.6 ps.
- The routed insertion is 3.7 ps later (300.0 against 296.3 ps), 50 ps under the cap.
- The worst cell slew is 41.9 ps nearer its limit (306.3 against 264.4 ps at SS, on
  ``align_prev/_11252_/A``), 13.7 ps under it.
- The SLVT share is 2.4% against 1.3% (limit 35%).

The tree, its repair, the routing and the ECO all changed between the releases, and the share
of each in these figures was not separated. The ECO's slew step swaps a driver only once a pin
is over the limit, so a build can come close to it. The tenth pass, with the same design up to
the tree's database and another global route, had +9.2 ps of setup and 291.0 ps of worst slew
(run `route_tenth <../runs/route_tenth.rst>`__). Every other figure above has as much margin as
in release 1.0 or more.

The two releases were built and signed off as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.0
   * - Commit
     - 3eb3c39
     - a7cc646
   * - Build
     - ``make global-route``, then ``make signoff``, in a clean clone beside the lock with an
       empty build folder, 20:50 to 23:00 UTC on 22 December 2026 (2 h 10 min, with 7 min
       waiting between the commands for another run's detailed route to end, so 2 h 3 min of
       work)
     - ``make signoff`` in a clean clone with an empty build folder, 17:53 to 21:27 UTC on
       21 December 2026 (3 h 34 min, 15 cores, on a slower machine)
   * - Sign-off of the build
     - ``SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record``
     - ``SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record``
   * - Release sign-off
     - ``SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels``, 9 of 9
       planted faults, 21 of 21 recorded figures, 23:00 to 23:29 UTC
     - ``SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels``, 8 of 8
       planted faults, 21 of 21 recorded figures
   * - Own checks
     - all pass (clock caps on both databases, power ratios, scan shift, SLVT share, known
       risk, hold cells, four-state, view test)
     - all pass
   * - Open
     - the locked testbench's miss of 3 gate failure cases (``signoff/pending``), and the
       known weaknesses below
     - nothing against a target or a sign-off check
   * - Record
     - run `release_1_1 <../runs/release_1_1.rst>`__, `runs/signoff.csv <../runs/signoff.csv>`__
     - run `release_1_0 <../runs/release_1_0.rst>`__, ``runs/signoff.csv`` at a7cc646
   * - Views
     - ``views/`` (LEF, Liberty at SS, TT and FF with ``_min`` files, integration SDC)
     - the same files without ``_min``, at a7cc646

Release 1.0
-----------

Release 1.0 is commit a7cc646. ``make signoff`` in a clean clone with an empty build folder
gave ``SIGNOFF PASS`` with the locked limits compared, and ``signoff run --release`` then
passed with the planted faults (run `release_1_0 <../runs/release_1_0.rst>`__). Release 1.0 is
a clean rebuild of the sixth pass, whose final database had reached ``SIGNOFF PASS`` in
``func`` and ``shift`` with every own check passing, the power ratios among them (run
`route_sixth <../runs/route_sixth.rst>`__).

Closed items
------------

These parts of the work are complete:

- The specification, interface note, floorplan note, integration note and design review table.
- The bit-exact Python model with its tests, and two generated cases that tie it to the
  testbench.
- The full RTL, one module a file, with scan ports, clock gates and the wrappers.
- The testbench of twelve runs, with its own reference model. Coverage and mutants pass, with
  no surviving mutant.
- The constraints for both modes, with sign-off port budgets for the scan ports. Synthesis,
  the floorplan, the scan swap and placement.
- Scan chains stitched by the clock tree's clusters, each ending in a ``scan_mode`` gate and a
  port buffer.
- The pixel clock tree built by the flow's own script. It has a trunk, three H stages, leaf
  buffers and one gate copy a region with register buffers behind it, and the last three
  stages are trimmed by size. It is within the specification's insertion and skew caps on the
  tree's and the routed database, and within sign-off's port skew and clock slew limits.
- Global and detailed routing to no violation, fill and GDS, and the ECO as a threshold-voltage
  swap on the routed database (the clock flavour step, setup and hold rounds, and the leakage
  step), all as scripted stages of ``make``.
- The known-risk report, which gives each cache gate's enable slack, the clock arrival at each
  bank (farthest first) and at each lane, with the margin under the insertion cap
  (``make known-risk``).
- The hand-off views: LEF, Liberty at SS, TT and FF, the netlists with and without supply pins,
  SPEF, GDS and an integration SDC. The text views are committed under ``views/`` and held to
  the build by sign-off's ``rebuilt`` check, and a view test compares them with flat timing
  (``make views-test``).
- Path reports (``make paths``) and pictures (``make pictures``) for each pass, and planted
  faults for each own check in the sign-off configuration.
- CI with the model tests, the testbench with coverage and mutants, the four-state check, the
  flow through global placement, the early sign-off check and the floorplan check. The flow
  runs beside the other checks, and each of the three legs writes its own log in
  ``build/ci/legs``.
- Releases 1.0 and 1.1, as described above.

The power ratios were open through the fifth pass. Four measures closed them in turn (runs
`cts_sixth <../runs/cts_sixth.rst>`__ and `route_sixth <../runs/route_sixth.rst>`__):

- the threshold swap for leakage in the ECO (fifth pass, 1.34 mW off idle)
- one gate copy a region with register buffers behind it, in place of one a cluster (sixth
  tree)
- the trim of that tree by size
- the ECO's clock flavour step, which moves the tree's last two stages to LVT

Release 1.1's lower targets were met by the gated status and configuration registers, the hold
cells cut from 6,829 to 1,237, and the scan flops moved to RVT (runs
`route_seventh <../runs/route_seventh.rst>`__, `route_tenth <../runs/route_tenth.rst>`__ and
`release_1_1 <../runs/release_1_1.rst>`__). The earlier attempt with the gates on the H stage
(run `route_fifth <../runs/route_fifth.rst>`__) missed both clock caps and is not in the flow.
Half load keeps 1.4 points of margin under its limit, and 0.4 under release 1.1's target.

After release 1.1
-----------------

Release 1.2 was to put spare cells into the base and make ECO 1 (STATUS.PICTURES and the
ERRORS counts read 0 from the edge at which PIXEL_RESET is shown) as a metal-only change on
them. The eleventh pass did both (run `route_eleventh <../runs/route_eleventh.rst>`__): ECO 1
kept every cell and place of the base, and both configurations failed sign-off on the spare
flops, whose clock gates were held off. Its scripts, patches and sign-off configuration
(``flow/eco1.make``, ``scripts/eco_patch.py``, ``scripts/eco_spares.tcl``,
``scripts/eco_nets.py``, ``eco/`` and ``signoff/funen_mci_eco1.toml``) stay in the tree and run
at commit 6ea2ac7, by ``make signoff`` there. The main testbench holds the reset tests, with
12 runs, and at that commit caught all 12 failure cases of the status and configuration clock
gates (``tests/gates/run.sh``).

Two functional bugs were then found, and the block was laid out again from mended RTL in the
twelfth pass (run `route_twelfth <../runs/route_twelfth.rst>`__), which carries ECO 1's mask
in ``mci_config_sync`` itself:

- A pixel reset between the start words of the two fill ports hung the block when the fill
  engine kept its ports within a few words of each other. A fill port now takes its held
  picture into the window while the others catch up, and drops it when it can take no more
  and the other fill port has had no offer for 255 cycles.
- Fill words of a picture written before it started were judged with the previous picture's
  geometry, and ERRORS counted false mismatches. The fill port now counts such words without
  an end and settles them with the picture's own geometry at its start.

The spare flops now hang on the free clock tree, and ``equiv`` and ``constrained`` pass. The
twelfth pass gave ``SIGNOFF OPEN`` with 30 checks passing: its placed database failed ``make
check-floorplan`` by the spare group beside ``mci_regs`` (5.1 um from its registers' centre,
which lies in a macro halo), so sign-off's fault ``macro_turned`` was not judged, and its tree
database's latest register was 3.9 ps over the 350 ps cap.

The thirteenth pass (run `route_thirteenth <../runs/route_thirteenth.rst>`__) laid the block out
again from the twelfth pass's global placement, with the two ECO spare groups laid out on the
rows nearest their registers and held FIRM through placement, and with the trunk and the first
two H levels of the pixel clock sized for the least mean register arrival (BUFx12f in place of
BUFx16f). It gives ``SIGNOFF PASS`` with 31 checks passing. Its threshold-voltage ECO then ran
again with a last leakage step, LVT logic to RVT, and sign-off passed again; the figures below
are from that ECO.

A fill engine that paused its two fill ports in turn then hung the restart after power-up or a
pixel reset: the fill ports dropped their held pictures in turn for each other's 255 idle
cycles and never held a start together, while the candidate port held the first picture's. Each
fill port now makes that drop once at most after a reset, and ``test=pixel_reset`` holds the
case. The fourteenth pass (run `route_fourteenth <../runs/route_fourteenth.rst>`__) laid the
block out again from that RTL and gives ``SIGNOFF PASS`` with 31 checks passing. It is not a
release: release 1.2's idle ratio is missed, and no release run was made.

A fill engine that runs as far ahead of the candidate port as it allows itself then hung the
restart: once each fill port had made its idle drop, neither could hold a start again, and the
candidate port left its held start only through the compare. The sequencer now keeps the
latest start held since the reset, or the picture after an idle drop, and a port whose held
start is behind it drops that start at once; an idle drop needs the waiting ports to have
discarded a transfer since the reset, and the candidate port makes one of its own. The
fifteenth pass (run `route_fifteenth <../runs/route_fifteenth.rst>`__) laid that RTL out and
gave ``SIGNOFF FAIL`` with 30 checks passing: the flops of ``mci_regs`` lay on both sides of
``cache_next``'s bank 0, so the ECO group beside them stood 6.9 um from their centre and
``faults`` could not judge ``macro_turned``, and the view test read 1.1 ps on two inputs whose
port buffers stood about 50 um from their pins. The sixteenth pass (run `route_sixteenth
<../runs/route_sixteenth.rst>`__) gives the bus side and the configuration registers of
``mci_regs`` an ECO group each, puts every port buffer at its pin after global placement, and
laid the block out again from placement. It gives ``SIGNOFF PASS`` with 31 checks passing, once its views were committed.

The sixteenth pass's trunk broke the kit's M6.W.3 outside the windows that sign-off's DRC
draws, and the grid's via stacks left M3 gaps at short edges that the flow's deck does not
measure. The seventeenth pass (run `route_seventeenth <../runs/route_seventeenth.rst>`__)
draws the trunk at the minimum width, keeps signal wires 25 nm from the grid's M3 pads, adds
``make drc-full`` for the kit's rules over the whole die, and routes again the two nets of one
corner spacing on M4 in its ECO. Laid out from synthesis in an empty build folder, it gives
``SIGNOFF PASS`` with 31 checks passing. It is not a release: release 1.2's idle and half load ratios
are missed, and no release run was made.

A pixel reset that cleared the rest of a picture that the candidate upstream had already sent
then hung the restart, when that upstream waited for the fill engine to finish the picture
before it: both fill ports held the next start with full windows, and the candidate port,
offered nothing, counted as never idle. A port that has dropped nothing since the reset now
counts as idle after 8,191 cycles without an offer, and the fill ports drop their picture when
the candidate port is idle. The eighteenth pass (run `route_eighteenth
<../runs/route_eighteenth.rst>`__) laid that RTL out and missed two own targets: its idle
counts ran from the reset and took idle power to 13.2% of full load, and its routed tree read
86.0 ps of skew. The counts now run only while a port holds a start, and the ECO ends with a
skew step. The nineteenth pass (run `route_nineteenth <../runs/route_nineteenth.rst>`__),
from synthesis in an empty build folder, gives ``SIGNOFF PASS`` with 31 checks passing once its views were committed, and every own
check passes. It is not a release:
release 1.2's idle and half load ratios are missed, and no release run was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Nineteenth pass
     - Seventeenth pass
     - Sixteenth pass
     - Fifteenth pass
     - Fourteenth pass
     - Thirteenth pass
     - Release 1.1
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - FAIL on ``faults`` (``macro_turned`` not judged)
     - PASS
     - PASS
     - PASS
   * - Instances after the ECO
     - at most 69,500
     - 67,610
     - 67,683
     - 67,657
     - 67,610
     - 67,791
     - 66,830
     - 65,630
   * - Hold cells (on scan links)
     - at most 2,500 (1,000)
     - 1,206 (90)
     - 1,235 (90)
     - 1,234 (89)
     - 1,163 (91)
     - 1,149 (83)
     - 1,174 (104)
     - 1,237 (118)
   * - Standard-cell power at full load, SS
     - at most 28.5 mW (release 1.2)
     - 27.90 mW
     - 27.96 mW
     - 27.90 mW
     - 27.86 mW
     - 28.06 mW
     - 27.82 mW
     - 28.03 mW
   * - Idle and half load, share of full load
     - at most 15% and 60%; 12.5% and 59.0% (release 1.2)
     - 12.9% and 59.0%
     - 12.9% and 59.1%
     - 12.8% and 59.1%
     - 12.8% and 59.2%
     - 12.6% and 58.9%
     - 12.8% and 58.97%
     - 12.1% and 58.6%
   * - Worst cell slew at SS
     - at most 300 ps (release 1.2)
     - 292.2 ps
     - 274.6 ps
     - 271.9 ps
     - 275.6 ps
     - 264.8 ps
     - 284.5 ps
     - 306.3 ps
   * - Setup and hold in sign-off
     - met
     - +6.3 ps and +7.0 ps
     - +8.0 ps and +5.4 ps
     - +7.5 ps and +5.2 ps
     - +7.3 ps and +1.9 ps
     - +10.6 ps and +3.0 ps
     - +9.5 ps and +6.4 ps
     - +5.0 ps and +8.4 ps
   * - Pixel clock insertion and skew, tree's database and routed
     - 350 ps and 80 ps
     - 344.8 and 67.9 ps, 292.4 and 63.7 ps
     - 345.9 and 69.6 ps, 291.2 and 62.7 ps
     - 345.9 and 69.6 ps, 295.0 and 66.4 ps
     - 341.8 and 68.2 ps, 296.1 and 64.0 ps
     - 345.7 and 72.3 ps, 298.9 and 67.6 ps
     - 345.7 and 68.3 ps, 302.2 and 69.4 ps
     - 345.4 and 67.9 ps, 300.0 and 66.1 ps
   * - Port register skew
     - 42.1 ps
     - 31.1 ps
     - 28.9 ps
     - 29.3 ps
     - 30.5 ps
     - 31.4 ps
     - 32.6 ps
     - 32.4 ps
   * - Main testbench
     - 12 runs
     - 12 runs, 11 of 12 gate failure cases (at 8f7abb7)
     - 12 runs, 11 of 12 gate failure cases
     - 12 runs, 11 of 12 gate failure cases
     - 12 runs, 11 of 12 gate failure cases
     - 12 runs, 11 of 12 gate failure cases
     - 12 runs, 11 of 12 gate failure cases
     - 12 runs, 9 of 12

Open items
----------

The open items stand in ``signoff/pending``:

- Idle and half load miss release 1.2's targets of 12.5% and 59.0% (12.9% and 59.0%, read as
  12.86% and 59.001%, in the nineteenth pass; the specification's 15% and 60% are met).
- The main testbench catches 11 of the 12 clock gate failure cases of ``tests/gates/run.sh``
  (see Known weaknesses).
- Sign-off's DRC draws 90 of the die's 450 windows, and its deck drops M1 to M3 spacing
  markers at short edges and never finds M6.S.5 or M7.S.5. Both rows give 'tool:' as their
  reason, and ``make drc-full`` stands in for the rules that it measures (see Known
  weaknesses).

The release run (a clean clone, ``make signoff``, ``signoff run --release``) of the main branch
was not made.

Known weaknesses
----------------

- Window columns ``x0 + 76`` and ``x0 + 77`` and row ``y + 13`` reach the output only at phase
  0, where the previous frame's pixel is taken whatever the winner, so a fault confined to them
  cannot be seen at the ports.
- The testbench asserts one reset at a time. Overlapping pixel and fabric resets were simulated
  only at unit level, outside the repository.
- Picture numbers 8 apart after a pixel reset are taken as 8 behind for the port whose start
  comes later, which then drops pictures until its number equals the other's. The restart then
  pairs pictures 16 apart. The interface note requires the upstream to keep its ports within
  seven pictures.
- The restart state after a pixel reset (dropping, held, running) and its idle count are
  written out twice, in ``mci_fill_port`` and ``mci_cand_queue``. A shared module would serve
  both. The testbench's new restart cases also repeat much of their set-up and checks.
- In release 1.1, STATUS keeps the old PICTURES count while the pixel domain is in reset, for
  up to about 10 ns. The present RTL masks it.
- Icarus cannot parse ``rtl/mci_address.sv`` (loop-indexed selects of packed 2-D arrays). The
  four-state check therefore elaborates the RTL through Yosys first, which makes its X
  behaviour that of Yosys's mux trees.
- Release 1.1's locked testbench missed 3 of the 12 failure cases of the status and
  configuration clock gates, which an extra bench caught. The main testbench now holds those
  tests. Its nested reset case rests on a reading of the interface note, which
  allows each reset alone at any time but does not state the order of overlapping releases.
- The main testbench catches 11 of the 12 failure cases of ``tests/gates/run.sh`` since commit
  399526f. ``cfg_reset_lost`` (the pixel side's configuration gate without its reset term) is
  not caught. At 71a9098 ``test=registers`` caught it through ERRORS, because the fill ports
  judged the restarted picture's words with the stale configuration. Since 399526f they judge
  words of a picture that has not started without it. Whether any port can still show the
  lost reset term has not been established.
- ECO 1's detailed route (at commit 6ea2ac7) stopped once on a pin without an access point on
  a net that the patch did not touch (DRT-1231), after it had taken every wire out of the
  database, so the second route rerouted 34,399 nets. A later metal-only ECO should route from
  a database written before the route, so that a retry starts from the base's wires.
- A port that can take no more of its held picture drops it when the ports without a start
  are idle (each port once at most after the reset). A port is idle after 255 cycles without
  an offer once it has dropped a transfer since the reset, and after 8,191 cycles before that,
  counting only cycles in which another port holds a start. An upstream that pauses a port
  that long at such a moment, or starts a port that much later than the others after a reset,
  restarts on a later picture than the first that all three ports show.
- A hand mutant that drops the start term from the idle count's clock enable passes the main
  testbench. The count that it leaves uncleared lasts a few cycles after a drop and matters
  only after a second drop of the same port. This was reasoned, not proven.
- The seventeenth pass's ECO routed two nets again that it named, for one corner spacing on M4
  that sign-off's routing check found and the router's own count passed. Its script
  (``scripts/eco_reroute.tcl``) stays in the tree, outside the build, and runs at commit
  91dc077. A bare ``drt::check_drc`` of the whole database lists 903 markers, most at its
  tiles' edges, so the flow has no check of its own that finds such a marker, and a later
  layout that shows one in sign-off's routing check needs a list of its own.
- The tree stage judges the cache gates' taps on its estimate with the clock wires as M5, which
  missed how two stubs on one level-2 branch slowed the registers below it in the eighteenth
  pass (86.0 ps of routed skew). The ECO's skew step mends such a tree with flavour swaps only,
  which can move an arrival by about 15 ps at a cell, and only where setup and hold allow.
- The routed layout holds 2,337 parallel runs under 44 nm on adjacent M4 to M7 tracks (S.5),
  mostly via landings of two nets that overlap by 1 nm. Sign-off counts M4.S.5 and M5.S.5 as
  rules that stock blocks break, and ``make drc-full`` counts S.5 without judging it.
- The sign-off command's ``drc`` runs the flow's KLayout deck on a sampled fifth of the die's
  10 um windows. Over the whole die only ``make drc-full`` measures the kit's rules. It judges
  W.3 on M4 to M7 and S.1 to S.6 on M2 and M3, and counts S.5 on M4 to M7 (parallel runs
  under 44 nm on adjacent tracks, mostly via pads that overlap by 1 nm) without judging it,
  since sign-off counts M4.S.5 and M5.S.5 as rules that stock blocks break. The deck's other
  rules are not measured outside the drawn windows, and W.4 and AUX.4 of M4 to M7 (wide wires
  against the tracks) are measured nowhere.
- An ECO group stands at the centre of its registers' set, which placement decides. A set
  that placement splits across a macro has its centre off the rows, as ``mci_regs`` as a whole
  had in the fifteenth pass; the check then fails and the sets must be split again.
- On the tree's database the latest register keeps 5.2 ps of the 350 ps cap (344.8 ps in the
  nineteenth pass, on the placement's estimate with the clock wires as M5); the routed tree
  reads 292.4 ps.
- Hold in sign-off is +7.0 ps and setup +6.3 ps in the nineteenth pass.
- 88 clock buffers drive only spare flops (about 0.35 mW in a vectorless estimate), because
  most spare groups stand far from a free register.
- CI takes 26 to 30.5 minutes against the aim of 20, in four runs on clean clones on this
  machine while it was shared with other runs. Commit a207b2c took 30 min 34 s and 0c1a44b
  took 25 min 52 s. On the machine of 22 December 2026, clean clones of 2ab974c and 4d3b908
  passed in 16 min 1 s (flow leg 15 min 56 s, global placement 9 min 6 s) and 14 min 4 s, under
  the aim. The time follows the machine. The three legs run side by side, so the flow leg sets
  the time, and global placement takes 17 to 20 minutes of it. About three quarters of that
  goes to its two timing-driven passes, each of which repairs the whole netlist virtually on
  one thread, and no setting of the placer shortens them without changing the placement (run
  `route_seventh <../runs/route_seventh.rst>`__).
- The clock tree is built with SLVT clock cells where the plan names LVT. The same tree in LVT
  stayed near 390 ps of insertion on placement parasitics (run
  `cts_fifth <../runs/cts_fifth.rst>`__). The ECO's clock flavour step moves the last two
  stages to LVT on the routed database, so the clock check of the tree's database (345.4 ps in
  release 1.1, 348.5 ps in release 1.0) reads the tree before that step. The tree database's
  latest register came under the cap in release 1.1 only with the late register step, after
  two other attempts missed (run `route_tenth <../runs/route_tenth.rst>`__), and it keeps
  4.6 ps. Trunk, H stages and leaves stay SLVT.
- Half load is 59.0% of full load in the nineteenth pass (59.001%), 1.0 point under its limit
  and at release 1.2's target. A change that adds switching behind the gates can take it over
  the limit.
- The junction links between the tree's groups can still capture later than they launch (336
  of 449 in the tree stage of release 1.1), and 66 of the 118 hold cells on scan links sit on
  them. The worst hold path of the tenth pass (+8.3 ps at FF) was one of them (run
  `route_tenth <../runs/route_tenth.rst>`__).
- The Liberty views give each input its net's capacitance range and carry no hold guard. The
  latest clock-to-output arcs carry 0.5 ps, set from the view test's own harness, whose launch
  registers are DFFHQNx1 with no wire outside the block, and in which input hold reads at most
  0.3 ps optimistic in the nineteenth pass. A much weaker chip driver, a long chip-side wire or a slow clock edge at
  the pin has not been compared (a 20 ps clock transition made input hold and output setup 4.5
  to 6.4 ps optimistic at SS). Output hold needs the ``_min`` views read for min analysis
  (`Funen-MCI integration <integration.rst>`__).
- The committed views come from the nineteenth pass's build (commit 63cfc45), made from
  synthesis in an empty build folder of a checkout of commit 5efb484 (run `route_nineteenth
  <../runs/route_nineteenth.rst>`__). No clean clone has rebuilt them. A
  pass with another tree or ECO builds other views, and sign-off's ``rebuilt`` check then fails
  until they are committed again.
- The global route stage runs on one thread (37 min in the release build, against about 16 at
  4 threads) because its database differed from run to run at 4 and 8 threads, and once, in
  the tenth pass, its design too (run `release_1_1 <../runs/release_1_1.rst>`__). At one thread
  every run gave the same design, but its database's bytes can still differ between folders,
  and which list or tie changed the tenth pass's design was not found. The tree stage still
  repairs hold on 8 threads. Its database came out the same in the three builds of release
  1.1's design and in two runs side by side on the release build's scanned placement (sha1
  ``f1a106c67df2`` each time), but no check of the project repeats it as ``make grt-repeat``
  does the global route.
- The router has one layer range for all clock nets, so the global route stage types every
  clock net other than the trunk and the two upper H-tree levels as a signal net, to route it
  on M2 to M7. The nets stay clock nets for timing, which finds them from the clocks.
- The ECO changes threshold voltages only. An ECO with new cells would need a full detailed
  route (run `route_fourth <../runs/route_fourth.rst>`__).
- The cache macros' GDS is the kit's empty stub, so DRC and LVS see them as black boxes.
- Sign-off's DRC draws 90 of the die's 450 windows. The other windows have not been checked.
- Sign-off's ``rtl`` check passes but is not a full proof. It compares with ``scan_en`` and
  ``scan_mode`` at 0 and leaves out the ``scan_out`` outputs (scan shift is checked by
  ``make scan-shift``). In release 1.1, 3 of its 36,126 compare points
  (``address.next_control[3]``, ``address.prev_control[3]``,
  ``cand_queue.project_amount[46]``) rest on random runs of 20,000 cycles without a difference,
  against 4 in release 1.0 (runs `route_tenth <../runs/route_tenth.rst>`__ and
  `release_1_0 <../runs/release_1_0.rst>`__).
- The release sign-off cannot record figures (``--release --record`` is refused), so
  ``runs/signoff.csv`` comes from ``make signoff``'s run on the same build, and the release run
  compares with it.
- The gate-level netlists, SPEF and GDS are kept out of the repository, and ``make views``
  rebuilds them.
