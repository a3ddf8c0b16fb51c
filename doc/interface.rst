Whitehorse-RPU interface
========================

This is what is seen at the ports and registers of ``rpu``. It is complete
enough to verify the block from. The formats of depth, pose, texels and pixels
are in the specification (``doc/plan.rst``, section Number formats).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941 ps (800 ps in the ``rpu_fast`` grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``depth_tvalid``, ``depth_tready``
     - in, out
     - 1
     - core
     - depth stream handshake
   * - ``depth_tdata``
     - in
     - 64
     - core
     - four 16-bit inverse-depth samples
   * - ``depth_tlast``, ``depth_tuser``
     - in
     - 1
     - core
     - last beat of a tile row; first beat of a frame
   * - ``tex_arvalid``, ``tex_arready``
     - out, in
     - 1
     - core
     - texel read address handshake
   * - ``tex_araddr``
     - out
     - 32
     - core
     - byte address of a 32-byte block row
   * - ``tex_arlen``, ``tex_arsize``, ``tex_arburst``
     - out
     - 8, 3, 2
     - core
     - always 1, 4 and INCR (1)
   * - ``tex_rvalid``, ``tex_rready``
     - in, out
     - 1
     - core
     - texel read data handshake
   * - ``tex_rdata``
     - in
     - 128
     - core
     - four texels
   * - ``tex_rresp``, ``tex_rlast``
     - in
     - 2, 1
     - core
     - response; last beat of the burst
   * - ``pix_tvalid``, ``pix_tready``
     - out, in
     - 1
     - core
     - pixel stream handshake
   * - ``pix_tdata``
     - out
     - 32
     - core
     - RGB 10:10:10 pixel
   * - ``pix_tlast``, ``pix_tuser``
     - out
     - 1
     - core
     - last pixel of a tile row; first pixel of a frame
   * - ``pose_valid``, ``pose_ready``
     - in, out
     - 1
     - core
     - pose handshake
   * - ``pose_data``
     - in
     - 32
     - core
     - pose word
   * - ``pose_last``, ``pose_user``
     - in
     - 1
     - core
     - twelfth word of a packet; first word of row 0's packet
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - fabric clock (2.5 ns) and its reset, active low
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static
     - scan shift enable; scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - core, hclk
     - chain 15 is on ``hclk``, chains 0 to 14 on ``core_clk``

Every input but the clocks and resets is captured by a register at the pin, and
every output is driven by a register, but for ``pose_ready``,
``depth_tready`` and ``tex_rready``. ``pose_ready`` and ``depth_tready`` are
each the AND of its register, the enable of its unit's clock gate (the solve
engine's, the moment accumulator's) and the inverted core reset, and
``tex_rready`` is the AND of its register and the inverted core reset. The
gate enables are ORs of registers and the core reset, and the core reset is
the output of its synchronizer, so no input reaches a ready in the same cycle;
its output delay is its stream's. The depth and pixel
streams have skid buffers. The pose port has none: it takes a word only into a
free place of the packet that it holds ahead.

Depth stream
------------

A frame is ``tiles_y`` rows of ``tiles_x`` tiles, sent row by row, each tile as
16 beats in the order of the specification. ``depth_tuser`` is 1 on the first
beat of a frame and ``depth_tlast`` on the last beat of each tile row. Row ends
are taken from ``depth_tlast``. The grid registers give the size of the source
image, and a source must send the number of tiles that they state.

A beat with ``depth_tuser`` is accepted only when ``CTRL.ENABLE`` is 1 and the
previous frame's configuration snapshot has been taken by the solve engine.
If the port is open when that beat comes, it takes it and at most one more
beat and holds them until the frame may start. Otherwise ``depth_tready``
stays low on it. After a core reset every beat is accepted and dropped until
one with ``depth_tuser`` arrives.

