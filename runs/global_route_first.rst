First global route
==================

The first global route ran on the tree of ``cts_first.rst``, with the platform's uniform layer
adjustment of 0.25 on M2 to M7, clock nets on M4 to M7, and no repair at global route. The
initial pass left overflow, and the congestion report after five rip-up passes
(``congestion-5.rpt``) held 70 overflowing cells with a total overflow of 107:

::

   violation type: Horizontal congestion
   	srcs: net:cache_next/net12961 net:cache_next/net12952 ... net:align_next/region_chroma\[130\]
   	comment: capacity:6 usage:9 overflow:3
   	bbox = (138.5100, 47.8800) - (139.0800, 48.4500) on Layer -

.. list-table::
   :header-rows: 1

   * - Region (20 um squares, lower left corner)
     - Overflowing cells
   * - x 120, y 100 (north row, middle)
     - 22
   * - x 120, y 40 (south row, middle)
     - 18
   * - x 120, y 80
     - 16
   * - x 140, y 100
     - 6
   * - elsewhere
     - 8

Fifty-five of the 70 were horizontal. Every one lies where the centre band meets the two middle
pin channels, where the read data of banks 1 and 2 of each row enters the alignment network.
After seven rip-up passes the overflow was gone:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              785917        291892           37.14%             0 /  0 /  0
   M3             1051975        529074           50.29%             0 /  0 /  0
   M4              812960        240836           29.62%             0 /  0 /  0
   M5              896904        349329           38.95%             0 /  0 /  0
   M6              745808        230400           30.89%             0 /  0 /  0
   M7              744775        158403           21.27%             0 /  0 /  0
   Total          5038339       1799934           35.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1170466 um
   [INFO GRT-0303] Global routing runtime = 00:11:21

Decision
--------

The overflow is local and the router clears it, so the uniform 0.25 stays
(``flow/route_pre.tcl``). Freeing the horizontal layers further would only help the mouths,
and would crowd the detailed router everywhere else.

The same run also showed that ``scan_en`` was one net of 10,928 terminals
(``GRT-0281``), because case analysis holds it in both modes and no repair buffers it. The scan
stage now gives it a buffer tree by location (428 leaf and 30 branch buffers), and the run was
restarted from the scan stage. This database was not routed further.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after the first pass
     - Final overflow
     - Wire length
     - Largest net
   * - First global route
     - 107 after five passes
     - 0 after seven passes
     - 1,170,466 um
     - ``scan_en``, 10,928 terminals
