Sixth clock tree: one gate a region, register buffers behind it, and a trim by size
===================================================================================

The fifth pass (``route_fifth``) met the clock caps, but its standard cells drew 20.0% of full
load at idle against 15%, and 62.7% at half load against 60%. At idle the clock cells took
4.68 mW of the 6.06 mW: 952 clock gates (944 on the leaves, each a copy for one cluster of at
most 16 registers) and the 73 leaf buffers whose nets fed them. A gate takes a clock edge on
its 2.2 fF clock pin every cycle whether it is on or off, and its latch switches with it. This
record follows the tree that replaced it (``flow/clock_gate_split.tcl``,
``flow/clock_trunk.tcl``, ``flow/clock_trim.tcl``, commit d232865).

How it was run
--------------

Each trial ran the flow's tree stage with its timing repair (``make cts``, four threads) in a
scratch work area, on the fifth pass's scanned placement (commit 506e3d1, RTL of commit
6e497a1). Clock figures are from ``scripts/clock_tree.tcl`` on each tree stage database:
placement parasitics with every clock wire as M5, SS, 5% OCV. Power figures are from
``scripts/power.sh --no-spef`` on each tree stage netlist: the testbench's activity at SS,
with no wire load, so they compare trees with each other and not with the routed figures.
The scratch areas are not kept.

Trials
------

``H2``
   The previous session's trial: each gate copied once for each region of the 8 by 8 grid and
   hung on the nets of the last H stage above the leaves, with BUFx6f buffers of at most 16
   registers behind it, and those H nets split at 10 loads.
``v1``
   Each gate copied once for each region's run of at most six register buffers, and hung on
   the region's leaf like the fifth pass's copies; the free registers behind register
   buffers and group buffers (BUFx5) in the same way, so that every register is a leaf, a gate
   or group buffer and a register buffer below the H stages. A trim sized the register
   buffers to a stage delay and the gates to the mean arrival one cell at a time.
``v2``
   ``v1`` with each stage of the trim measured for all its cells at once at each candidate
   size, with the parasitics estimated again for each size: in ``v1`` a cell that changed
   size had lost its nets' estimate, so the trim measured it without wires and its mean
   arrival came out 13 ps under the tree's.
``v3``
   ``v2`` with the leaf buffers trimmed too, between the register buffers and the gates, and
   the gates and group buffers aimed at one mean together. This is what the flow holds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates on the tree
     - Insertion
     - Skew
     - Hold buffers
     - Idle, half, full (no wires)
     - Idle and half of full
   * - fifth pass
     - 944
     - 334.9 ps
     - 72.9 ps
     - 6,045
     - 6.63, 17.07, 26.83 mW
     - 24.7%, 63.6%
   * - ``H2``
     - 354
     - 360.4 ps
     - 100.8 ps
     - 5,452
     - 5.17, 16.21, 26.77 mW
     - 19.3%, 60.6%
   * - ``v1``
     - 383
     - 351.8 ps
     - 77.2 ps
     - not recorded
     - 5.53, 16.92, 27.85 mW
     - 19.9%, 60.7%
   * - ``v2``
     - 383
     - 351.4 ps
     - 76.9 ps
     - 6,968
     - not run
     - not run
   * - ``v3``
     - 383
     - 348.5 ps
     - 69.6 ps
     - 5,276
     - 5.16, 16.53, 27.45 mW
     - 18.8%, 60.2%

The count of gates is those on the leaves; the eight cache gates are tapped separately.

What it showed
--------------

- One gate a region removes 561 gates from the leaves. With ``v3``'s trim the smaller leaf
  buffers draw less too, and idle power on the tree's netlist falls by 1.47 mW, while full
  load rises by 0.62 mW, since the 895 register buffers behind the gates switch whenever their
  gate is on.
- In ``v1`` the late side was set by the H stages and a leaf with 9 loads (45.6 ps against
  23.7 ps for a leaf with one load); gate and register buffer sizes alone could not reach it.
  ``v3``'s leaf trim (20 leaves as BUFx4, 10 as BUFx8, 11 as BUFx10, 10 as BUFx12f, 8 kept at
  BUFx16f, 3 as BUFx5) brought the registers' mean arrivals from 288.8 to 344.3 ps down to
  300.7 to 343.6 ps, the skew from 77.2 to 69.6 ps and the hold buffers from 6,968 to 5,276.
- The insertion delay on this estimate is 348.5 ps against the 350 ps cap, 13.6 ps later than
  the fifth pass's tree: a register is now one cell further from its leaf. The fifth pass's
  routed tree came out 44 to 49 ps under its estimate (``route_fifth``).
- Scaled by the fifth pass's change from its tree stage netlist to its final routed netlist
  with the leakage step, ``v3`` would give about 14.9% at idle and 59.7% at half load: inside
  both limits, with little margin. The sixth pass (``route_sixth``) measures it.

Commands
--------

In a work tree with the fifth pass's build copied in, for each trial::

    make cts NUM_CORES=4
    DATABASE=build/flow_back/results/asap7/funen_mci/base/4_cts.odb \
        openroad -exit -no_splash -threads 4 scripts/clock_tree.tcl
    scripts/power.sh --netlist cts.v --no-spef   # cts.v written from 4_cts.odb by write_verilog