At a frame start ``depth_tready`` can be low for three reasons. The first beat
waits for ``ENABLE`` and the previous snapshot as above. While the frame's own
snapshot is being taken, the accumulator does not know the frame's grid yet and
can't tell whether a tile ends the frame, so it closes the port at the end of
every tile until the snapshot is complete. Because ``depth_tready`` comes from
a register, it falls once a tile's 15th beat has been accepted, unless the
16th follows in the next cycle.
The snapshot is complete at most 32 core cycles after the first beat is
accepted: the request leaves the core one core cycle after the beat, or once
the previous frame's handshake has returned to idle, takes up to 3 ``hclk``
cycles to arrive, the acknowledge up to 2 more and then 3 core cycles to
return, and the loaded snapshot settles for 8 core cycles before it is
committed. Last, the port is
low while the moment FIFO is full and a finished tile waits behind it, so with
no tile taken by the engine it falls after 50 beats.

``depth_tready`` is also low while the accumulator's clock is stopped: a beat
offered to an idle accumulator is taken one cycle later.

So a frame whose first beat comes after every pixel of the frames before it
has left, with ``ENABLE`` written to 1 more than 3 core cycles earlier, finds
the FIFO empty. Its first beat is taken in the cycle after it is offered, and
``depth_tready`` stays high from then until the 15th beat has been
accepted. If it has two or more tiles, the port is open again 32 core cycles
after its first beat.

Pose stream
-----------

A packet is twelve words: ``R`` by rows (Q1.30), then ``t`` (metres times
``2^24``), with ``pose_last`` on the twelfth. ``pose_user`` is on the first word
of the packet for tile row 0. The unit takes one packet per tile row and holds
one packet ahead; ``pose_ready`` is low when it has no room. It falls in the
cycle after the twelfth word of the packet ahead is taken, and rises in the
cycle after that packet is used or dropped. It is also low while the unit's
clock is stopped: a word offered to an idle unit, or as the first word after a
core reset, is taken one cycle later. How packets are
matched to rows, dropped or reused, and how the flag ``POSE_ERR`` is set, is in
the specification, section Pose port. A row whose packet does not come within
65,536 core cycles reuses the previous row's pose. A packet for row ``y`` of a frame must
not be sent before that frame's first depth beat; in normal operation the pose
of row ``y`` is sent late, after the depth of row ``y`` has started.

Pixel stream
------------

Pixels leave in tile order: the tiles of a row left to right, each tile's 64
pixels row by row, rows top to bottom. ``pix_tuser`` is 1 on the first pixel of
a frame and ``pix_tlast`` on the last pixel of each tile row. ``pix_tvalid``
stays high until ``pix_tready``. The compositor reorders the pixels.

Texel read master
-----------------

Each burst reads one 32-byte block row: ``tex_araddr = SRC_BASE + y
SRC_STRIDE + 32 bx``, two 16-byte beats, ID 0. At most 20 bursts are
outstanding (16 up to release 2.0, in both speed grades), and data returns in
order. For the rate of 940 pixels per 1,000 cycles the fabric must accept 20
reads in flight and return data within about 83 core cycles: 78 ns at
941 ps and 66 ns at 800 ps. A fabric that takes 16 gives about 850 at a
76-cycle round trip. ``tex_rready`` is low during a core
reset and high otherwise: a beat whose fill queue is full is held inside the
cache, which stalls the warp's reads instead. The interface fixes each burst,
not the order in which blocks are fetched, which follows the warp's demand. A beat whose ``tex_rresp`` is SLVERR or DECERR is stored as zero
texels and sets ``AXI_ERR``. ``tex_rlast`` is not checked. Reads in flight
can't be abandoned, since AXI has no abort, so the texel fabric must be reset
together with ``core_rst_n``. For a reset under software control, clear
``CTRL.ENABLE`` and wait for ``STATUS.BUSY`` to read 0 first.

Configuration registers
-----------------------

