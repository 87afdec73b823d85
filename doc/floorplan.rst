Funen-MCI floorplan
===================

Funen-MCI is built flat as one hard macro. The floorplan follows the data flow: the fill and
candidate ports enter on the west edge, the two caches sit in rows along the north and south
edges, the alignment network and the lanes fill the band between the rows, and the
interpolators and the output buffer sit in the east region beside the output pins. The
scripts that place the pins, the macros, the keep-outs and the power grid are in ``flow/`` and
find every object by query, so they follow the netlist without edits.

Cell area and core size
-----------------------

We size the core from the synthesized cell area after the scan swap, with the macros, at the
specification's starting utilization of 52%. The aspect ratio is 2:1 with the long side east
to west. ``scripts/core_size.py`` prints the figures below from ``1_synth.odb``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized standard cells (61,353 cells)
     - 8,123 um2
   * - Growth from 10,845 DFFHQN to SDFH flops
     - 791 um2
   * - SI tie cells (one for every 16 flops)
     - 30 um2
   * - Cells after the scan swap
     - 8,944 um2
   * - Eight ``fakeram7_64x256`` macros of 33.25 by 46.8 um
     - 12,449 um2
   * - Core at 52%
     - 41,139 um2
   * - Core, rounded up to whole rows and sites
     - 286.416 by 143.64 um (532 rows of 0.27 um, 5,304 sites of 0.054 um)
   * - Die, with a margin of 2.16 um (eight rows) on each side
     - 290.736 by 147.96 um

The outline was derived from the first synthesis. The second synthesis (commit 04374ee)
gives 60,273 cells and 7,884 um2, so the same outline starts at 52.3% after the scan swap
(``scripts/utilization.tcl`` on ``2_floorplan.odb``), within the check's tolerance of two points.

The margin leaves room for the M4 and M5 pin stubs outside the rows. Taps, repair buffers and
the clock tree come on top of the 52% and are expected to add 7 to 10 points.

Cells by module
~~~~~~~~~~~~~~~

Synthesis keeps the hierarchy (``SYNTH_HIERARCHICAL``), so ``synth_stat.txt`` counts the
cells of every module. ``scripts/module_cells.py`` sums them over the instances of each
module. The counts are those of the mapped netlist of commit 04374ee, after the RTL timing fixes,
before the scan swap and before any repair. The first synthesis, before those fixes, gave
61,361 cells.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
   * - ``mci_align``
     - 2
     - 17,598
   * - ``mci_lane``
     - 4
     - 15,610
   * - ``mci_interp``
     - 4
     - 10,592
   * - ``mci_cand_queue``
     - 1
     - 4,856
   * - ``mci_fill_port``
     - 2
     - 4,558
   * - ``mci_out_fifo``
     - 1
     - 1,909
   * - ``mci_address``
     - 1
     - 1,799
   * - ``mci_config_sync``
     - 1
     - 1,170
   * - ``mci_regs``
     - 1
     - 972
   * - ``mci_sequencer``
     - 1
     - 578
   * - ``mci_cache``
     - 2
     - 372
   * - ``mci_clock_gate``
     - 84
     - 84
   * - ``mci_gating``
     - 1
     - 74
   * - ``mci_sync``
     - 8
     - 48
   * - ``mci_reset_sync``
     - 2
     - 20
   * - ``funen_mci``
     - 1
     - 17
   * - ``mci_sram``
     - 8
     - 16
   * - total
     -
     - 60,273

SLVT cells were 26.1% of the cells of the first synthesis and are 26.7% at the floorplan of
commit 04374ee, against the limit of 35%.

Macro rows
----------

The previous frame's four banks (``cache_prev``) stand along the north edge of the core and
the next frame's four (``cache_next``) along the south edge, flush with the core so that no
short rows are left beyond them. Each row holds two pairs. The two macros of a pair face each
other across a pin channel, because every pin of the macro is on one vertical edge on M4 (the
west edge in R0, with ``rd_out`` at the bottom and ``addr_in``, ``we_in``, ``ce_in`` and
``clk`` at the top).

.. list-table::
   :header-rows: 1

   * - Row
     - West macro of a pair
     - East macro of a pair
     - Clock and address pins
   * - North, ``cache_prev``
     - R180 (pins on its east edge)
     - MX (pins on its west edge)
     - south end of the channel
   * - South, ``cache_next``
     - MY (pins on its east edge)
     - R0 (pins on its west edge)
     - north end of the channel

