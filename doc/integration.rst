Funen-MCI integration
=====================

The converter chip places four Funen-MCI instances, one for each 4K output. Each instance is the same flat hard macro of 290.736 by 147.96 um with its own pixel clock, fabric clock, resets, AHB-Lite slave and scan chains. The instances need no connection between them, so everything below holds for each instance alone.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, the netlist with and without supply pins, SPEF and an integration SDC) are built by ``make views``, and the text views are committed under ``views/``. Release 1.1's views (commit 3eb3c39, run ``release_1_1``) were written by the clean build of commit 705181b, and the release build rebuilt them byte for byte. The figures in this note are release 1.1's unless a run is named, and the views now under ``views/`` are the sixteenth pass's (section Timing views). The clock and view figures below are the tenth pass's where the run ``route_tenth`` is named; that pass has the same design up to the clock tree's database and another global route. In release 1.1 the latest register arrives at 300.0 ps with 66.1 ps of skew, routed, and the view test passes with the same largest optimism, 0.7 ps on input hold (``runs/release_1_1.rst``). Other figures come from the sixth full pass (run ``route_sixth``), of which release 1.0 (commit a7cc646, run ``release_1_0``) is a clean rebuild with identical databases and views; the ports, budgets and floorplan did not change between the two releases.

Instances
---------

- Each instance takes its ``pix_clk`` from a pixel clock generator beside the instance's southwest corner.
- Each instance has its own ``ahb_hsel``. The register port decodes a 12-bit byte address, so the chip gives each instance a 4 KB window. ID reads 0x4D434901 in all four, and software tells them apart by address only.
- Each instance has its own 16 scan chains, 64 in all.

Pins
----

Pins are on M4 on the west and east edges and on M5 on the south and north edges, one pin a track. The floorplan note gives each group's stretch and pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Reason
   * - West
     - ``fill_next_*`` (south half), ``cand_*`` (middle), ``fill_prev_*`` (north half)
     - 646
     - The fill skid registers, the candidate queue and the sequencer stand in the west strip. Each fill port faces the half nearest its cache row, the previous frame's in the north and the next frame's in the south.
   * - East
     - ``out_*`` (middle)
     - 82
     - The interpolators and the output buffer stand in the east region.
   * - South
     - ``pix_clk``, ``pix_rst_n`` at the southwest corner, then ``fab_clk``, ``fab_rst_n`` and ``ahb_*``
     - 90
     - The pixel clock enters next to the chip's generator and its trunk starts there. The reset synchronizers and the fabric domain sit at the south end of the west strip.
   * - North
     - ``scan_*`` (west end)
     - 34
     - Away from the data pins, on no functional path.

In the LEF, ``pix_clk`` is the M5 pin at x = 2.556 um on the south edge, and ``pix_rst_n`` is at x = 4.716 um. The LEF obstructs M1 to M9 over the whole outline, so the chip routes nothing over the block and reaches every pin from outside the edge.

Pixel clock
-----------

The block's port budgets count from the mean clock arrival at its own registers, so the chip's tree must clock the registers that face an instance's ports at that arrival. In other words, the tree reaches each instance's ``pix_clk`` pin earlier than those registers by the block's insertion delay below.

.. list-table:: Insertion delay (run ``route_tenth``, routed, extracted parasitics)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - ``pix_clk`` mean arrival at the registers
     - 270.2 ps
     - 214.5 ps
     - 185.0 ps
     - sign-off's clocks check
   * - ``fab_clk`` mean arrival at the registers
     - 146.5 ps
     - 108.6 ps
     - 87.1 ps
     - sign-off's clocks check
   * - ``pix_clk`` latest register, late derate
     - 301.0 ps
     -
     -
     - ``make clock-check``
   * - ``pix_clk`` skew inside the block
     - 66.4 ps
     -
     -
     - ``make clock-check``

Both are within the specification's caps of 350 ps insertion and 80 ps skew. The latest register and the skew were measured at SS only. The integration SDC in ``views/`` states each clock's earliest, mean and latest register arrival at SS and FF beside its clocks.

Port budgets
------------

