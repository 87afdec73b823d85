Release 1.1: a clean build of commit 3eb3c39 and the release sign-off
====================================================================

Release 1.1 is commit 3eb3c39. A fresh clone of it, made beside the project's working copy so
that sign-off could compare the locked limits, was built with ``build/`` a link to an empty
folder: ``make global-route`` and then ``make signoff`` took it from the RTL through synthesis,
placement, scan, the clock tree, routing, the ECO and the views to the sign-off and the own
checks, and the release sign-off then ran on the same build. The build was split in two only
so that its detailed route, which peaks at about 31 GB, would not run beside another detailed
route on the same machine (the check of 3eb3c39's flow on the earlier build's databases,
below): the second command waited for that run to end and went on from the global route
database. Nothing in the clone was edited between the commands; afterwards ``git
status`` showed only ``runs/signoff.csv``, which ``--record`` rewrote, and which is committed
after the release as its record.

The first attempt, a clean build of commit 705181b, did not reproduce the pass whose views
that commit held, because the global route stage was not repeatable. That attempt, the search
for the cause and the change that fixed it are described below the release's own record.

Commands and verdicts
---------------------

On this machine's 15 cores, 22 December 2026 (UTC)::

   git clone <repository> release_1_1b && cd release_1_1b && git checkout 3eb3c39
   make global-route       # 20:50:44 to 21:58:22, exit status 0
   make signoff            # 22:05:02 to 23:00:32, exit status 0
   signoff run signoff/funen_mci.toml -j 8 --release --out build/signoff/release
                           # 23:00:32 to 23:29:31, exit status 0

``make signoff``'s sign-off (``signoff run signoff/funen_mci.toml -j 8 --record``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   ...
   PASS  rtl          7 of 7 items passed, 989 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 8 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS funen_mci: 30 passed; not applicable: frozen, antenna, levels, record

``rebuilt`` passed on all eight committed views (six Liberty files, the LEF and the integration
SDC): the build wrote them byte for byte as committed.

The release sign-off::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   ...
   PASS  rtl          7 of 7 items passed, 1048 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 681 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS funen_mci: 31 passed; not applicable: frozen, antenna, levels

Every check that ``make signoff``'s run made passed again. The release run plants all nine
faults, those that need the layout included (``make signoff``'s run plants two), and compares
the 21 figures with the ``runs/signoff.csv`` that this build's ``make signoff`` had just
written (``record``; the release run cannot record). That file is
committed after the release as its record. The ``rtl`` check passes but is not a full proof: it
compared with ``scan_en`` and ``scan_mode`` at 0, left out the 16 ``scan_out`` outputs, and 3 of
its 36,126 compare points (``address.next_control[3]``, ``address.prev_control[3]``,
``cand_queue.project_amount[46]``) rest on 20,000 random cycles without a difference. The full
logs are ``build/signoff/full`` and ``build/signoff/release`` of the release build; they are not
committed.

Stages of the build
-------------------

The stage databases agree with the earlier builds of the same design: the tree stage's
database has sha1 ``f1a106c67df2`` as in the tenth pass and the clean build of 705181b, and the
global route stage, now on one thread (37 min 11 s here, beside the other runs), gave the
routing guides of the clean build of 705181b (sha1 ``5e95caf845b2``) and the same first total
slack of its timing repair (-53690.4 ps). The detailed route, the ECO and the views followed
that build's: the figures below, ``runs/signoff.csv``, sign-off's report apart from the
``rebuilt`` check and run times, and every own check's output apart from folder names and run
times are equal to that build's.

Figures of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this build)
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

Margin given up against the tenth pass: setup +5.0 ps against +9.2 ps and the worst cell slew
13.7 ps under its limit against 29 ps. The tenth pass's global route differed (see below), and
from there its routing and ECO; neither figure is a target of its own beyond the
specification's, which both meet.

The first attempt: a clean build of 705181b
-------------------------------------------

Commit 705181b held the tenth pass's design and the views that the tenth pass wrote
(``runs/route_tenth.rst``). A clean clone of it, built the same way (``make global-route``
16:45:35 to 17:38:54, ``make signoff`` 17:38:54 to 18:36:08, the release sign-off 18:36:08 to
19:03:17 on 22 December 2026), reproduced the tenth pass up to the tree stage's database
(sha1 ``f1a106c67df2`` in both), but not its global route stage. That stage's log agreed with
the tenth pass's through the router, ``repair_design`` and the incremental route after it, but
the first line of the repair's table after that differed: total slack -53690.4 ps against
-53690.6 ps, with the same worst slack. From there the repairs, the detailed route (18,490
violations in its first iteration against 19,111), the ECO and the views differed.

Its sign-off: ``SIGNOFF FAIL funen_mci (not signed off): 29 passed; failed: rebuilt``, the
build's six Liberty files and integration SDC differing from the committed ones by up to about
1 ps in their setup and hold tables (1,686 to 2,231 entries a file; the LEF was equal), every
other check passing with the locked limits compared. Its release sign-off: ``SIGNOFF FAIL``,
30 passed, ``rtl``, ``faults`` (9 of 9) and ``record`` among them, failed ``rebuilt`` alone.
Every own check passed, with the figures that the table above gives for release 1.1: that
build is the one whose views 3eb3c39 commits, and this release rebuilt it exactly.