The slave decodes ``haddr[11:2]``. Only word registers exist; a byte or halfword
write changes only the bytes it addresses, and a read returns the whole word.
Unmapped addresses read 0 and ignore writes. ``hresp`` is always OKAY. Writes
complete with no wait state; reads take one wait state. ``hburst`` and ``hprot``
are ignored, and BUSY transfers are treated as IDLE.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0 RO
     - 0x52505531
     - identifies the block
   * - 0x004
     - ``CTRL``
     - 0 ``ENABLE``
     - 0
     - frames may start
   * - 0x008
     - ``STATUS``
     - 0 ``POSE_ERR`` W1C, 1 ``AXI_ERR`` W1C, 2 ``BUSY`` RO, 3 ``H_SAT``
       W1C
     - 0
     - sticky flags (section Status flags). ``BUSY`` is 1 while a frame or
       texel read is in progress, and it may also read 1 while depth beats or
       pose words are dropped after a core reset.
   * - 0x00C
     - ``GRID``
     - 7:0 ``TILES_X_M1``, 23:16 ``TILES_Y_M1``
     - 255, 255
     - tiles per row and rows per frame, less one
   * - 0x010
     - ``SEAM``
     - 2:0 ``WIDTH``
     - 2
     - seam band in pixels. ``WIDTH`` is bits 2:0 of the write, and 5 to 7
       store 4.
   * - 0x014
     - ``FX``
     - 23:0
     - 0x05DC00
     - focal length in x, pixels times 256 (1,500), below 0x800000
   * - 0x018
     - ``FY``
     - 23:0
     - 0x05DC00
     - focal length in y, below 0x800000
   * - 0x01C
     - ``CX``
     - 23:0 signed
     - 0x040000
     - principal point x, pixels times 256 (1,024)
   * - 0x020
     - ``CY``
     - 23:0 signed
     - 0x040000
     - principal point y
   * - 0x024
     - ``SRC_BASE``
     - 31:5
     - 0
     - byte address of texel (0, 0)
   * - 0x028
     - ``SRC_STRIDE``
     - 15:5
     - 0x2000 >> 5
     - bytes from one texel row to the next
   * - 0x02C
     - ``FRAMES``
     - 15:0 RO
     - 0
     - frames whose last pixel has been transferred since ``hresetn``
       rose, modulo 2^16, whatever the core resets (section Resets)

Status flags
~~~~~~~~~~~~

``POSE_ERR``, ``AXI_ERR`` and ``H_SAT`` are sticky. Each is set by an event in
the core and stays set until software writes 1 to its bit, and a write of 0
leaves it as it is, so a write of 0x8 clears ``H_SAT`` alone.

An event reaches its flag through the status crossing within 3 core cycles and
3 ``hclk`` cycles. A flag carries one event across at a time. An event that
comes while an earlier one of the same flag is still crossing waits, and
reaches the flag within 6 core cycles and 6 ``hclk`` cycles after the earlier
one did. Events that come while one waits are merged with it.

A write of 1 clears its flag at the ``hclk`` edge that ends the write's data
phase. An event that reaches the flag in that data phase cycle leaves it set,
and one that reaches it in the cycle after sets it again. A clear therefore
acts on the events that have reached the flag by the cycle before the data
phase, whenever their tiles were solved. For example, the tile of the example
below raises two events 18 core cycles apart, so the second one waits. A
clear written just after the first has set ``H_SAT`` is followed by the
second, which sets the flag again 7 ``hclk`` cycles after the first with a
941 ps core clock and a 2.5 ns ``hclk``.

Reading ``STATUS`` and writing the value back, to clear what was read, loses
any event that reached a flag between the read and the write, since the flag
was already set. To learn whether a frame had a tile that saturated, write 0x8
before the frame's first depth beat and read ``STATUS`` once ``BUSY`` reads 0
after the frame. The events of all its tiles have then reached the flag.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - ``POSE_ERR``
     - a pose packet is dropped at a frame's row 0, or a row reuses the row
       before's pose (specification, section Pose port)
   * - ``AXI_ERR``
     - a texel beat returns SLVERR or DECERR
   * - ``H_SAT``
     - the solve engine saturates an entry of a tile's homography