So every clock and address pin faces the centre band, where the clock trunk and the address
registers are.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
     - Reason
   * - West strip
     - 30 um from the core edge to the first pair
     - fill ports, candidate queue, sequencer and address generation, and the clock entry at its south end
   * - Pin channel
     - 25 um
     - about 1,000 nets a channel, on about 1,600 vertical tracks of M3, M5 and M7
   * - Gap between the pairs
     - 15 um
     - north-south wiring of the lanes between the rows
   * - East region
     - 58.4 um
     - interpolators and the output buffer
   * - Centre band
     - 50.0 um (143.64 less two macro heights)
     - read capture, alignment network and lanes

``place_macro`` puts the macro pins on M4 tracks, which moves a north macro 48 nm below the
core edge. The rows keep a halo of 1.08 um (four sites, four rows) around every macro.

Keep-outs
---------

- Each pin channel carries a soft placement blockage with a maximum density of 50%. Global
  placement can put the write-data and read-capture registers near the pins, but leaves half
  the channel for the router.
- The mouth of each channel, 5 um deep into the centre band, has a soft blockage at full
  density. Global placement keeps it free for the nets that fan out of the channel.
- Both kinds are soft because legalization must not push cells out of them, and the hold
  buffers of the macro inputs (about five an input) belong next to the pins.

Pins
----

Pins are on M4 on the west and east edges and on M5 on the south and north edges, each on its
own track. ``flow/pins.tcl`` spreads each group evenly over its stretch of the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Stretch
     - Pitch
   * - West
     - ``fill_next_*`` (south half)
     - 258
     - 7.4 to 60.7 um
     - 0.21 um
   * - West
     - ``cand_*`` (middle)
     - 130
     - 63.6 to 84.3 um
     - 0.16 um
   * - West
     - ``fill_prev_*`` (north half)
     - 258
     - 87.3 to 140.6 um
     - 0.21 um
   * - East
     - ``out_*`` (middle)
     - 82
     - 51.8 to 96.2 um
     - 0.54 um
   * - South
     - ``pix_clk``, ``pix_rst_n`` (southwest corner)
     - 2
     - 1.5 to 5.8 um
     - 2.2 um
   * - South
     - ``fab_clk``, ``fab_rst_n``
     - 2
     - 6.4 to 10.2 um
     - 1.9 um
   * - South
     - ``ahb_*``
     - 86
     - 11.6 to 29.1 um
     - 0.20 um
   * - North
     - ``scan_*`` (west end)
     - 34
     - 2.9 to 26.2 um
     - 0.68 um

That is 852 signal pins: 646 on the west edge, 82 on the east, 90 on the south and 34 on the
north.

At global placement 738 ports have a port buffer: every port with a load or a driver but the
clocks, ``scan_en``, ``scan_mode`` and the scan chain ports, whose buffers and gates the scan
stage adds later. Global placement draws a port buffer toward the port's loads, up to 50 um
from its pin (run ``route_fifteenth``). The top's driver would then drive that wire, whose
resistance the Liberty views, with one lumped capacitance for an input, do not model: they
read hold up to 1.1 ps optimistic there. After global placement ``flow/port_buffers.tcl``
puts each port buffer on the nearest point of the rows to its pin, and detailed placement
legalizes it there, so the port's net inside the block is a stub: after the placement's
repair in run ``route_sixteenth`` every port buffer stood within 4.3 um of its pin. The scan
chain ports' buffers are not moved.

Routing layers and power grid
-----------------------------

Signals route on M2 to M7, and M1 carries only the cell pins and the rails. The supplies use
M8 and M9, and the VDD and VSS pins of the block are its M9 straps. Each layer below M8 adds
only the direction that the layer above it lacks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a net pair
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over the rails
     - 0.12 um
     - 5.4 um
   * - M6
     - straps
     - 0.288 um
     - 10.8 um
   * - M7
     - straps
     - 0.544 um
     - 21.6 um
   * - M8
     - straps
     - 1.6 um
     - 21.6 um
   * - M9
     - straps and block pins
     - 1.6 um
     - 21.6 um
   * - M5 over each macro
     - ties the macro's horizontal M4 supply stripes to M6
     - 0.12 um
     - 2.7 um

The vias from M6 up are placed at a cut pitch of 0.078 um (0.114 um between M8 and M9),
because pdngen's own arrays there break the cut spacing. The platform gives M8 and M9 no
resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm a square for its grid check and reports.

The M2 to M5 via stacks of the grid leave M3 pads 28 and 34 nm high, and a quarter of them sit
21 nm from the next signal track. The kit wants 25 nm between such a short side and a longer
edge (M3.S.2), while the technology LEF lets the router come to 18 nm. Before global routing
each pad gets an M3 blockage 7 nm wider than itself on both sides (38,342 of them), which
keeps the track beside each stack column free.

