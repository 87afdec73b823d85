Global route of the second placement
====================================

The back end took the ``place_second`` database (commit e28fb22) through scan stitching and
the first clock tree (``cts_first.rst``, second half) and then global route, with the same
settings as ``global_route_first``: a uniform layer adjustment of 0.25 on M2 to M7 and no
repair at global route. The router needed 11 of its 30 extra passes to clear the overflow:

::

   [INFO GRT-0102] Start extra iteration 11/30
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              783546        314069           40.08%             0 /  0 /  0
   M3             1051975        547473           52.04%             0 /  0 /  0
   M4              812960        248511           30.57%             0 /  0 /  0
   M5              896904        359321           40.06%             0 /  0 /  0
   M6              745808        209725           28.12%             0 /  0 /  0
   M7              744775        146484           19.67%             0 /  0 /  0
   Total          5035968       1825583           36.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1203320 um
   [INFO GRT-0014] Routed nets: 77065
   [INFO GRT-0303] Global routing runtime = 00:11:00

The route itself ran to zero overflow. The stage then entered antenna repair
(``[WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found``). We stopped it there
after a few minutes, because the same step of an earlier route on the first placement had run for
over 40 minutes without output. So no database of this stage was written and timing
with global-route parasitics was not read. The ASAP7 technology LEF has no antenna rules, so
the repair has nothing to fix. ``flow/backend.mk`` now sets ``SKIP_ANTENNA_REPAIR = 1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``global_route_first`` (``place_first``)
     - ``global_route_second`` (``place_second``)
   * - Extra passes to clear overflow
     - 7
     - 11
   * - Overflow at the end
     - 0
     - 0
   * - Wirelength
     - 1,170,466 um
     - 1,203,320 um
   * - Fullest layer
     - M3, 50.3%
     - M3, 52.0%

Not run: detailed routing, GDS, the ECO stage and the whole sign-off run.
