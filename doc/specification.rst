Funen-MCI specification
=======================

Funen-MCI is the motion-compensated temporal interpolator of a UHD studio standards converter. For every output pixel it projects four candidate vectors into the previous and the next source frame, scores each by the 3x3 luma sum of absolute differences (SAD) between the two integer-pel patches plus a penalty, and blends the winner's quarter-pel bilinear samples from both frames by the output phase. When the winning score is above a threshold, the output is a zero-vector cross-fade instead. The block is one flat ASAP7 hard macro with eight ``fakeram7_64x256`` macros and closes at 1.188 GHz (0.84175 ns) at SS, 0.63 V, 100 C with 5% OCV.

The ports, registers and reset behaviour are in the interface note. This note gives the arithmetic, the processing order, the pipeline, the units, the clocks and the floorplan.

Pixel arithmetic
----------------

The arithmetic below is bit exact. The Python model in ``model/`` implements it, and the testbench and the RTL are checked against it.

Notation
~~~~~~~~

- ``p`` is the PHASE field (0 to 63), ``T`` the THRESHOLD field, ``P[c]`` the PENALTY fields (c = 0 to 3).
- ``Y_f(x, y)`` and ``C_f(x, y)`` are the luma and chroma fields of the pixel at picture column ``x`` and row ``y`` of frame ``f``, where ``f`` is ``prev`` or ``next``, as delivered by the fill ports.
- ``floor`` rounds toward minus infinity. ``>>`` is an arithmetic shift, which is the same as ``floor`` of a division by a power of two.
- ``clip(v, lo, hi)`` is ``min(max(v, lo), hi)``.

Candidates and projection
~~~~~~~~~~~~~~~~~~~~~~~~~

Pixel ``(x, y)`` of stripe ``s`` uses the set of block column ``x >> 5`` and block row ``y >> 5``. Candidate 0 is ``(0, 0)``. Candidates 1 to 3 come from the beat, clamped to ``-64 <= vx <= 64`` and ``-48 <= vy <= 48`` (quarter-pel).

For each component ``v`` of a candidate::

    a      = (p * v + 32) >> 6          round half up of p * v / 64
    o_prev = -a                         offset into the previous frame
    o_next = v - a                      offset into the next frame

Both offsets lie within -64..64 horizontally and -48..48 vertically. Each offset ``o`` splits into an integer part and a fraction::

    i = o >> 2                          -16..16 horizontally, -12..12 vertically
    f = o & 3                           0..3

Score and selection
~~~~~~~~~~~~~~~~~~~

For candidate ``c`` with integer offsets ``(ix_p, iy_p)`` into the previous frame and ``(ix_n, iy_n)`` into the next::

    SAD_c   = sum over j = -1..1, i = -1..1 of
              | Y_prev(x + ix_p + i, y + iy_p + j) - Y_next(x + ix_n + i, y + iy_n + j) |
    score_c = SAD_c + P[c]              at most 9 * 1023 + 1023 = 10230, 14 bits

Candidate 0 is the first best. Candidates 1, 2 and 3 follow in order, and each replaces the best only when its score is strictly lower, so a tie keeps the lower index. The winner ``w`` has score ``best``.

Bilinear samples
~~~~~~~~~~~~~~~~

For the winner, in each frame ``f`` with offset ``(ix, fx)`` horizontally and ``(iy, fy)`` vertically, ``X = x + ix`` and ``Z = y + iy``::

    L_f = (4 - fx) * (4 - fy) * Y_f(X,     Z)     + fx * (4 - fy) * Y_f(X + 1, Z)
        + (4 - fx) * fy       * Y_f(X,     Z + 1) + fx * fy       * Y_f(X + 1, Z + 1)

``L_f`` carries a weight of 16. Chroma is sited on every second column. The output pixel at column ``x`` carries Cb when ``x`` is even and Cr when it is odd, and the two chroma samples around the projected position are the nearest columns of that same kind, two columns apart::

    if ix is even:  K = X,     gx = fx
    if ix is odd:   K = X - 1, gx = fx + 4

    C_f = (8 - gx) * (4 - fy) * C_f(K,     Z)     + gx * (4 - fy) * C_f(K + 2, Z)
        + (8 - gx) * fy       * C_f(K,     Z + 1) + gx * fy       * C_f(K + 2, Z + 1)