Clock tree
----------

The pixel clock enters at the southwest corner. A root buffer beside the pin and two
repeaters carry it unbranched north to the centre band and east to the die centre,
in stages of about 72 and 143 um. These nets have a rule of double spacing on M4 to M7 at the
minimum width, because the kit forbids an M6 or M7 width that is an even multiple of the minimum
and the technology LEF allows no width between the minimum and five times it on those layers.
The pin's own net, from the pin to the root buffer, keeps the default rule. From the centre
three H stages, each a buffer driving the four centres of its area's quarters, split the core
into a grid of 8 by 8 points. At global route the trunk and the first two H stages are held
to M6 and M7, and every other clock net is routed on M2 to M7 like a signal net, so that the
leaf nets of the registers in the cache pin channels do not detour around the macro pins on
M4 and the grid's straps on M5. A point that falls on a macro moves to the macro's edge
toward the centre band.

``flow/clock_trunk.tcl`` builds the whole pixel tree; the tree builder builds only fab_clk's.
Every clock gate but the eight cache gates is copied once for each region of the 8 by 8 grid
that holds its registers (``flow/clock_gate_split.tcl``). Behind each copy, register buffers
drive the region's registers in clusters of at most 16 within 25 um of half-perimeter, by
recursive bisection, and a copy with more than six register buffers is split again. The free
registers sit behind register buffers of the same bounds, and those behind group buffers in
the same way. The gates and group buffers each take the nearest grid point, and a leaf buffer
at the centre of a point's loads drives them (one for each run of at most 24). So every
register is the same number of cells from the pin: the trunk, the three H stages, a leaf, a
gate or group buffer, and a register buffer. The trunk and H stages are built of BUFx16f.
``flow/clock_trim.tcl`` then sizes every stage from the placement's estimate. First each trunk
buffer and each of the first two H levels, from the root down, takes the one size for all its
buffers (BUFx10 to BUFx24) that gives the least mean arrival over the registers: the nets are
long, and a smaller input pin can bring every register earlier. Then every register buffer,
leaf and gate is measured at each candidate size, the register buffers take a common stage
delay, and the leaves and then the gates and group buffers take the size that brings their
registers closest to the mean arrival.
A gate on a leaf takes a clock edge every cycle even when it is off, with 2.2 fF on its clock
pin, so one gate a region with buffers behind it (383 gates) draws much less at idle than one
gate a cluster (944 in the fifth pass). The copies' SE pins get scan enable leaf buffers of
their own. The tree is built in SLVT, where the plan names LVT: the same tree in LVT stayed
near 390 ps of insertion on placement parasitics (``runs/cts_fifth.rst``). On the routed
database the ECO's clock flavour step (``scripts/eco_clock_flavour.tcl``) then moves the
register buffers, cache gates, clock gates and group buffers to LVT, for leakage, except where
a register's clock would arrive later than the spread before the step allows or where a path
that the branch launches or captures would miss: in the sixth pass it moved 1,315 of 1,354,
and the trunk, H stages and leaves stay SLVT (``runs/route_sixth.rst``).

