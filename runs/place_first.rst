First placement
===============

The full design went through synthesis, floorplan, global placement, the resize step and
detailed placement with ``make place``: hierarchical synthesis with LVT, RVT and SLVT, the
scan swap, the floorplan of the floorplan note, and timing-driven global placement with its
resizer passes kept virtual. Timing below is at global placement and after detailed
placement, before the clock tree and before any setup or hold repair: SS for setup and FF for
hold, 5% OCV, the uncertainties, the scan flops and the clock gates in, ideal clocks.

::

   [INFO FLW-0904] Swapped 10845 flops for scan flops, SI held low by 678 tie cells.
   [INFO FLW-0944] 131 crossing endpoints, all in the configuration synchronizer.
   [INFO FLW-0955] 8 macros fixed, inside the core, on grid and apart.
   [INFO GPL-1014] Final placement area: 9649.68 (+2.75%)
   [INFO RSZ-0038] Inserted 2694 buffers in 895 nets.
   worst slack max -407.5
   tns max -116096.3
   worst slack min -22.6
   Design area 21972 um^2 53% utilization.

Global placement converged (overflow 0.0997) in 21 minutes. Its own estimate of routing
congestion stayed high (6.1% of the tiles overflowed, 1.29 in the worst 0.5%), which global
routing must confirm. Detailed placement took under four minutes.

Worst paths
-----------

854 endpoints fail setup. They come from a few registers, and 692 of them end in the two
alignment networks:

.. list-table::
   :header-rows: 1

   * - Start
     - Failing endpoints
     - Worst slack
     - Stage
   * - ``align_prev/a1_shift[0]``, ``align_next/a1_shift[0]``
     - 399
     - -407.5 ps
     - A2 column shift of ``mci_align``
   * - ``align_next/capture_col_odd``, ``align_prev/capture_col_odd``
     - 293
     - -356.5 ps
     - A1 bank ordering of ``mci_align``
   * - ``out_fifo/out_valid``
     - 74
     - -319.8 ps
     - ``free`` of ``mci_out_fifo`` into the write grant of ``mci_sequencer`` into the fill port counters
   * - ``sequencer/entry[1]``
     - 32
     - -165.0 ps
     - ``mci_sequencer`` into the bank addresses of ``mci_address``
   * - ``cand_queue/read_pointer[1]``
     - 34
     - -90.7 ps
     - projection in ``mci_cand_queue``
   * - ``config_sync/cfg[8]``
     - 7
     - -21.3 ps
     - configuration into the table walk of ``mci_cand_queue``

The worst path is one select bit of the A2 column shift, which synthesis left driving every
shift multiplexer of a frame. The resize step could only buffer it for slew, as a chain of 16
``BUFx16f`` cells (about 920 ps), before a short A2 multiplexer:

::

   84.6 v align_prev/a1_shift[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
  151.5 v align_prev/load_slew14082/Y (BUFx16f_ASAP7_75t_R)
   ...
 1002.9 v align_prev/load_slew14065/Y (BUFx16f_ASAP7_75t_R)
 1185.9 ^ align_prev/d_patch[231]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

``capture_col_odd`` had 1,840 loads in the netlist. The same shape repeats for both frames.
The out_valid path was 14 ps short at global placement and 320 ps short after buffering,
because ``free`` of the output buffer, the write grant and the fill port counters run through
three modules in one cycle.

Diagnosis and next step
-----------------------

The target of -42 ps is missed. The cause is in the RTL, not in the flow settings:

- ``mci_align`` must register its A1 and A2 controls (``capture_col_odd``, ``a1_shift`` and
  their kin) once for each lane and row group, so that no control register drives more than
  about 64 multiplexers.
- ``mci_sequencer`` must take the output credit from a register (``free`` of the cycle
  before, one credit held back) rather than from ``out_valid`` in the same cycle.

The placement was not given a setup repair (``repair_timing``), which the flow runs after the
tree. Hold at the macro inputs (-22.6 ps on ``we_in``) is left to the hold repair after the
tree, as planned.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
     - Overflow
   * - Global placement, after ``place_diverged.rst``
     - -14,125 ps (unbuffered nets)
     - -18,815 ns
     - -22.6 ps
     - 0.0997
   * - Detailed placement
     - -407.5 ps
     - -116.1 ns
     - -22.6 ps
     - legal

The picture is ``place_first/layout.png``: the caches in their rows with the channels half
filled, empty channel mouths, the fill registers along the west edge, and the alignment
network, lanes and interpolators across the centre band.
