Crossing exceptions after the scan swap
=======================================

The first placement ran on the RTL as it stood before the output buffer fix (with that one
array packed in a copy outside the repository), with the crossings bounded by
``set_max_delay -from [get_clocks fab_clk] -to`` a list of synchronizer registers found with
``all_registers``. Global placement reported:

::

   Startpoint: ahb_haddr[7] (input port clocked by fab_clk)
   Endpoint: regs/ahb_hresp$_DFFE_PP_
   Path Group: path delay
                        841.75  841.75   max_delay
                               -383.40   slack (VIOLATED)

A path inside the fabric domain was held to the crossing bound. The constraints that the flow
wrote after the floorplan (``2_floorplan.sdc``) showed why:

::

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {pix_clk}] 841.7500

Cause
-----

- The scan swap destroys every DFFHQN instance and creates its SDFH twin under the same name.
  OpenSTA drops the destroyed instances from the exceptions, and an exception whose whole
  ``-to`` list was swapped away is left with ``-from`` alone, which binds every path of the
  clock.
- Read at synthesis, ``all_registers -clock`` had returned 5 of the 133 pixel-side registers of
  ``mci_config_sync`` and missed the held words behind their clock gates.

Fix
---

The crossings are bounded from clock to clock (``-from [get_clocks fab_clk] -to [get_clocks
pix_clk]`` and the reverse), which names no instance and survives the swap. The floorplan step
then checks by name (``flow/check_constraints.tcl``) that every path between the clocks ends in
the configuration synchronizer, and fails otherwise. The early sign-off check accepts the four
exceptions.

.. list-table::
   :header-rows: 1

   * - Run
     - Crossing exceptions after the floorplan
     - Crossing endpoints covered
     - Global placement WNS
   * - Before
     - two with ``-from`` only, binding whole clocks
     - 12 named
     - -383 ps (fabric path held to 841.75 ps)
   * - After
     - four, clock to clock
     - 131, all in ``config_sync``
     - see ``place_first.rst``

Both runs used the same flow settings.
