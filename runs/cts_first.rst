First clock tree
================

The first clock tree was built by the tree builder with the settings that the floorplan note
expects of the designed trunk, not with the trunk itself: BUFx12 throughout, clock wires
estimated as M5 (``set_wire_rc -clock -layer M5``), and the eight cache macros and their
clock gates taken off the tree before it is built. After it, each macro gate joins the free
pixel tree at the input of the leaf buffer nearest to it, so the macro is clocked about one
buffer ahead of its flops. The constraints are read again with the tree in place, and setup
and then hold are repaired at both corners with a hold margin of 15 ps.

The tree builder split the pixel clock into two trees and balanced them with delay buffers:

::

   [INFO CTS-0011]  Clock net "pix_clk" for macros has 74 sinks.
   [INFO CTS-0011]  Clock net "pix_clk_regs" for registers has 558 sinks.
   [INFO CTS-0033] Balancing latency for clock pix_clk
   [INFO CTS-0036]  inserted 32 delay buffers

With placement parasitics, before repair:

::

   Clock pix_clk
     520.9 source latency out_fifo/count[1]$_SDFF_PN0_/CLK ^
    -255.1 target latency fill_prev/write_gate/u_icg/CLK ^
     282.7 setup skew
   Clock pix_clk
     226.7 source latency gating/age[10]$_SDFF_PN0_/CLK ^
    -346.9 target latency gating/age[11]$_SDFF_PN0_/CLK ^
    -156.1 hold skew

Diagnosis
---------

- The 74 clock gates that stay on the tree are taken as macro sinks, like the SRAMs, so the
  gated branches get a tree of their own, and the 558 free flops another. The two are matched
  only at the root, by delay buffers, so the free flops end up as late as the deepest gated
  branch (up to 521 ps against the cap of 350 ps).
- ``-balance_levels`` is obsolete in this OpenROAD and was ignored (CTS-0132).
- The spread between branches makes hold the larger repair: 7,425 endpoints failed hold, and
  the repair added 4.2% of area in hold buffers. One scan link (``out_fifo/head[2]`` SI) was
  left at -67.7 ps.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (FF)
     - Hold TNS (FF)
     - Cells
   * - Placed, ideal clocks
     - -413.9 ps
     - -116 ns
     - -17.8 ps
     - not read
     - 62,426
   * - After the tree, before repair
     - -463.1 ps
     - 1,559 endpoints failing
     - -123.8 ps
     - -73.5 ns
     - 62,426
   * - After repair (worst 10% of setup endpoints, then hold)
     - -24.3 ps
     - -0.125 ns
     - -67.6 ps
     - -0.97 ns
     - 75,441

Setup repair took 11 min 25 s and hold repair 4 min 45 s. The whole stage took 23 min 47 s.

The same tree on the second placement (``place_second``) gave the same picture, 299 ps of
setup skew and 544 ps of latency at ``gating/age[11]``. Its repair met setup (WNS +0.3 ps,
331 endpoints failing before it) and left hold at -75.9 ps (TNS -2.73 ns) after 1,020 more
hold buffers in the last pass, worst on the scan links of ``out_fifo``. It also showed that hanging the macro
gates on the free tree clocks the macros late, not early:

::

   Clock pix_clk
     232.7 source latency cache_prev/gen_bank[2].bank_address[0]$_DFFE_PP_/CLK ^
    -352.4 target latency cache_prev/gen_bank[2].bank/u_ram/clk ^
    -156.5 hold skew

The address registers sit behind their own gates, which the builder clocks about 260 ps from
the root, while the free tree was delayed to match the deepest gated branch. A macro gate must
join the net that feeds the gates of its address and data registers instead.

What follows
------------

The designed trunk (root buffer at the pin, one unbranched trunk on M6 and M7 to the die
centre, gates at their sinks and gated branches balanced by hand) is the fix for the skew and
was not built in this run. This tree misses the insertion cap of 350 ps and the plan's
45 ps of skew, and port registers are not held within 30 ps of the mean.
