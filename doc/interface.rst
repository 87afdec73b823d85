Funen-MCI interface
===================

Funen-MCI takes two source frames through its fill ports and a stream of candidate vector sets, and returns the interpolated output picture in groups of four pixels. Everything on the pixel side runs on ``pix_clk``. Software reaches the configuration and status registers over an AHB-Lite port on ``fab_clk``. The two clocks are asynchronous. This note gives what is seen at the ports and registers. The arithmetic is in the specification, under "Pixel arithmetic".

Ports
-----

Every port transfer uses valid and ready. A transfer takes place at a rising edge of ``pix_clk`` where both are high. Data must stay stable while valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``pix_clk``
     - in
     - 1
     -
     - Pixel clock, 1.188 GHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - Pixel-domain reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric-domain reset, active low
   * - ``fill_prev_valid``, ``fill_prev_ready``
     - in, out
     - 1, 1
     - pix_clk
     - Previous-frame fill handshake
   * - ``fill_prev_data``
     - in
     - 256
     - pix_clk
     - Previous-frame fill word
   * - ``fill_next_valid``, ``fill_next_ready``
     - in, out
     - 1, 1
     - pix_clk
     - Next-frame fill handshake
   * - ``fill_next_data``
     - in
     - 256
     - pix_clk
     - Next-frame fill word
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 1, 1
     - pix_clk
     - Candidate handshake
   * - ``cand_data``
     - in
     - 128
     - pix_clk
     - Candidate beat
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - pix_clk
     - Output handshake
   * - ``out_data``
     - out
     - 80
     - pix_clk
     - Output beat of four pixels
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fab_clk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fab_clk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, both low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     -
     - Scan chains 0 to 14 on pix_clk, chain 15 on fab_clk

Every output comes from a flip-flop. The integration assumes that each input is driven by a ``BUFx4f_ASAP7_75t_L`` and each output sees 10 fF, and the timing budgets below hold for that driver and load.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, output delay (ns, setup)
   * - ``fill_*``
     - pix_clk
     - 0.460
   * - ``cand_*``
     - pix_clk
     - 0.340
   * - ``out_*``
     - pix_clk
     - 0.380
   * - ``ahb_*``
     - fab_clk
     - 1.0

Picture geometry
----------------

The output picture is processed in vertical stripes of ``4 * GROUPS`` columns. Stripe ``s`` starts at column ``x0 = 4 * GROUPS * s``. Within a stripe, rows are processed from top to bottom and each row from west to east in groups of four pixels. ``STRIPES``, ``GROUPS`` and ``ROWS`` are fields of the GEOMETRY register. A UHD picture uses 64 stripes of 15 groups and 2160 rows.

A pixel is 20 bits, ``{chroma[9:0], luma[9:0]}``. The pictures are 4:2:2, so the chroma field of a pixel at an even column holds Cb and at an odd column Cr.

Fill ports
----------

Each fill port carries one source frame: ``fill_prev`` the previous one and ``fill_next`` the next one. Both follow the same order. For each stripe, the fill engine sends ``ROWS / 2 + 14`` row pairs, and 16 words for each row pair, west to east. Row pair ``k`` of a stripe holds picture rows ``2k - 14`` (top) and ``2k - 13`` (bottom), and word column ``w`` holds picture columns ``x0 - 18 + 6w`` to ``x0 - 13 + 6w``. Rows and columns outside the picture are supplied by the fill engine, which decides how to extend the picture. The block treats every word alike.

.. list-table:: Fill word
   :header-rows: 1

   * - Bits
     - Field
   * - ``20j + 19 : 20j`` (j = 0 to 5)
     - Top row, pixel j from the west
   * - ``120 + 20j + 19 : 120 + 20j``
     - Bottom row, pixel j from the west
   * - 243:240
     - Word column ``w``, or the picture number on the start-of-picture word
   * - 254:244
     - Row pair ``k`` within the stripe
   * - 255
     - Start of picture, set on the first word of stripe 0

The block counts words itself and compares the three position fields with its count. A mismatch increments the port's count in the ERRORS register when the word is written to the window, which can be long after it is accepted. A word of row pair 15 written before its picture starts is counted when the picture starts. The word is still written where the block's own count puts it.

