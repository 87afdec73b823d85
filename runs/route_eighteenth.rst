Eighteenth full pass: the restart mend, first layout
====================================================

The eighteenth pass lays out the RTL of commit a47234f, which mends a hang of the restart after
a pixel reset, from synthesis in an empty build folder. It ran on this machine with 15 cores on
25 December 2026: ``make place`` (21:05 to 21:27), ``make views`` (21:36 to 22:56) and
``make signoff`` (22:59 to 23:22). Its layout was not kept, because it missed two targets that
the nineteenth pass then met (run `route_nineteenth <route_nineteenth.rst>`__).

The mend
--------

A pixel reset can clear the rest of a picture that an upstream had already sent. With a
candidate upstream that sends no beat of a picture before the fill engine has sent the whole
picture before it, and a reset just after the candidate port had taken all of a picture's
beats, the candidate port was offered nothing after the reset. Both fill ports held that
picture's start with full windows, and no idle drop covered a waiting candidate port, so the
restart hung. The fill ports' idle drops also rested on the premise that a port which has
discarded nothing since the reset waits for a start that its upstream can still send.

Commit a47234f lets each port count as idle after 255 cycles without an offer once it has
discarded a transfer since the reset, and after 8,191 cycles before that, the candidate port
included. A held fill port that can take no more also drops when the other fill port holds a
start and the candidate port is idle, and the candidate port drops when each fill port holds a
start or is idle and one of them is idle. The ECO no longer routes the seventeenth pass's two
named nets again.

Results
-------

Synthesis gave 61,146 cells. After the tree the setup slack was +0.1 ps and hold +10.8 ps, and
the tree's database read 345.6 ps of insertion and 71.6 ps of skew. The global route (one
thread, 33.0 min) ended without overflow, and the detailed route (14 threads, 19.7 min) with 0
violations and 714,889 um of wire. The ECO took setup from -15.3 to +10.2 ps with hold at
+5.2 ps. With the views committed (commit 2dd33aa), ``make signoff`` gave::

   SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record

with setup at +10.2 ps and hold at +5.2 ps. Two own checks missed their targets:

- ``make clock-check`` on the routed database read 86.0 ps of skew against 80 ps, between
  ``align_next/a1_luma[144]`` (314.4 ps late) and the clock pin of ``cache_next``'s bank 0
  (216.3 ps early). The base database before the ECO read 92.0 ps. The tree's balance step
  had tapped two cache gates onto the level-2 branch ``clock_branch_2_3``, which then drove six
  loads (38.7 fF) where the seventeenth pass's drove four (20.1 fF). Its edge reached the
  ``align_next`` registers below it 11 ps later at the branch and 25 ps later at the next level.
  The tree stage's estimate, with the clock wires as M5, did not show it (71.6 ps).
- ``make power`` read 3.70 mW at idle against 28.09 mW at full load, 13.2%, over the 12.9% of
  the seventeenth pass. In ``test=idle`` no picture has started, so every port drops and the
  three new idle counts ran behind open clock gates: sequential power at idle rose by 38 uW,
  combinational by 8 uW and the clock by 52 uW.

What followed
-------------

Commit 5efb484 counts idle cycles only while a port holds a start, so the counts' clocks are
off at idle and in normal operation, and adds an ECO step that measures the skew as ``make
clock-check`` does and changes the flavour of the clock cells at the worst pair. In a trial on
this pass's ECO database, ``cache_next``'s bank 0 gate in RVT in place of LVT moved that macro's
clock 14.6 ps later, and an RVT spare flops' buffer moved their clock 6.3 ps later, with the
setup slack unchanged.

What failed or went unchecked
-----------------------------

- ``make scan-shift``, ``make drc-full``, the hold buffer count, the view test and the other
  own checks passed on this layout, but ``make signoff`` as a whole failed on the two misses.
- ``tests/gates/run.sh`` on commit 185cd83: 11 of 12 failure cases caught, ``cfg_reset_lost``
  still not.