``C_f`` carries a weight of 32. Because ``x0`` and 18 are even, the kind of column ``K`` is the kind of ``x``.

Temporal blend, rounding and clipping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    luma   = clip((((64 - p) * L_prev + p * L_next) + 512)  >> 10, 64, 940)
    chroma = clip((((64 - p) * C_prev + p * C_next) + 1024) >> 11, 64, 960)

When ``best > T``, the pixel falls back to the zero-vector cross-fade::

    luma   = clip(((64 - p) * Y_prev(x, y) + p * Y_next(x, y) + 32) >> 6, 64, 940)
    chroma = clip(((64 - p) * C_prev(x, y) + p * C_next(x, y) + 32) >> 6, 64, 960)

The fallback equals the blend of candidate 0, because a zero offset gives ``L_f = 16 * Y_f(x, y)`` and ``C_f = 32 * C_f(x, y)``. The lanes therefore keep candidate 0's centre pixels and use them whatever the winner.

Processing order and the reference window
-----------------------------------------

The picture is processed in vertical stripes of 60 columns (15 groups), 64 stripes across 3840 columns, each from top to bottom and each row from west to east in groups of four pixels. A group takes four cycles, one candidate a cycle. The four matching lanes each own one pixel of the group, so each lane scores one candidate a cycle and keeps its own best.

The reach of a candidate sets the window. A group at columns ``x`` to ``x + 3`` with integer offset ``(ix, iy)`` needs rows ``y + iy - 1`` to ``y + iy + 1`` and columns ``x + ix - 1`` to ``x + ix + 5``: the 3x3 SAD patches, the bilinear neighbours at ``+1`` and the chroma partners at ``K`` and ``K + 2``. With ``|ix| <= 16`` and ``|iy| <= 12``, a stripe at ``x0`` needs columns ``x0 - 17`` to ``x0 + 77``. We keep 96 columns, ``x0 - 18`` to ``x0 + 77``, as 16 words of six pixels, which puts every word boundary on an even column. Output row ``y`` needs rows ``y - 13`` to ``y + 13``, which lie in the 14 row pairs ``(y + 1) >> 1`` to ``(y + 27) >> 1`` of the stripe. The window has 16 row-pair slots, so two row pairs can be filled ahead.

The 3 rows by 7 columns of one candidate always lie in two adjacent row pairs and two adjacent word columns, because 3 rows span at most two pairs and 7 columns at most two six-pixel words. A frame's window is split over four banks by ``{slot bit 0, word column bit 0}``, and the address in a bank is ``{slot bits 3:1, word column bits 3:1}``. So the four words of a candidate sit in four different banks, and one read of the four banks of each frame serves one candidate for the whole group.

Row pairs are placed in slots in fill order. A running slot counter advances by one for each row pair written, across stripe and picture ends, and the read side keeps the slot of the first row pair that the current row needs.

Fill, throughput and latency
----------------------------

A group reads all four banks of both frames in each of its four cycles, so a write would stall it. Writes are therefore issued between groups, and one write cycle writes the head word of each fill port that has a writable word. The sequencer grants a write cycle when both ports have a writable word, or when the next group cannot issue anyway.

For each port the sequencer keeps ``ahead``, the number of row pairs held from the first one that the current row needs. A word is writable while ``ahead < 16``, counting the row pair being written. A group can issue when ``ahead >= 14`` on both ports, when its candidate set has been projected and when the output buffer has room for it. When the issue moves to an odd row, the first needed row pair advances by one, and at a stripe start it advances by 14.

For each row pair of a stripe, 30 groups take 120 read cycles and the new row pair takes 16 write cycles. That gives ``120 / 136 = 0.882`` pixels a cycle, against 0.838 for 4K120 active video (3840 x 2160 x 120 / 1.188 GHz) and the required 0.88. A stripe start adds a preload of 14 row pairs (224 cycles), which brings a whole UHD picture to about 0.881. No other idle cycle fits in this figure, so groups issue back to back across row ends, block edges and candidate changes.

Issue is credit based. A group starts only when the output buffer has room for it and every group in flight, so the pipeline never stalls once a group has started, and the bound of 18 cycles from a group's first read to its output beat holds whenever ``out_ready`` is high.

We keep four matching lanes. A fifth lane would need eight columns from the window, which falls on three word columns for one start position in six, and five pixels do not fill the 80-bit output beat.