Every functional output comes from a flip-flop, and every input goes to a register beside its pin. Each valid input also enables its port register's clock gate, and ``out_ready`` drives the output register's load enable and the buffer pop through one buffer. Budgets hold for a ``BUFx4f_ASAP7_75t_L`` driving each input and 10 fF on each output, and count from the mean arrival above. The minimum delay is 0 on every port.

.. list-table:: Port budgets (ns, input and output delay)
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``fill_*``
     - pix_clk
     - 0.460
     - 0.460
   * - ``cand_*``
     - pix_clk
     - 0.340
     - 0.340
   * - ``out_*``
     - pix_clk
     - 0.380
     - 0.380
   * - ``ahb_*``
     - fab_clk
     - 1.0
     - 1.0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - pix_clk
     - 0.420
     - 5.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - fab_clk
     - 1.0
     - 5.0

``pix_rst_n``, ``fab_rst_n``, ``scan_en`` and ``scan_mode`` have no budget of their own. Each reset reaches only the first stage of its synchronizer in func mode, within one pixel period.

Timing views
------------

The Liberty views are written from the routed block with its extracted parasitics, one corner a session, from an SDC without port drivers. The kit's extraction rules have one process corner, so one SPEF serves every corner. Each corner has two files, which the chip reads into the same corner:

.. list-table:: Liberty views of a corner
   :header-rows: 1

   * - File
     - Read with
     - Clock to output arcs
   * - ``funen_mci_slow.lib``, ``funen_mci_typical.lib``, ``funen_mci_fast.lib``
     - ``read_liberty -max``
     - latest arrival at each output
   * - ``funen_mci_slow_min.lib``, ``funen_mci_typical_min.lib``, ``funen_mci_fast_min.lib``
     - ``read_liberty -min``
     - earliest arrival at each output

The two files of a corner differ only in their clock to output arcs. Both model the block as follows:

- Setup and hold arcs carry the block's own derates (5% on cells and nets, 10% on the cache macros) and are tables over the transition at the data pin, from 0 to 160 ps. Hold arcs carry no guard, and the latest clock to output arcs one of 0.5 ps (see the limits below).
- Each input pin carries its net's capacitance range (wire and load pins, from the extraction) as rise and fall ranges, so that min analysis at the chip reads the smallest load, as flat timing does.
- Clock to output arcs and the clock tree arcs are written without derates. The chip's own 5% derate on cell delays reaches them as it reaches the chip's cells, so the chip must set it, as the integration SDC does, and must not derate the block's setup and hold arcs again.
- The output transitions include the slope that the block's port net adds.
- The clock pins take a sharp edge, as do the insertion delays in the integration SDC.

OpenSTA's ``write_timing_model`` sets the SDC's derates aside while it writes a model, drives every input with a sharp edge, writes each check as one number and keeps only the latest arrival at each output. This is why the release's views were optimistic by up to 40.3 ps. We keep its model as the frame of the views only. Each check is measured again from the slack and arrival at its port, with the derates in place, at six transitions. Measured without derates from a sharp edge, every check must equal the model's own figure within 0.01 ps, or ``make views`` stops.

``make views-test`` times a top with a register at every port of the block, once through the views and once flat through the netlist and SPEF, for setup and hold at SS and at FF. The top's launch registers (``DFFHQNx1_ASAP7_75t_R``) drive the block's pins directly. A port whose slack through the views is more than 1 ps above its flat slack fails the test. The difference below is the view's slack less the flat one, so a positive figure is optimistic. Views of the tenth pass, which are those committed under ``views/`` (``runs/route_tenth.rst``):