``H_SAT`` is part of release 3.2, and in 3.1 bit 3 reads 0 and ignores writes.
The engine forms each of the eight entries of a tile's homography in a last
multiply-add, whose sum is saturated to 24 bits. When that clips an entry of
any tile, the event is raised as the entry is formed, one event for each run of
consecutive core cycles in which the engine forms clipped entries. The tile is
still warped with the clipped entries, so its pixels are deterministic but are
not a reprojection of its plane. This can happen inside the accuracy envelope
when the camera passes within the translation of a tile's plane, so that
``1 - m.b`` is close to 0 (specification, section Solve engine). For example,
take a full tile at 4 per metre with slopes of -0.0399 per metre per pixel in x
and y, at tile (0, 0), with focal lengths of 1,500 and the principal point at
(1,024, 1,024), under a pose with no rotation (the identity matrix) and a
translation of (-4.67, -4.67, -5.35) mm. The engine clips ``h0``, ``h2``,
``h4`` and ``h5`` in their last multiply-adds and sets the flag. The exact
homography of that tile lies outside the 24-bit range in all eight entries,
but ``h1``, ``h3``, ``h6`` and ``h7`` already clip inside their sums and end
within range. With slopes of +0.0399 nothing clips. The flag says that a
frame since the last clear had such a tile, not which one. A tile that
saturates only in the sums that lead to its entries, a partial sum of an entry
for example, while every entry ends within 24 bits, does not set it.

``STATUS`` is not in the snapshot. ``H_SAT`` follows the tiles as the engine
solves them, whichever frame's snapshot they use, so a clear in mid-frame
leaves the flag to the tiles solved after it.

Writes that meet
~~~~~~~~~~~~~~~~

The core takes a snapshot of every register but ``STATUS`` and ``FRAMES`` when
it accepts a frame's first depth beat. The request leaves the core at the
first core edge after the one that accepts the beat, and reaches the ``hclk``
domain 2 to 3 ``hclk`` cycles after that; if the previous frame's handshake
has not yet returned to idle, as behind a frame of one tile, it leaves once
that handshake has. A full moment FIFO does not delay it. From then until the snapshot is complete the
registers are held: a write that arrives then is stalled (``hreadyout`` low),
so the snapshot has the old value and the register the new one. A write that
completes between the depth beat and the request's arrival may or may not be
in the snapshot; earlier writes always are. Reads are not stalled. A write to
``STATUS`` is held in the same way and clears its flags when it completes.

``CTRL.ENABLE`` reaches the core 2 to 3 core cycles after the write completes,
so a frame's first depth beat accepted within that window still starts the
frame. If a fabric reset abandons the snapshot of a frame, the frame uses the
previous frame's snapshot. If that snapshot's grid differs from the one the
source sends, the frame's pixels are undefined, and so are what becomes of any
beats beyond that grid and how far ``FRAMES`` advances for them. Frames are
correct again from the next one whose first depth beat is accepted after
``ENABLE`` is written.

Resets
------