Pipeline
--------

Cycles count from a candidate's cache read. The bank addresses and the clock-gate enables of the macros are registered in cycle -1 and are decided in cycle -2 from registered state. The candidate table entry of the next group is read and registered one cycle ahead of that, while the group before it is still reading.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - G
     - -2
     - issue decision, candidate table read, bank addresses
   * - M
     - -1
     - macro input registers and clock-gate enables
   * - R
     - 0
     - cache read, captured at the end of the cycle (clock to output 0.218 ns, 0.240 ns with the 10% derate of the typical-only view)
   * - A1
     - 1
     - bank ordering by slot and word-column parity, selection of three rows: 3 by 12 pixels a frame
   * - A2
     - 2
     - column shift of 0 to 5 pixels, cutting a 3 by 4 pixel patch a lane and frame
   * - D
     - 3
     - nine absolute luma differences a lane, reduced by two carry-save levels to four terms, and the penalty selected
   * - S
     - 4
     - the rest of the adder tree and the penalty, 14-bit score, and the horizontal bilinear step of every candidate
   * - C
     - 5
     - compare-select against the lane's best, capture of the winner's two horizontally interpolated rows and vertical fraction for each frame
   * - I1 to I4
     - 6 to 9 after candidate 3
     - bilinear in x and y, temporal blend, rounding, clipping and fallback
   * - O
     - 10 after candidate 3
     - output register

Candidate 3 is read in cycle 3 and its beat leaves in cycle 13, which leaves 5 of the 18 cycles for any stage that timing splits later.

Stage C is the only loop. Candidate 0 always loads the best. A later candidate loads it on a strictly lower score. The same enable captures the winner's samples for each frame. The horizontal bilinear step is done in stage S for every candidate, so the capture holds two rows of luma and chroma and the vertical fraction (52 bits a frame) instead of 2x2 samples and both fractions. That moves a multiply out of I2, which missed its cycle by 115 ps in a module-level placement. The score and best registers stand beside the comparator, and the enable drives only its own lane's capture registers.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``funen_mci``
     - top, with scan ports whose outputs are tied low until the flow stitches the chains
   * - ``mci_fill_port`` (two)
     - port register, skid buffer, restart hold, position and picture number count, and write word register of one frame
   * - ``mci_cand_queue``
     - four-entry raw candidate queue, restart hold, picture number, projection, the current and next candidate tables
   * - ``mci_sequencer``
     - group issue, fill arbitration, window slots, output credits, stripe and picture counters, and the restart compare
   * - ``mci_address``
     - bank addresses and alignment controls of each frame
   * - ``mci_cache`` (two)
     - four ``mci_sram`` banks of one frame and write steering
   * - ``mci_align`` (two)
     - read capture and alignment network of one frame
   * - ``mci_lane`` (four)
     - SAD, penalty, compare-select and winner capture
   * - ``mci_interp`` (four)
     - bilinear and temporal interpolation of luma and chroma, fallback and clipping
   * - ``mci_out_fifo``
     - eight-beat output buffer ending in the output register
   * - ``mci_gating``
     - clock-gate enables of the datapath stages
   * - ``mci_regs``
     - AHB-Lite slave and register file, fabric domain
   * - ``mci_config_sync``
     - configuration and status handshakes between the domains
   * - ``mci_sram``, ``mci_clock_gate``, ``mci_sync``, ``mci_reset_sync``
     - wrappers of the macro, the ICG cell, the two-flop synchronizer and the reset synchronizer

Size
----

The plan estimated about 50,000 cells. The first full synthesis gave 61,361 cells and the second, after the timing fixes of the first placement, 60,273 (7,884 um2 of standard cells), both with the eight macros. The alignment networks (17,598 cells for the two), the lanes (15,610 for four) and the interpolators (10,592 for four) make up three quarters of it, and the floorplan note gives the count of every unit. Our corrected estimate is therefore 60,000 cells at synthesis. The first clock tree, whose skew is far over its target, and its hold repair brought the first placement to 75,441 cells, so the count after the tree depends on how far the designed trunk cuts that skew. The matching lanes stay at four for the reasons given above, and nothing was added or removed to move the count.