The cache gates (ICGx5, since the macro's clock pin is 25 fF) are off the tree while it is
built. ``flow/clock_balance.tcl`` then measures each one's latency and taps it onto the tree
where the tap's arrival plus that latency comes closest to the registers' mean arrival less
25 ps, which eases hold at the macro inputs without letting the macros set the skew. The SDC
is read again after the taps, because the port budgets count from the mean arrival.

A tap's stub loads its branch, and the tree stage sees it only through its estimate with the
clock wires as M5. In the eighteenth pass two cache gates on one level-2 branch slowed the
registers below it, and the routed tree read 86.0 ps of skew after the ECO's flavour step
(``runs/route_eighteenth.rst``). The ECO's last step (``scripts/eco_clock_skew.tcl``) measures
the skew with ``scripts/clock_tree.tcl`` in a session that loads the slow corner only, as
``make clock-check`` does, and while it is over 77 ps it moves the clock cell that drives the
worst pair's early sink one flavour slower, or else the one that drives its late sink one
flavour faster, keeping each swap only if the worst setup and hold slack hold.

Each scan chain runs through the registers of one clock gate before it moves to the next, and
the gates follow each other in a serpentine over 36 um bands. Within a gate the chain takes
the registers cluster by cluster, with the same bisection as the tree, so that consecutive
flops mostly share their clock cell. A link between two branches needs hold buffers in both
modes. Placement order alone crossed between gates at 8,551 of the 11,212 links.

Spare cells
-----------

The base layers carry spare cells, so that later functional changes can be made as metal-only
ECOs. ``flow/spares.tcl`` adds them after global placement, in groups on a grid over the
standard-cell rows, and detailed placement legalizes them with the rest. Each group has one
cell of each common function, a clock gate, two scan flops and its own tie.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Inputs
   * - ``inverter``, ``buffer``
     - ``INVx1``, ``BUFx2``
     - 1 each
     - on the group's tie
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - on the group's tie
   * - ``ao21``, ``oa21``, ``xor2``
     - ``AO21x1``, ``OA21x2``, ``XOR2x1``
     - 1 each
     - on the group's tie
   * - ``flop``
     - ``SDFHx1``
     - 2
     - D on the tie, CLK on the group's clock, SE and SI as every scan flop
   * - ``gate``
     - ``ICGx1``
     - 1
     - CLK, ENA and SE on the group's tie
   * - ``tie``
     - ``TIELOx1``
     - 1
     -

Every cell is RVT (``_ASAP7_75t_R``) at the smallest drive that ``DONT_USE_CELLS`` allows, and
the flop is the scan flop that the scan swap makes. The cells are named
``spare_<group>_<kind>_<n>``, for example ``spare_c03_r05_nor2_0``, so scripts find a group and
a kind by name. The logic cells, the clock gate and the tie are dont_touch, so no repair
removes or resizes them, and their outputs stay open.

The flops are not dont_touch, because the clock tree is built to them. They sit on the
group's clock net, so the tree takes them in with the free registers of their domain, and they
are clocked in both modes. In functional mode each loads its tied D on every edge, so its
state is known, and its scan link to the next flop in the chain is timed for setup and hold
by the tree stage, the global route repair, the threshold-voltage ECO and sign-off. The scan
stitch takes them into the chains with the other flops, and the scan enable tree buffers
their SE pins.

The spare flops are not placed behind the spare gate, because OpenSTA passes no rising edge
through an ICG whose ENA or SE is held at 1, or both at 0. A ``when`` condition on one of its
CLK to GCLK arcs is then true, which disables the one arc that carries the rising edge, and a
gate with ENA on a TIELO is moreover taken as a constant 0 in both modes. Flops behind such a gate had no clock in either mode, and their scan
links were left untimed (``runs/route_eleventh.rst``). A metal-only ECO that needs a gated
register can take the spare gate and move a spare flop behind it.

Count and grid
~~~~~~~~~~~~~~

We aim at about 1% of the instances. Release 1.1 has 65,630, which gives 656 cells, or about
50 groups of 13 cells. We also want every standard cell within 20 um of a group, measured as
the Euclidean distance from the cell's centre to the group's centre (the mean of its cells'
centres).

The rows stop at the macro halos, and rows of one extent that touch form 11 blocks. Each
block is cut into the fewest equal tiles whose half-diagonal is at most 18 um, and a group
stands at the centre of each tile. So no point of a block is more than 18 um from its group,
and 2 um are left for legalization and for the spread of a group's own cells.

.. list-table::
   :header-rows: 1

   * - Block
     - Size (um)
     - Tiles
     - Tile (um)
     - Half-diagonal (um)
     - Groups
   * - West region, south and north
     - 28.9 by 48.1
     - 1 by 3
     - 28.9 by 16.0
     - 16.5
     - 6
   * - Pin channels
     - 22.8 by 48.1
     - 1 by 2
     - 22.8 by 24.0
     - 16.6
     - 8
   * - Gaps between the pairs
     - 12.8 by 48.1
     - 1 by 2
     - 12.8 by 24.0
     - 13.6
     - 4
   * - East region, south and north
     - 57.3 by 48.1
     - 2 by 3
     - 28.6 by 16.0
     - 16.4
     - 12
   * - Centre band
     - 286.4 by 47.5
     - 11 by 2
     - 26.0 by 23.8
     - 17.6
     - 22
   * - total
     -
     -
     -
     -
     - 52

A group is named by the column and row of its centre among all the centres (``c00`` to
``c16``, ``r00`` to ``r11``).

ECO groups
~~~~~~~~~~

Three more groups stand beside the fabric-domain registers that software sees. Their flops are
on ``fab_clk``, and each stands at the centre of its registers, found by name after global
placement. ``flow/spares.tcl`` lays each of these groups out itself on legal sites, on the
rows nearest that centre, at most 10 um of a row each, filled outward from the centre's x in
turn to the right and the left, and makes its cells FIRM, so that detailed placement and the
placement's repair move the other cells and not the group. The scan stage makes them PLACED
again. Where the centre lies off the rows, the group stands on the nearest row.

Placement pulls the flops of ``mci_regs`` apart: the bus side toward the AHB pins in the west
region, and the configuration registers toward ``mci_config_sync`` in the centre band. Their
common centre then falls over ``cache_next``'s bank 0, 5.3 um from the nearest row (run
``route_fifteenth``), so each set has a group of its own:

