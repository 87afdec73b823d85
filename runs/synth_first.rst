First full-size synthesis
=========================

The first synthesis of the complete RTL, with the settings of ``flow/config.mk``
(hierarchical, LVT, RVT and SLVT, no adder map, ``-noabc``), stopped at Yosys's final check:

::

   Warning: Cell mci_out_fifo$funen_mci.out_fifo.entry is an unmapped internal cell of type $mem_v2.
   ERROR: Found 1 problems in 'check -assert'.

Cause
-----

``mci_out_fifo`` held its seven entries in an unpacked array (``logic [79:0] entry [ENTRIES]``),
each element driven by its own register behind its own clock gate. ``read_slang`` turns the
array into one memory with seven write ports on seven different clocks, and ``memory_map``
leaves such a memory unmapped.

Fix
---

The array was made packed (``logic [ENTRIES-1:0][79:0] entry``) in the RTL, which keeps the
seven registers as they are written. No flow setting was changed for it.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cells
     - Cell area
   * - Before
     - stopped in Yosys after 3 min 40 s
     - none
     - none
   * - After
     - netlist in 3 min 38 s
     - 61,353
     - 8,123 um2
