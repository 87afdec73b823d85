Release 1.1 candidate: a clean build of commit 705181b that did not reproduce the tenth pass
==========================================================================================

Commit 705181b holds the tenth pass's design and the views that the tenth pass wrote
(``runs/route_tenth.rst``). To make it release 1.1, a fresh clone of that commit, made beside
the project's working copy so that sign-off could compare the locked limits, was built with
``build/`` a link to an empty folder. ``make global-route`` and then ``make signoff`` took it
from the RTL through synthesis, placement, scan, the clock tree, routing, the ECO and the
views to the sign-off and the own checks. The build was split in two only so that its
detailed route, which peaks at about 31 GB, would not run beside the tenth pass's sign-off on
the same machine: the second command waited for that run to end and went on from the global
route database. Nothing in the clone was edited between the commands; afterwards ``git
status`` showed only ``runs/signoff.csv``, which ``--record`` rewrote.

The build did not reproduce the tenth pass, so release 1.1 was not made.

Commands and verdicts
---------------------

On this machine's 15 cores, 22 December 2026 (UTC)::

   git clone <repository> release_1_1 && cd release_1_1 && git checkout 705181b
   make global-route       # 16:45:35 to 17:38:54, exit status 0
   make signoff            # 17:38:54 to 18:36:08, exit status 2 (sign-off failed)
   signoff run signoff/funen_mci.toml -j 8 --release --out build/signoff/release
                           # 18:36:08 to 19:03:17, exit status 1

``make signoff``'s sign-off (``signoff run signoff/funen_mci.toml -j 8 --record``)::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  rebuilt      1 of 8 items passed, 2 s
     fail views/funen_mci_fast.lib: 1686 entries differ from build/views/funen_mci_fast.lib:
       funen_mci/ahb_hready/timing/rise_constraint/values (9.49095 against 8.92476), ...
     fail views/funen_mci_slow.lib: 2229 entries differ ...
     fail views/funen_mci.sdc: differs from build/views/funen_mci.sdc
   ...
   SIGNOFF FAIL funen_mci (not signed off): 29 passed; failed: rebuilt; not applicable:
     frozen, antenna, levels, record

Every check but ``rebuilt`` passed, with the locked limits compared. ``rebuilt`` failed on all
six Liberty files and the integration SDC: the build's views differ from the committed ones
by up to about 1 ps in their setup and hold tables (the LEF was equal).

Where the build parted from the tenth pass
------------------------------------------

The synthesis, floorplan, placement and scan databases were the same as the ninth and tenth
passes' (``3_place.odb`` byte for byte), and the tree stage's database was the same as the
tenth pass's (the stage's log gives sha1 ``f1a106c67df2`` in both). The global route stage's
log agreed with the tenth pass's through the router, ``repair_design`` and the incremental
route after it, but the first line of the repair's table after that differed: total slack
-53690.4 ps against -53690.6 ps, with the same worst slack. From there the repairs, the
detailed route (18,490 violations in its first iteration against 19,111), the ECO (setup
+5.0 ps and no slew miss, against +8.8 ps and two slew misses swapped) and the views differ.

A test of the stage alone: the global route stage was run twice on the tenth pass's tree
database, side by side, at 4 threads (``trials/grt_a`` and ``grt_b``, outside the build). The
two logs agreed in every figure, but the two databases differed (sha1 ``61aea86065ac`` and
``2f03aa39a146``). The stage's database is therefore not repeatable bit for bit, and at times
(the tenth pass and this build, each run at 8 threads beside other heavy runs) not in its
timing either. Which step of the stage differs (the incremental route, the parasitic estimate,
the repair) was not found. Release 1.0 and the ninth pass had reproduced their passes, so the
fault does not show on every run.

Figures of the build
--------------------

The build is a second full build of the same design, and its figures meet every target of
release 1.1 and every specification target:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build of 705181b
     - Tenth pass
   * - Setup at SS, hold at FF (sign-off)
     - +5.0 ps (``align_next/column_select[2]`` to ``a1_chroma[129]``), +8.4 ps
       (``align_next/capture_fy[1]`` to ``a1_fy[1]``)
     - +9.2 ps, +8.3 ps
   * - Shift setup at SS
     - +623 ps
     - +622 ps
   * - Port register skew (limit 42.1 ps), clock pin slew at TT (60 ps)
     - 8.4 ps at SS, 23.7 ps
     - 8.3 ps, 23.4 ps
   * - Worst cell slew (320 ps)
     - 306.3 ps at SS (``align_prev/_11252_/A``)
     - 291.0 ps
   * - IR drop, instances, wire
     - 1.89% and 1.80%, 65,630, 706,874 um
     - 1.89% and 1.80%, 65,630, 707,618 um
   * - ``make clock-check``
     - tree's database 345.4 ps and 67.9 ps; routed 300.0 ps and 66.1 ps: pass
     - 345.4 and 67.9 ps; 301.0 and 66.4 ps
   * - ``make power`` (idle, half, full)
     - 3.397, 16.432, 28.027 mW; 12.1% and 58.6%
     - 3.395, 16.435, 28.034 mW; 12.1% and 58.6%
   * - ``make hold-buffers``
     - 1,237 hold cells, 118 on scan links (66 on junction links)
     - the same
   * - ``make utilization``, ``make scan-shift``, ``make known-risk``, ``make xcheck-netlist``
     - SLVT 2.4%; pass
     - the same
   * - ``make views-test`` (the build's own views)
     - pass, no port over 1.0 ps
     - pass

The worst cell slew came 13.7 ps under its limit on this build, against 29 ps on the tenth
pass: the slew step acts only on a pin over the limit, so a build can come close to it.

The release sign-off
--------------------

``signoff run --release`` on the same build::

   FAIL  rebuilt      1 of 8 items passed
   ...
   PASS  rtl          7 of 7 items passed, 989 s
   PASS  faults       9 of 9 items passed, 631 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL funen_mci (not signed off): 30 passed; failed: rebuilt; not applicable: frozen,
     antenna, levels

Every check but ``rebuilt`` passed, the release's own among them: ``rtl`` (3 of 36,126 compare
points on 20,000 random cycles rather than a proof), ``faults`` (9 of 9 planted faults failing
their checks) and ``record``. ``record`` compared the figures with the ``runs/signoff.csv``
that this build's ``make signoff`` had just rewritten, not with a committed record; the
committed ``runs/signoff.csv`` stays release 1.0's.

What the next release build needs
---------------------------------

- A global route stage whose database, and with it the routing, ECO and views, comes out the
  same on every run: the step that differs has to be found (two runs of the stage on one tree
  database, compared step by step), and held, for instance by the thread count of that step.
- Then a pass whose views are committed, and a clean build of that commit with the release
  sign-off.