.. list-table:: Worst port slack through the views and flat, and the range of one port's difference (ps, tenth pass)
   :header-rows: 1

   * - Ports
     - Check
     - SS view
     - SS flat
     - SS difference
     - FF view
     - FF flat
     - FF difference
   * - ``fill_*`` inputs
     - setup
     - 411.4
     - 411.8
     - -1.1 to -0.2
     - 619.1
     - 619.3
     - -0.8 to -0.1
   * - ``fill_*`` inputs
     - hold
     - 155.8
     - 155.7
     - +0.1 to +0.7
     - 66.3
     - 66.1
     - 0.0 to +0.7
   * - ``cand_*`` inputs
     - setup
     - 421.9
     - 422.4
     - -0.5 to -0.4
     - 622.9
     - 623.1
     - -0.2 to -0.1
   * - ``cand_*`` inputs
     - hold
     - 169.1
     - 169.0
     - +0.2
     - 71.0
     - 70.9
     - 0.0 to +0.1
   * - ``out_ready``
     - setup
     - 333.0
     - 333.5
     - -0.5
     - 569.3
     - 570.2
     - -0.9
   * - ``out_ready``
     - hold
     - 155.3
     - 154.8
     - +0.5
     - 70.3
     - 69.5
     - +0.7
   * - ``ahb_*`` inputs
     - setup
     - 1525.5
     - 1525.9
     - -0.6 to 0.0
     - 1733.6
     - 1733.8
     - -0.5 to -0.1
   * - ``ahb_*`` inputs
     - hold
     - 149.4
     - 149.2
     - 0.0 to +0.2
     - 68.6
     - 68.5
     - 0.0 to +0.3
   * - ``scan_in``
     - setup
     - 401.3
     - 401.4
     - -0.5 to -0.1
     - 576.9
     - 577.0
     - -0.2 to -0.1
   * - ``scan_in``
     - hold
     - 113.2
     - 113.0
     - +0.2
     - 49.8
     - 49.8
     - +0.1
   * - the two resets
     - setup
     - 615.6
     - 615.6
     - -1.1 to 0.0
     - 716.5
     - 716.6
     - -1.3 to -0.2
   * - ``fill_*`` outputs
     - setup, latest arc
     - 539.4
     - 539.9
     - -0.5
     - 682.1
     - 682.6
     - -0.5 to -0.4
   * - ``fill_*`` outputs
     - hold, earliest arc
     - 99.0
     - 99.0
     - 0.0 to +0.1
     - 38.2
     - 38.3
     - 0.0
   * - ``cand_*`` outputs
     - setup, latest arc
     - 579.8
     - 580.3
     - -0.5
     - 697.1
     - 697.6
     - -0.5
   * - ``cand_*`` outputs
     - hold, earliest arc
     - 106.0
     - 105.9
     - +0.1
     - 44.6
     - 44.6
     - 0.0
   * - ``out_*`` outputs
     - setup, latest arc
     - 548.2
     - 548.4
     - -0.5 to -0.1
     - 685.3
     - 685.8
     - -0.5 to -0.2
   * - ``out_*`` outputs
     - hold, earliest arc
     - 58.1
     - 58.1
     - -0.3 to 0.0
     - 17.6
     - 17.6
     - -0.3 to 0.0
   * - ``ahb_*`` outputs
     - setup, latest arc
     - 1690.9
     - 1691.4
     - -0.5 to -0.3
     - 1819.9
     - 1820.3
     - -0.6 to -0.3
   * - ``ahb_*`` outputs
     - hold, earliest arc
     - 77.7
     - 77.9
     - -0.2 to 0.0
     - 29.2
     - 29.4
     - -0.2 to 0.0

