Placement after the RTL timing fixes
====================================

The RTL of commit 04374ee was placed with the flow settings of ``place_first``. The fixes
answer the paths that ``place_first`` reported: kept copies of the alignment network's row,
column and shift selects, a registered output credit, the fill port's end-of-count flags a
cycle early, a register in front of the projection and the table read, and the penalty
selected a stage early in each lane.

Global placement converged (iteration 1071, overflow 0.0999) in 19 minutes. Timing at SS with
ideal clocks, read with the flow's constraints and placement parasitics before any setup
repair:

::

   wns max -55.70
   tns max -440.61
   Startpoint: config_sync/cfg[23]$_SDFFE_PN0P_
   Endpoint: cand_queue/project_amount[38]$_DFF_P_
   20   20.7   67.7   37.1  102.7 v config_sync/_1106_/Y (INVx4_ASAP7_75t_R)
   25   25.1  264.7  132.8  309.5 ^ cand_queue/_4590_/Y (INVx1_ASAP7_75t_SL)

Twenty-two endpoints missed, in three groups: PHASE into the projection (10), the alignment
outputs into the lanes' D stage (9) and a lane's shift operand into its S stage (3). Each
worst path has a single weak driver with a slew of 150 to 265 ps (an INVx1 on a fanout of 25,
an SDFHx1 on 21). The logic depth itself fits, so we added the flow's own setup repair after
detailed placement (``3_6_place_repair_timing``) and made its database the placed one:

::

   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   final |  0 | 16 | 0 | 0 | 0 | +0.0% | 1.494 | ... | 0 |
   [INFO RSZ-0051] Resized 16 instances: 2 up, 0 up match, 0 down, 14 VT
   [INFO RSZ-0032] Inserted 587 hold buffers.

The hold buffers sit at the port registers, whose inputs have a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_first``
     - ``place_second``, before repair
     - ``place_second``, placed
   * - Setup WNS at SS
     - -407.5 ps
     - -55.7 ps
     - 0 (no endpoint fails)
   * - Setup TNS at SS
     - -116.1 ns
     - -0.44 ns
     - 0
   * - Failing endpoints
     - 854
     - 22
     - 0
   * - Hold WNS at FF
     - -22.6 ps
     - not read
     - -2.6 ps (a cache macro's ``wd_in``)
   * - Standard-cell area
     - 9,523 um2
     - 9,419 um2
     - 9,479 um2
   * - Utilization (cells, taps and macros over the core)
     - 53%
     - 53.5%
     - 53.7%
   * - SLVT share of cells
     - 26.1% (synthesis)
     - 23.2%
     - 23.0%

The picture (``place_second/layout.png``) shows the caches in their rows, the pin channels
with capped density and the centre band filled evenly.

Not checked at this stage: timing with a clock tree, routing congestion from a global route,
and the hold misses at the macros, which the repair after the clock tree must close.
