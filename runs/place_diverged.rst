Global placement that diverged
==============================

The first placement of the full design used the flow settings with the timing-driven global
placement keeping its resizer changes (the ORFS default). Global placement ran for 17 minutes
and ended on a snapshot short of its overflow target:

::

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 2126, overflow: 0.193, keep resizer changes at: 1, HPWL: 530245450
   [INFO RSZ-0038] Inserted 614 buffers in 369 nets.
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0659447, HPWL increase: 36.3069%.
   [WARNING GPL-0999] Revert to iter: 2126 overflow: 0.193 HPWL: 517132831
   [INFO GPL-1014] Final placement area: 9946.06 (+5.91%)

Detailed placement then had to legalize cells that still overlapped by 19%, with the pin
channels under hard partial blockages, and had not finished after eight minutes. We stopped it.

Diagnosis
---------

- The divergence follows the one non-virtual timing-driven pass, which replaced 3,204 buffers
  by 3,070 others at an overflow of 0.19. Every earlier pass was virtual and converged.
- The routability mode gave up at a congestion of 1.18 and restored its best snapshot, so the
  placement kept 7.5% of artificial inflation.
- ``detailed_placement`` treats a blockage that is not soft as a hard one, whatever its
  density, so every cell that global placement had put in a pin channel had to leave it.

The picture at global placement shows the channels half full and the mouths empty, as
planned, and the centre band evenly filled.

Timing at global placement was close already (SS, ideal clocks, 5% OCV and the uncertainties):

::

   wns max -13.69
   tns max -63.77
   Startpoint: out_fifo/out_valid$_SDFFE_PN0P_
   Endpoint: fill_prev/stripe[6]$_SDFFE_PN0P_

Fix
---

- ``GPL_KEEP_OVERFLOW = 0``: the timing-driven passes stay virtual, and the resize step after
  global placement buffers the netlist.
- The channel blockages are soft as well. Global placement still caps them at 50%, and
  legalization and the hold buffers can use their rows.

The result of the next run is in ``place_first.rst``.