The upstream numbers its pictures modulo 16 and sends the same number on the start-of-picture word of both fill ports and on the first candidate beat of the picture. Outside the restart after a pixel reset, the block expects the number to rise by one from picture to picture, and a start with another number counts as a mismatch.

A word can be accepted well ahead of use. The block holds 16 row pairs of each frame and overwrites a row pair only once no issued or waiting group needs it. ``fill_*_ready`` stays low while the port's buffer is full. The two ports are independent, but a group needs the rows of both frames, and each write cycle writes one word from each port that has one ready. A fill engine that keeps the two frames within a few words of each other gets full throughput. Each stripe uses only the words sent with it.

Candidate port
--------------

A candidate beat holds the four candidate vectors of one 32 by 32 block. For each stripe and each block row (``ceil(ROWS / 32)`` of them), the upstream sends one beat for every block column that the stripe crosses, from ``x0 / 32`` to ``(x0 + 4 * GROUPS - 1) / 32`` (integer division), west to east. A block that two stripes share is sent with each.

.. list-table:: Candidate beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``32c + 7 : 32c`` (c = 1 to 3)
     - Horizontal component ``vx`` of candidate c, quarter-pel, two's complement
   * - ``32c + 14 : 32c + 8`` (c = 1 to 3)
     - Vertical component ``vy`` of candidate c, quarter-pel, two's complement
   * - ``32c + 31 : 32c + 15`` (c = 1 to 3)
     - Reserved, ignored
   * - 14:0
     - Ignored, because candidate 0 is always the zero vector
   * - 22:16
     - Block column, checked
   * - 31
     - Start of picture, set on the first beat of a picture, checked
   * - 26:23
     - Picture number on a beat with the start-of-picture flag, ignored on the others
   * - 30:27, 15
     - Reserved, ignored

Components are clamped on entry to -64..64 for ``vx`` and -48..48 for ``vy``. A mismatch of the block column or of the start-of-picture flag against the block's own count increments the candidate count in ERRORS, and the beat is still used in the block's own order. Beats are held raw in a four-entry queue and are projected only once the configuration of their own picture is active.

Output port
-----------

Each beat carries the four pixels of one group, pixel ``i`` (from the west) in bits ``20i + 19 : 20i``. Beats leave in processing order: stripe by stripe, row by row, group by group. ``out_data`` and ``out_valid`` hold while ``out_valid`` is high and ``out_ready`` is low. ``out_data`` carries no meaning while ``out_valid`` is low. The block never loses or repeats a beat under back-pressure. It stops starting groups when the output buffer has no room left for the groups already in flight, and starts again when beats are taken.

Latency and throughput
----------------------

With ``out_ready`` high, a group's beat is valid at most 18 cycles after the group's first cache read. The first cache read of a group needs its rows in both frames. A fill word accepted at an edge ``n`` can be read by a group at the earliest in the cycle that begins at edge ``n + 3``. So, when the last word that a group needs is accepted at edge ``n`` and nothing else holds the group back (a write cycle for a later word does, since it goes first whenever both ports have a writable word), ``out_valid`` is high in the cycle that begins at edge ``n + 21`` at the latest.

In steady state inside a stripe, each row pair of the window takes 120 read cycles (30 groups of four) and 16 write cycles, which gives ``120 / 136 = 0.882`` pixels a cycle. A stripe start adds a preload of 14 row pairs. The block reaches this rate when the fill ports offer a word of each frame in every write cycle, the candidate port keeps the next block row's beats ready and ``out_ready`` is high.

Registers
---------