- ``spare_regs`` stands at the centre of the bus side of ``mci_regs``: every flop of
  ``regs/*`` that is not a configuration register (address phase, write landing, read data,
  ``commit``, the AHB response).
- ``spare_config`` stands at the centre of the configuration registers of ``mci_regs``, those
  that a GEOMETRY, PHASE, THRESHOLD or PENALTY write sets (``regs/stripes``, ``groups``,
  ``rows``, ``phase[*]``, ``threshold``, and the penalties, which the netlist names
  ``regs/shadow[*]`` after the module's output).
- ``spare_status`` stands at the centre of the 40 status copy registers of
  ``mci_config_sync``. The netlist names them after the module's outputs
  (``config_sync/status_pictures[*]`` and ``config_sync/status_errors[*]``).

A change that gates the 40 status bits, such as the mask by the pixel running flag that the
RTL now carries, takes a NOR2 for each bit and a buffer for every 10 loads of the gating net.
So ``spare_status`` holds 48 more NOR2x1, which leaves 8 for corrections, and 4 more BUFx2.

.. list-table::
   :header-rows: 1

   * - Kind
     - Grid groups (52)
     - ``spare_regs``
     - ``spare_config``
     - ``spare_status``
     - Total
   * - ``nor2``
     - 52
     - 1
     - 1
     - 49
     - 103
   * - ``buffer``
     - 52
     - 1
     - 1
     - 5
     - 59
   * - ``flop``
     - 104
     - 2
     - 2
     - 2
     - 110
   * - every other kind (9 kinds)
     - 52 each
     - 1 each
     - 1 each
     - 1 each
     - 55 each
   * - total
     - 676
     - 13
     - 13
     - 65
     - 767

Placed groups
~~~~~~~~~~~~~

The figures below are from the sixteenth pass's ``make place``, ``make scan`` and ``make cts``
(run ``route_sixteenth``), with the estimate of the placement's parasitics for the tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Spare cells in ``3_place.odb``
     - 767 of 68,037 instances (1.13%)
   * - Farthest cell from a group's centre after detailed placement
     - 17.8 um
   * - Largest move of a group's centre in detailed placement
     - 0.5 um (``c07_r08``); the three ECO groups, FIRM, do not move
   * - Farthest spare cell from its own group's centre
     - 4.8 um (``spare_status``, 65 cells on rows of at most 10 um)
   * - ``spare_regs`` from the centre of its registers
     - 0.1 um, at (25.6, 31.2) um, in the west region
   * - ``spare_config`` from the centre of its registers
     - 0.3 um, at (47.5, 52.5) um, in the centre band
   * - ``spare_status`` from the centre of its registers
     - 0.2 um, at (22.6, 47.2) um, in the west region
   * - Spare flops in the chains
     - 110 (104 on ``pix_clk``, 6 in the ``fab_clk`` chain), by chain 4 6 12 6 4 8 8 6 6 6 6
       4 14 10 4 6
   * - Pixel clock insertion and skew after the tree
     - 345.9 ps and 69.6 ps

What is checked
---------------

``scripts/check_floorplan.py`` holds the placed database and the flow settings to this plan:
utilization at the floorplan, macro rows, orientations and channel widths, overlap, the
keep-outs, pin edges, routing and supply layers, and that every flop is a scan flop with SE
on ``scan_en``. The chains are not stitched yet, so it does not trace them.

For the spare cells it prints the count by kind and checks:

- that they are at least 1% of the instances;
- that every group has its planned mix, with the logic inputs and the gate's CLK, ENA and SE
  on the group's tie, and dont_touch on the logic cells, the gate and the tie only;
- that every spare flop is a scan flop clocked from ``pix_clk`` (``fab_clk`` in the ECO
  groups) with no gate in between, and with SE on ``scan_en``;
- that every cell is within 20 um of a group's centre. A cell that global placement left
  over a macro counts at the nearest point of the rows;
- that each ECO group's centre is within 5 um of the centre of its registers, with the same
  sets of registers as ``flow/spares.tcl``.

``make check-floorplan-fault`` also removes the group nearest the core's centre from a copy of
the database (``tests/faults/spare_group.tcl``) and requires the check to fail on its reach.