At 52% starting utilization after the scan swap, the first synthesis sets a core of 286.416 by 143.64 um (532 rows) and a die of 290.736 by 147.96 um, with a margin of 2.16 um. The second synthesis starts at 52.3% in the same outline (run ``place_second``). The RTL with the picture restart gives 61,084 cells at synthesis and starts at 52.4%, so the outline holds (CI run of the flow through global placement on commit 84d16c3). The floorplan note derives both. This is the outline to be locked as a goal at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``die_area_um2``
     - 43,017
     - 290.736 by 147.96 um
   * - Die width
     - 290.736 um
     - east-west, the long side
   * - Die height
     - 147.96 um
     - north-south
   * - Cells at synthesis
     - 60,273 and eight macros
     - second synthesis, RTL of commit 04374ee (run ``place_second``)
   * - Starting utilization
     - 52.3% of the core after the scan swap
     - run ``place_second``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Drives
   * - ``pix_clk``
     - 0.84175 ns
     - 25 ps, 10 ps
     - everything but the register port
   * - ``fab_clk``
     - 2.0 ns
     - 60 ps, 10 ps
     - ``mci_regs`` and the fabric side of ``mci_config_sync``

- The clocks are asynchronous. A commit freezes a held copy and toggles a request. The pixel side copies the held registers at a picture start and toggles its acknowledge. Status returns by a second request and acknowledge pair. Every crossing goes through a two-flop synchronizer, and the held words are qualified by it. Each crossing is bounded by ``set_max_delay`` of one pixel period.
- Each reset pin enters its own domain through ``mci_reset_sync``. Every flip-flop resets synchronously, so every flip-flop can be a scan flip-flop. Each side of ``mci_config_sync`` sees the other side's synchronized reset state.
- Modes are ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift`` (both high, both clocks at 10 ns).
- Scan is full scan with 16 chains, 15 on ``pix_clk`` and one on ``fab_clk``. The clock gates pass the clock in shift through their SE pin, and ``mci_reset_sync`` passes the reset pin straight through in ``scan_mode``.
- Every register group wider than 16 bits stands behind an ``mci_clock_gate``. Each cache macro has its own gate, enabled by the bank's access in the next cycle. Read capture, A1, A2, the lanes and the interpolators are gated by the group valid pipe, the write words on a write grant, the port registers and queue entries on accept, and the output buffer entries on write.

Picture restart
~~~~~~~~~~~~~~~

The interface note gives what the ports see after a pixel reset. We build it from a small state in each input port and one compare in the sequencer.

- After the reset each port drops transfers until a start of picture, judged at its head. The candidate queue holds that beat and reports no waiting picture. A fill port writes its picture into the window, up to 16 row pairs or up to a later start, which waits at its head, and a drop empties its window. The drops follow the interface note.
- The sequencer keeps an aim, the earliest picture that the restart can be on. It is the latest start that a port has held since the reset, or the picture after one dropped for idle time. A port whose start is 1 to 8 pictures behind the aim (modulo 16) discards it and the transfers behind it that belong to the same picture, and drops again until its next start. The restart ends when all three ports hold the aim. Each outcome is registered. Within seven pictures between ports, a start is never more than 8 behind the aim or 7 ahead of it.
- A port without a start is idle once it has gone 255 cycles without an offer after discarding a transfer since the reset, or 8,191 cycles if it has discarded none, counting only cycles in which another port holds a start. A reset can clear the rest of a picture that the upstream had already sent, and that upstream may then wait for another port before it offers more. A port that holds the aim and can take no more of it also drops it when the ports without a start are idle. This is a fill port's drop when the other fill port is idle, or holds a start while the candidate port is idle, and the candidate port's when each fill port holds a start or is idle and one of them is idle. The aim then moves to the next picture and the other ports follow it, so an upstream that holds a port back until another one moves on still reaches a restart. Each port makes this drop once at most after the reset. The idle count of each port runs behind a clock gate that opens only while the port drops and another port holds a start or an offer clears the count, so it is stopped at idle and in normal operation.
- The ports run again at the latest from the fourth edge after the last start is accepted. The restart therefore adds four cycles once per reset and nothing in normal operation.
- Each port then keeps the number of its current picture and adds one when its own count passes the end of a picture. A fill port compares it with bits 243:240 of the word that its count takes as the first of the picture, in place of the word column. The queue compares it with bits 26:23 of the first beat of a picture in its table walk. A difference counts as a mismatch in ERRORS, once for a word or beat, like the other position checks.