The register port is an AHB-Lite slave with a 12-bit byte address. All registers are 32 bits wide and word aligned.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D434901
     - Block identifier
   * - 0x004
     - COMMIT
     - WO
     -
     - Any write commits the configuration registers
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] PENDING, [1] PIXEL_RESET, [31:16] PICTURES
   * - 0x00C
     - ERRORS
     - RO
     - 0
     - [7:0] fill_prev mismatches, [15:8] fill_next mismatches, [23:16] candidate mismatches
   * - 0x010
     - GEOMETRY
     - RW
     - 0x0870_0F40
     - [6:0] STRIPES (1 to 64), [11:8] GROUPS (1 to 15), [27:16] ROWS (2 to 2160, even)
   * - 0x014
     - PHASE
     - RW
     - 0x20
     - [5:0] output phase p, in 64ths of the frame interval from the previous frame
   * - 0x018
     - THRESHOLD
     - RW
     - 0x3FFF
     - [13:0] fallback threshold
   * - 0x020 to 0x02C
     - PENALTY0 to PENALTY3
     - RW
     - 0
     - [9:0] penalty added to the score of candidate 0 to 3

Unlisted offsets read 0 and ignore writes, and so do COMMIT on a read and the read-only registers on a write, all with an OKAY response. Unused bits read 0. Values outside the stated ranges are reserved. The mismatch counts wrap at 256, and a word or beat with several wrong fields counts once.

GEOMETRY, PHASE, THRESHOLD and the penalties are software's copy. A write to COMMIT copies them into a held copy and raises PENDING, which a read in the next transfer shows. The pixel side takes the held copy at its next picture start, and PENDING falls within 10 ns, before the picture's first beat leaves. A picture starts once the last group of the previous picture has left the pipeline and the first candidate beat of the new picture has been accepted. After a pixel reset the pixel side takes the held copy as soon as it is offered, without waiting for traffic. A commit reaches the pixel side within 20 ns of the end of its data phase, so software commits the configuration of a picture at least 20 ns before the first candidate beat of that picture is offered, and with no traffic PENDING stays set until that beat arrives. So every group of a picture uses one configuration. The held copy does not change while PENDING is set. PICTURES counts the pictures that the pixel side has started, modulo 65536, so that software can commit one picture ahead. STATUS and ERRORS are sampled from the pixel side at least every 8 ns, so a read shows a change within 20 ns, and they read 0 for up to 12 ns after the fabric domain leaves reset. The counts of one read are one sample.

Transfers
~~~~~~~~~

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get an OKAY response and do nothing.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - Read of a word
     - One wait state, then OKAY with the data
     - None
   * - Write of a word
     - OKAY with no wait state
     - The register changes at the edge that ends the data phase plus one. A read in the next transfer returns the new value. A COMMIT in the next transfer includes the new value
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not zero
     - ERROR
     - None
   * - Write to COMMIT while PENDING is set
     - ERROR
     - None, the held copy is kept
   * - Any transfer while the fabric domain is still in reset
     - ERROR
     - None

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and both with ``ahb_hresp`` high, as AHB-Lite requires. ``ahb_hrdata`` changes only at the end of a read's wait state and holds its value otherwise, through writes and ERROR responses too. A fabric reset clears it to 0.

Resets
------

Each reset port is asynchronous and is synchronized inside the block, so the registers of a domain are cleared at the fourth edge of its own clock after its reset pin falls, and work again from the fourth edge after the pin rises, so a transfer at that edge is taken. Either reset may be asserted alone, at any time. A reset must stay low for at least 32 ns with both clocks running. After a shorter one, PENDING can stay set until the next picture starts, and a write to COMMIT until then gets ERROR.

Pixel reset
~~~~~~~~~~~