The global route stage, step by step
------------------------------------

Every run below started from the same tree database (sha1 ``f1a106c67df2``, the tenth pass's and
the clean build's), on 22 December 2026. ``scripts/grt_steps.tcl`` runs the stage's steps with a
checkpoint after each: the database, a sorted text dump of every instance (master, location,
orientation, status) and of every net's pins, and the routing guides after each route.

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - Databases
     - Content (dumps, guides, slack)
   * - ``grt_steps.tcl``, three side by side
     - 4
     - equal after pin access and the first route; all three different from ``repair_design`` on
     - equal at every step; final guides ``5e95caf845b2``; first repair total slack -53690.4 ps
   * - ``grt_steps.tcl``, three side by side
     - 1
     - equal at every step, the final database too
     - as above
   * - ``grt_steps.tcl``, two with address randomisation off (``setarch -R``)
     - 4
     - equal through the timing repair, different after the incremental route that follows
     - as above
   * - ``grt_steps.tcl``, two with address randomisation off
     - 1
     - equal to each other at every step; from the incremental route after ``repair_design`` on,
       different from the three one-thread runs with it on
     - as above
   * - the stage (``make``), ``trials/grt_a`` and ``grt_b`` (earlier), the clean build of 705181b
     - 4, 4, 8
     - all different
     - guides ``5e95caf845b2``, -53690.4 ps
   * - the stage in the tenth pass
     - 8
     - different
     - guides of 682 of 68,163 nets different; -53690.6 ps
   * - ``make grt-repeat`` at 5d52ba8's setting
     - 1
     - equal (``6e77b01ddd14``), in two work areas whose paths differ in one letter
     - guides ``5e95caf845b2``
   * - the stage on 3eb3c39's flow, in another folder
     - 1
     - ``f732643f2fa2``, different from ``make grt-repeat``'s
     - guides ``5e95caf845b2``, -53690.4 ps

The instance and net identifiers, the access points and every net's guides agreed wherever the
bytes differed. The databases' differences are lists that OpenROAD writes in an order that
follows where their members lie in memory: the order changes with the thread timing, with
address randomisation and with the work area's path, while the design it describes stays the
same. The tenth pass is the one run of seventeen whose design differed, at 8 threads; which
list or tie changed it was not found. One thread takes thread timing out of the stage, and
every one-thread run gave the same design; the bytes can still differ between folders, so the
stage's repeatability is judged by its guides and slack, and by the views that sign-off's
``rebuilt`` check compares.

The change and its checks
-------------------------

Commit 5d52ba8 runs the global route stage on one thread (``GRT_CORES`` in
``flow/backend.make``, part of the stage's inputs). Commit 3eb3c39 then commits the views of
the clean build of 705181b, whose global route at 8 threads had given the design that every
one-thread run gives, and removes the two pending rows of the views and the flow's
repeatability. Before the release build:

- The clean build of 705181b's databases, in a folder of their own, were taken on through the
  global route, detailed route, ECO and views on 3eb3c39's flow (``make views``, 20:50 to
  22:05). The global route stage ran on one thread and reran with its changed inputs; its
  guides were ``5e95caf845b2``, the detailed route's log equalled that build's line for line,
  and the eight views came out byte for byte as committed.
- ``make grt-repeat`` (commit d9aa649) runs the stage twice, side by side, on the tree stage's
  database and fails unless both databases and both guide files are equal. At one thread, on
  the tree database ``f1a106c67df2``: ``GRT REPEAT PASS`` (databases ``6e77b01ddd14``, guides
  ``5e95caf845b2``, 20:52 to 21:28). With ``GRT_CORES=4``, its planted fault: ``GRT REPEAT
  FAIL`` (databases ``149249033516`` and ``a191e050a50d``, guides equal, 21:55 to 22:16).

``scripts/grt_steps.tcl`` is the step-by-step copy of the stage used for the table above; the
trials' folders are outside the repository.

What stays open
---------------

- The locked testbench misses 3 of the 12 failure cases of the status and configuration clock
  gates, which the extra bench catches (``signoff/pending``, ``tests/gates/run.sh``).
- The global route stage's database can still differ in bytes between folders and machines,
  and which list or tie gave the tenth pass another design was not found. A release build is
  judged by sign-off's ``rebuilt`` check on the views, which passed here.
- The tree stage repairs hold on 8 threads. Its database came out the same in the three builds of
  the tenth pass's design (the tenth pass and both clean builds, sha1 ``f1a106c67df2``), and
  in two runs of the stage side by side at 8 threads on the release build's scanned placement
  (23:50 to 23:59, trial ``cts_rep`` outside the repository; the same database and chain
  file each time). No check of the project repeats it as ``make grt-repeat`` does the global
  route stage.