Each reset must be held for at least 32 ``core_clk`` cycles and 8 ``hclk``
cycles, with both clocks running. That covers both synchronizers in both
domains and every handshake between them.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n`` alone
     - Ends the frame. The moment FIFO, the solve engine, both row buffers,
       the cache tags and the warp are cleared; pixels in flight are lost.
       ``depth_tready``, ``pose_ready`` and ``tex_rready`` are 0 from the
       second core edge after ``core_rst_n`` falls, the edge at which the
       synchronizer asserts the reset inside, so none of them completes a
       transfer at the third edge or later. ``pix_tvalid`` and
       ``tex_arvalid`` are 0 from the third edge, so a pixel or a read address
       on its port at that edge may still transfer. All five stay 0 until the
       synchronizer releases the reset. The depth input then drops beats until
       ``depth_tuser`` and the pose input realigns as the specification says. A
       snapshot handshake in progress is abandoned on both sides. Registers and
       flags keep their values. A flag event still crossing may be lost, and
       the reset itself sets no flag. The pose source is not reset with the
       core and finishes a packet that the reset cut. That rest is dropped.
       It sets ``POSE_ERR`` if its first word comes once the port has taken
       the next frame's first depth beat, also one that waits for ``ENABLE``,
       where a word taken at the same edge counts as after it, and nothing
       otherwise (specification, section Pose port).
   * - ``hresetn`` alone
     - Returns the registers to their reset values, which clears ``ENABLE``
       and every flag, so the core finishes its frame and waits. A snapshot
       handshake in progress is abandoned, and a snapshot loaded within 8 core
       cycles before the core sees the fabric reset is not committed; the
       previous one stays. The flags take events again from the fifth
       ``hclk`` edge after ``hresetn`` rises: two edges of the reset
       synchronizer and two quiet cycles after it. An event that would set
       a flag at an earlier edge is lost.
   * - both
     - Both of the above.

A reset in the middle of a frame leaves ``H_SAT`` as follows. With
``core_rst_n`` alone, a tile whose clipped entry was formed 3 core cycles and 3
``hclk`` cycles or more before the pin falls has set the flag, and the flag
stays set. The frame's later tiles are never solved and set nothing.

With ``hresetn`` alone, the flag reads 0 after the reset, and the core goes on
with the frame. A tile whose clipped entry is formed in the reset, one ``hclk``
cycle or more before ``hresetn`` rises, is lost and sets nothing. One formed 2
``hclk`` cycles or more after ``hresetn`` rises sets the flag, and one formed
in between may do either.
For example, ``hresetn`` falls in a frame whose tiles (0, 0) and (0, 3) both
clip entries, after (0, 0) has set ``H_SAT`` and before (0, 3) is solved. The
flag reads 0 after the reset. If ``hresetn`` rises before (0, 3) is solved, the
flag reads 1 once (0, 3) is solved. If the reset is still held then, as it is
when ``hresetn`` stays low for 80 ``hclk`` cycles while the rows follow each
other, the flag stays 0 until a later tile sets it.

``FRAMES`` counts a frame at the ``core_clk`` edge that transfers its last
pixel, which is the last pixel of tile row ``tiles_y - 1`` (the one with
``pix_tlast``), with ``pix_tvalid`` and ``pix_tready`` both high at that edge.
A read of ``FRAMES`` whose address phase begins two ``core_clk`` cycles and
three ``hclk`` cycles or more after that edge returns the new count.

A core reset never changes ``FRAMES``, in whatever cycle it enters. The edge
at which it takes ``pix_tvalid`` low still transfers the pixel that was on the
port if ``pix_tready`` is high, and a last pixel transferred there is counted
like any other. A frame whose last pixel is never transferred is never
counted. For example, if that edge meets the last pixel of the fifth frame
since ``hresetn`` rose, with ``pix_tready`` high, ``FRAMES`` reads 5 after the
reset. With ``pix_tready`` low at that edge it reads 4.

Only ``hresetn`` clears ``FRAMES``. A frame whose last pixel is transferred
while ``hresetn`` is low is not counted. One transferred two ``hclk`` cycles
and two ``core_clk`` cycles or more after ``hresetn`` rises is counted, and
one transferred earlier than that may be missed.

An AHB transfer whose address phase comes in the first cycle after
``hresetn`` rises, while the slave is still in reset inside, is captured, and
its data phase is held (``hreadyout`` low) until the slave leaves reset; it then
completes normally. This relies on AHB's rule that masters drive IDLE during
reset.
