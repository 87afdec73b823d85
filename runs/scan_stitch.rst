Scan stitching on the placed database
=====================================

The chains are stitched on a copy of the placed database (``3_place.odb``) by
``flow/scan_stitch.tcl``, in the back end's own work area (``build/flow_back``). Chains 0 to 14
take the 10,537 pix_clk flops and chain 15 the 308 fab_clk flops, found by tracing each clock
port through its clock gates. Each chain follows the placement in a serpentine over strips
three rows high, so every link but the two at the ends of a chain is short.

The first run buffered the long nets with a full ``repair_design`` after the stitch. It had
passed 57,000 of 63,019 nets in four minutes and then made no progress for another eight:

::

   [INFO FLW-0923] Stitched 16 scan chains of 702 702 703 702 703 702 703 702 703 702 703 702 703 702 703 308 flops.
   Perform buffer insertion and gate resizing...
       57000 |     +0.1% |      21 |      71 |            36 |      6019

We stopped it.

Cause
-----

The nets that held it up are the placement's own buffer trees, which the resize step had
already repaired for 15 minutes. Only the 32 nets between the chain ends and the scan ports
were new and long (up to about 300 um from a chain end to the north-west corner).

Fix
---

The stitch script buffers its own long nets. Each scan port gets a BUFx4f beside its pin, and
a line of BUFx4f repeaters at most 60 um apart runs from there to the head flop, or from the
tail flop to the port buffer. The tail flop then drives one repeater next to it, so its
functional load barely changes. The stage runs only ``detailed_placement`` after the stitch.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan stage time
     - Result
     - Setup WNS (SS, ideal clocks)
     - Hold WNS (FF, ideal clocks)
   * - Full ``repair_design``
     - stopped after 12 min
     - none
     - none
     - none
   * - Own repeaters
     - 1 min 20 s
     - 16 chains, legal placement, largest move 19.3 um
     - -413.9 ps
     - -17.8 ps

The placed database was already at -407.5 ps before the stitch, on a select net buffered as a
chain of 17 BUFx16f. The 6 ps more come from the changed flop loads.

What was not checked
--------------------

Chain continuity is not traced here. The scan shift simulation on the final netlist covers it.
No lockup latches are inserted: every chain stays on one clock, and the links between gated
and free branches of pix_clk are ordinary hold paths, which the hold repair after the tree
covers because the SI hold check does not depend on SE.