No port is optimistic by more than 1 ps. The largest optimism of one port is 0.7 ps, on input hold (a ``fill_*`` input at SS, ``out_ready`` at FF), and the largest pessimism is 1.3 ps (a reset input's setup at FF). Release 1.0's views were written before the derated arcs: through the same test they were optimistic by more than 1 ps on 2,776 port checks, by up to 40.3 ps on input setup and 28.4 ps on output hold, both at SS, so a chip that uses release 1.0 must be signed off flat, with the block's netlist and SPEF.

Limits of the views:

- The top sees each input pin as a lumped capacitance range, where the flat netlist has the port net's resistance. With the test's ``DFFHQNx1`` driver the difference is at most 0.7 ps on input hold in the tenth pass, and 0.3 ps in the sixteenth, whose port buffers stand at their pins (section Pins of `Funen-MCI floorplan <floorplan.rst>`__). Before the ranges, one capacitance, the largest of the net, made the top's driver slower through the view in hold analysis, and input hold read about 4.5 ps optimistic at SS; release 1.0 and the first passes of release 1.1 covered it with a fixed guard (``runs/route_tenth.rst``). A much weaker driver, or a long wire on the chip's side, has not been compared.
- The clock edge at ``pix_clk`` and ``fab_clk`` is taken as sharp. A 20 ps transition at the clock pin delays the block's registers by 4.5 to 6.4 ps at SS, and the views then read input hold and output setup that much too optimistic. The chip's clock tree must allow for it.
- The slope added along an output's port net is measured without load, so a larger load on the chip's side than one register pin makes output setup slightly optimistic.
- The clock to output arcs of the two files of a corner were 10.5 to 30.3 ps apart at SS and 5.0 to 16.5 ps apart at FF on the release 1.0 build. A tool that reads one Liberty file for both analyses times output hold that much too late.
- The TT views are built the same way but are not compared with flat timing.
- No port path passes through a cache macro, so no figure above rests on the macro's typical-only view.

The views committed under ``views/`` are the nineteenth pass's (run ``route_nineteenth``, commit 63cfc45), written by this method, with the ``_min`` files. Against release 1.1's, the pins and outline are the same, and the arcs and input capacitances follow the new layout. On them the view test passes: no port is optimistic by more than 0.3 ps (input hold at SS). Release 1.1's views stay at its commit, 3eb3c39. ``views/README.rst`` names each file's generator.

Supplies and IR drop
--------------------

In the same LEF, VDD and VSS are 13 M9 straps each, 1.6 um wide, running north to south from y = 2.151 um to y = 145.809 um. The straps alternate at 21.6 um a pair, with the first VSS strap at x = 7.36 um and the first VDD strap at x = 10.56 um. The chip's M9 must land on every strap.

Sign-off's static drop on the routed block is 1.89% on VDD (11.9 mV) and 1.80% on VSS (11.3 mV) at SS, 0.63 V, on the power of the testbench's full workload (run ``route_sixth``). It assumes:

- 4 mW added to each cache macro's own figure, an estimate, because the macro's view is typical only
- ideal supplies on all 13 pin shapes of each net, so every strap is a source

The chip's drop up to the straps adds to these. If the chip holds 3% at the cells as well, its own drop up to an instance's straps must stay within 3% less the block's own: 1.11% on VDD and 1.20% on VSS, with every strap fed.

Orientation and halo
--------------------

The block was timed and checked in R0, and the pin sides above are those of R0. MX, MY and R180 leave every path and the M9 straps' direction unchanged and are allowed, with the pin sides and the clock corner mirrored, so the generator must then sit at the mirrored corner. In R0 the pins sit on the kit's M4 and M5 tracks when the origin is a multiple of 48 nm in both axes. Under MY and R180 the south and north pins move half a track, so the x origin must then be an odd multiple of 24 nm. Rotations by 90 degrees are not allowed, because the rows, the pin layers and the straps would lie across the kit's preferred directions. The LEF names no SYMMETRY, so a flipped instance needs its orientation given explicitly.

The block keeps 2.16 um (eight rows) between its edge and its rows, which holds its pin stubs. We ask for a halo of the same 2.16 um on every side, clear of the chip's cells, so that the chip's wires can reach the 646 west pins at their pitch of 0.16 to 0.21 um.

Resets
------

The two resets are independent. Each is asynchronous and enters its own domain through a three-stage synchronizer, and the interface note gives what each does (section "Resets").

- Either reset may be asserted alone at any time, and the two may overlap and be released in any order.
- A reset must stay low for at least 32 ns with both clocks running.
- After ``pix_rst_n`` falls, the ready outputs and ``out_valid`` go low at the third ``pix_clk`` edge and the pixel domain is cleared at the fourth. The domain works again from the fourth edge after the pin rises.
- At power-up, hold both resets low with both clocks running, release them, program the registers and write COMMIT at least 20 ns before the first candidate beat of the first picture is offered. If the pixel side leaves reset first, it takes the register reset values, which form a complete configuration.

The testbench asserts one reset at a time. Overlapping resets are handled by design (Design review, case D3) and are not covered by a test in the repository.

Scan
----

The block is full scan. In func mode ``scan_en`` and ``scan_mode`` are tied low, and every ``scan_out`` is held low by an AND with ``scan_mode``. In shift mode both are high and both clocks run at 100 MHz, rising together, with both resets held high. In ``scan_mode`` each reset synchronizer passes its reset pin straight through. The clock gates pass the clock in shift through their SE pin on ``scan_en``. Capture (``scan_en`` low, ``scan_mode`` high) is not a mode of the sign-off.

.. list-table:: Chains (run ``route_sixth``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output inverted
   * - 0, 5, 10
     - pix_clk
     - 730
     - no
   * - 1 to 4, 6 to 9, 11 to 14
     - pix_clk
     - 731
     - yes
   * - 15
     - fab_clk
     - 308
     - no

Every scan flop (SDFH) has a QN output only, so each link inverts and a chain of odd length returns its input inverted. Each chain has a port buffer at ``scan_in``, repeaters, and the ``scan_mode`` gate before ``scan_out``. ``make scan-shift`` shifted 2,048 bits through every chain of the routed database with none wrong (run ``route_sixth``).

The stitch writes the chain order to ``scan_chains.tsv`` beside the scanned database, with one line for each flop (chain, position, clock, instance) and position 0 nearest ``scan_in``. The order changes with every layout pass, so the file is taken from the same pass as the netlist.

Every register of the design is on a chain. The flow swaps every flip-flop for its scan twin at the floorplan and stops on any sequential cell that has none, the stitch stops unless every scan flop is in one clock domain's chains, and the floorplan check finds no other flop. The exceptions are not registers:

.. list-table::
   :header-rows: 1

   * - Cell
     - Reason
   * - Eight ``fakeram7_64x256`` macros
     - memory arrays, outside scan
   * - The clock gates' latches (84 gates in the RTL, 391 with their copies in run ``route_sixth``)
     - clock cells, held open in shift by ``scan_en`` on SE
   * - ``address.start[0]`` and ``address.control[3]``
     - always 1, so synthesis folds both registers to constants
   * - The ``scan_out`` gates, port buffers and scan enable buffers
     - added by the stitch, on the scan path itself, so sign-off compares the layout with the RTL with ``scan_en`` and ``scan_mode`` low
   * - Input bits that the interface note reserves or ignores (``cand_data`` bits 15:0, 30:27 and the reserved bits of candidates 1 to 3, ``ahb_hwdata[15:14]``, ``ahb_hwdata[31:28]``, ``ahb_htrans[0]``)
     - never read, so they have no register

The first two stages of each reset synchronizer and the first stage of each ``mci_sync`` are on chains but never end one, so that no ``scan_out`` loads a synchronizer's first stage.

Power
-----

Standard-cell power at SS, 0.63 V, 100 C on the routed netlist with extracted parasitics, from the testbench's activity (``make power``, run ``route_sixth``):

.. list-table::
   :header-rows: 1

   * - Load
     - Testbench run
     - Standard cells
     - Share of full load
     - Macros, estimate
   * - Full
     - ``test=workload``
     - 29.6 mW
     - 100%
     - 24.4 mW
   * - Half (4K59.94)
     - ``test=halfload``
     - 17.5 mW
     - 59.3% (at most 60%)
     - 12.1 mW
   * - Idle, configured, both clocks running
     - ``test=idle``
     - 4.0 mW
     - 13.6% (at most 15%)
     - 1.0 mW

The macro column comes from the typical-only view and is left out of the shares. Sign-off's power check gives 83.9 mW for the full workload with the macros, of which 55.2 mW is the macros' estimate (run ``route_sixth``). Four instances at full load therefore draw about 336 mW. At idle every gate is off; what remains is the clock above the gates (trunk, H stages, leaves and the gates' clock pins), the free registers and leakage.

Registers
---------

The register map, the transfer responses and the commit protocol are in the interface note (Funen-MCI interface), section "Registers" and its subsection "Transfers".