- ``fill_prev_ready``, ``fill_next_ready``, ``cand_ready`` and ``out_valid`` go low at the third ``pix_clk`` edge after ``pix_rst_n`` falls, one edge before the rest of the pixel domain is cleared, so no transfer is accepted by logic in reset. They stay low until the pixel domain has left reset.
- All pixel-side state is cleared: the windows, the queue, the pipeline, the output buffer, the active configuration, the picture count and the mismatch counts. Beats in flight are lost.
- After the reset, each fill port and the candidate port accept and drop transfers until one carries the start-of-picture flag. Dropped transfers are not checked. The candidate port holds that beat. A fill port goes on taking the words of that picture into its window, up to 16 row pairs or up to the next start-of-picture word, and they are checked as they are written, except those of row pair 15, which are checked when the picture starts and not at all if it is dropped. A port whose picture number is behind the latest start that any port has shown since the reset (modulo 16) drops that picture as well and waits for its next start. A port without a start counts as idle once it has been offered nothing for 255 cycles after dropping a transfer since the reset, or for 8,191 cycles if it has dropped none, because a reset can clear the rest of a picture that the upstream had already sent. Only cycles in which another port holds a start are counted. A port that can take no more of its picture drops it too when the ports without a start are idle. This is a fill port's drop when the other fill port is idle, or holds a start while the candidate port is idle, and the candidate port's when each fill port holds a start or is idle and at least one of them is idle. The other ports then drop that picture as well, so an upstream that holds a port back until another port moves on, to keep its fill ports together, to keep a port from running too far ahead or to wait for another port's picture, still reaches a restart. Each port makes this drop once at most after the reset. A port that is offered nothing for 8,191 cycles after the reset while another port holds a start and can take no more therefore costs that picture, and the ports restart on a later one. Once the three numbers are equal, the picture that the ports hold is taken as the first of a new picture. The upstream must keep its three ports within seven pictures of each other. The three ports so restart on one picture, even when the reset comes after the first candidate beats of the next picture were accepted or between the start words of the two fill ports.
- The pixel side asks the fabric side for a fresh copy of the held configuration and starts no group until it has it. ``out_valid`` stays low until the first beat of the new picture.
- The fabric side keeps its registers. STATUS shows PIXEL_RESET while the pixel domain is in reset, and PENDING from the reset until the fresh copy has been taken. It falls within 30 ns after ``pix_rst_n`` rises. A write to COMMIT in that time gets ERROR.
- From the edge at which PIXEL_RESET is first shown, every read of STATUS or ERRORS returns PICTURES and the three counts since the pixel reset. They read 0 while PIXEL_RESET is shown and until the pixel side's fresh counts are sampled, and the counts sampled after it never include pictures or mismatches from before the reset.

Fabric reset
~~~~~~~~~~~~

- ``ahb_hreadyout`` is high and ``ahb_hresp`` low while ``fab_rst_n`` is low and no transfer is selected.
- The registers return to their reset values, and a commit that was pending is withdrawn, unless the pixel side takes it in the few cycles before it sees the reset. Which of the two happens depends on the crossing. A transfer while the fabric domain is still in reset gets the ERROR response. A transfer whose address phase is at the first, second or third edge after the pin falls gets OKAY, and a read among them whose wait state ends at the clearing edge returns 0. The first transfer after the domain has left reset is served normally.
- The pixel side keeps its active configuration and goes on with its picture. It is not given the reset values unless it later asks for a copy after a pixel reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A fill word and a group read on one cache bank
     - Writes are issued only between groups, never in a group's read cycles, and only to a row pair that no issued or waiting group needs. A group reads the rows that were complete when it was issued
   * - The two fill ports
     - Independent. A write cycle writes the head word of each port that has a writable word
   * - A commit while one is pending
     - ERROR response, and the held copy is kept
   * - A commit and a picture start
     - The copy is taken at the first picture start after the pixel side has seen the commit. A commit made before the first candidate beat of a picture is accepted, with the previous picture drained, applies to that picture. Software commits during the picture before the one it targets and checks PENDING and PICTURES
   * - A register write during a fabric reset
     - ERROR response, and the write is dropped
   * - A register write and a read of the same register in the next transfer
     - The read returns the new value
   * - Output back-pressure
     - Beats are held in order. Groups stop starting when the output buffer is committed, and no beat is lost or repeated
   * - Candidate beats of the next picture
     - Accepted and held raw while the current picture runs, and projected with the next picture's phase
   * - A pixel reset while the three input ports stand in different pictures
     - The ports restart together on the first picture number that all three show after the reset, or on a later one when a port has dropped its picture because the ports without a start were idle, as described under Pixel reset. The pictures that only some ports had begun are dropped

Integration
-----------

- The block is one hard macro. Its pixel clock pin is at the southwest corner, the fill and candidate ports on the west edge, the output port on the east edge, the AHB-Lite port on the south edge next to the clocks and the scan ports at the west end of the north edge.
- ``scan_en`` and ``scan_mode`` must be tied low in functional use. In shift mode both are high and both clocks run at 100 MHz.
- Power and ground are reached on M9 straps. Signal routing over the block uses M1 to M7.
