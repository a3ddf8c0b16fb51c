Whitehorse-RPU specification
============================

Whitehorse-RPU is the per-tile plane-fit reprojection unit of an optical
see-through AR display processor. Each eye has one. It takes the depth of the
rendered frame in 8 x 8 pixel tiles, fits a plane to each tile's inverse depth,
turns the plane into a homography under the late head pose, and warps the
rendered image through that homography one output pixel per cycle. It is
hardened on ASAP7 as one flat block, ``rpu``, with ten 256x64 SRAM macros, at
1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The planned size is about 66,000
placed cells, as synthesis of the full design corrected the first estimate of
52,000 (release 2.0 placed 65,455). From release 3.0 a second speed grade,
``rpu_fast``, builds the same RTL at 1.25 GHz (800 ps) into the same outline
and pins (Release 3.0: the 1.25 GHz speed grade).

What is seen at the ports and registers is in the interface document
(``doc/interface.rst``). This document says how the unit works inside, and it
fixes every format, so that the reference model in ``model/`` and the RTL give
the same bits.

Rates
-----

A panel is 2,048 x 2,048 pixels at 120 Hz, so a frame is 256 x 256 tiles and a
tile row is 16,384 pixels. A row time is 32.55 us, or 34,586 core cycles at
941 ps (40,688 in the 800 ps grade). The
warp lane makes one pixel a cycle, so a tile takes 64 cycles and a row 16,384
cycles, about half the row time. The unit is idle for the rest, which lets the
pose for a row be latched late.

The solve engine sets the rate. Its loop takes one tile every ``II`` cycles,
with ``II`` at most 60, and it spends the other 4 cycles of each tile's budget
(1,024 cycles a row at full size) on row turns. The warp keeps one pixel a
cycle while the texel cache hits.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
     - Estimate (cells)
   * - Moment accumulator
     - ``u_acc``
     - Depth port, per-tile least-squares moments, moment FIFO of 2 tiles
     - 5,000
   * - Solve engine
     - ``u_solve``
     - Pose port, register file, multiply-add pipes, reciprocal unit,
       microcoded schedule
     - 24,000
   * - Homography buffer
     - ``u_hbuf``
     - Six SRAMs as two row buffers of three, row descriptors
     - in glue
   * - Footprint stage
     - ``u_foot``
     - Reads tiles ahead from the homography buffer, requests their blocks,
       hands tile descriptors to the warp
     - in glue
   * - Texel cache and fill
     - ``u_cache``
     - Four SRAM banks, tags and pins, per-bank fill queues, AXI4 read master
     - 4,000 with configuration and glue
   * - Warp lane
     - ``u_warp``
     - Two mappers, seam blend, texel addressing, bilinear filter, pixel
       pack, pixel port
     - 19,000
   * - Configuration
     - ``u_cfg``
     - AHB-Lite slave on ``hclk``, snapshot and status crossings
     - in glue

The estimates are placed cells. Port registers and hold buffers at a macro
count with the unit that owns the macro.

Number formats
--------------

Every value is a two's complement or unsigned integer with an implied scale.
Where a value is narrowed, it is rounded to nearest with ties to even and then
saturated to its width. We write ``rne(x, s)`` for ``x / 2^s`` rounded so, for
an integer ``x`` and ``s >= 0``, and ``sat_n(x)`` for ``x`` clamped to the
range of an ``n``-bit signed integer. ``rne(x, 0) = x``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Value
   * - Inverse depth sample ``d``
     - 16 unsigned
     - ``d / 2^12`` per metre; 0 is a hole
   * - Rotation entry (pose word)
     - 32 signed
     - ``w / 2^30``
   * - Translation entry (pose word)
     - 32 signed
     - ``w / 2^24`` metres
   * - Focal length ``fx``, ``fy`` (register)
     - 24 unsigned, below 0x800000
     - ``f / 2^8`` pixels
   * - Principal point ``cx``, ``cy`` (register)
     - 24 signed
     - ``c / 2^8`` pixels
   * - Register file word
     - 24 signed
     - scale chosen per value by the schedule
   * - Homography ``h0 h1 h3 h4``
     - 24 signed
     - ``h / 2^20``
   * - Homography ``h2 h5``
     - 24 signed
     - ``h / 2^10`` pixels
   * - Homography ``h6 h7``
     - 24 signed
     - ``h / 2^30`` per pixel
   * - Source coordinate ``xs``, ``ys``
     - 22 signed
     - ``x / 2^5`` texels
   * - Texel
     - 32
     - bytes R, G, B, A from bit 0 up
   * - Output pixel
     - 32
     - ``{2'b00, R[9:0], G[9:0], B[9:0]}``

Moment accumulator
------------------

A tile arrives as 16 beats of four samples. Beat ``j`` holds row ``j >> 1`` and
columns ``4 (j & 1)`` to ``4 (j & 1) + 3``, the lowest column in
``tdata[15:0]``. We use centred odd coordinates ``u = 2 c - 7`` and
``v = 2 r - 7`` for column ``c`` and row ``r``, so both run from -7 to 7. A
sample of 0 is a hole and adds nothing. The accumulator sums, over the tile's
valid samples:

.. list-table::
   :header-rows: 1

   * - Moment
     - Sum
     - Range
     - Field
   * - ``n``
     - 1
     - 0 to 64
     - 7 unsigned
   * - ``su``, ``sv``
     - ``u``, ``v``
     - -128 to 128
     - 10 signed
   * - ``suu``, ``svv``
     - ``u^2``, ``v^2``
     - 0 to 1,344
     - 12 unsigned
   * - ``suv``
     - ``u v``
     - -512 to 512
     - 13 signed
   * - ``sd``
     - ``d``
     - 0 to 4,194,240
     - 24 signed
   * - ``sud``, ``svd``
     - ``u d``, ``v d``
     - -8,388,480 to 8,388,480
     - 24 signed

Every sum is exact, so no narrowing happens here. The record also carries
``first_of_frame`` (the tile began with ``depth_tuser``) and ``last_of_row``
(its last beat carried ``depth_tlast``). The tile's last beat writes its
record into a FIFO of two tiles, and ``depth_tready`` falls when the FIFO is
full and a finished tile waits behind it.

``depth_tvalid`` comes too late in the cycle for the enable of a gate at the
root of the clock tree, so the accumulator's gate opens on ``depth_tvalid``
registered on the free-running ``core_clk`` (``valid_q``, the output
``depth_wake``), never on the port itself. ``depth_tready`` is ``ready_q``,
the gate's enable and the inverted core reset, so a beat is taken only at an
edge that clocks the unit and never while the unit is in reset. A
beat offered to an idle accumulator is taken one cycle later. The gate then
stays open until the frame's last beat has been taken, gaps in the stream
included, because the port must stay open through a frame's first tiles
(Interface, Depth stream). While the frame's snapshot is on its way the
accumulator still has the last frame's grid, so the frame counts as open
until the snapshot is loaded. ``ready_q`` and the frame tracker that
decides when the port closes load on the free-running clock, so ``ready_q``
falls on its own while the unit's clock is stopped, for example when
``ENABLE`` is cleared between frames. The tracker moves only when a beat
leaves the pin register, which happens only at an edge that clocks the unit.

Solve engine
------------

Mathematics
~~~~~~~~~~~

The plane of a tile, in its own centred coordinates, is
``rho = alpha + beta u + gamma v``, the least-squares solution of
``M p = r`` with ``M = [[n, su, sv], [su, suu, suv], [sv, suv, svv]]`` and
``r = [sd, sud, svd]``. In source pixel coordinates ``(x, y)``, with the tile at
``(8 tx, 8 ty)``, this is ``rho = m . [x, y, 1]`` with
``m = [2 beta, 2 gamma, alpha - beta (16 tx + 7) - gamma (16 ty + 7)]``.

A pose is the rigid motion from the display camera at scan-out to the camera
that rendered the frame, ``X_src = R X_disp + t``. With ``K`` the intrinsic
matrix ``[[fx, 0, cx], [0, fy, cy], [0, 0, 1]]``, the engine forms once a row
``A = K R K^-1`` and ``b = K t``. A display pixel ``p`` then maps to the source
pixel of the tile's plane through

``H ~ ((1 - m . b) I + b m^T) A T``

where ``T = [[1, 0, 8 tx], [0, 1, 8 ty], [0, 0, 1]]`` makes ``H`` act on the
pixel's position ``(c, r)`` inside its tile. ``H`` is scaled so that its last
entry is 1, and its other eight entries are emitted in the homography formats
above. Scaling ``H`` does not change the mapping, so the engine never divides
by the determinant of ``M`` except to form ``m``.

Two cases have no plane. If ``n = 0`` the tile is empty and ``m = 0``, which
maps by rotation alone (the content is at infinity). If the samples lie on one
row, one column, a diagonal or one point, the determinant of ``M`` is 0 or
rounds to a magnitude of 2 or less; the slopes are then dropped and the plane
is flat at the mean inverse depth, ``m = [0, 0, sd / n]`` in the same scale.
The schedule fits the plane through the centroid, so both cases come out of
the reciprocal of zero and a predicate on a guard reciprocal of the
determinant, bit-exact, with no path of their own.

A third case takes the same flat plane: a tile whose fitted slope reaches the
slope limit is marked. Each slope is one multiply-add ``rne(a b, k')``, and the
pipe checks the quotient ``a b / 2^k'`` rounded down, not the rounded slope.
The tile is marked when either quotient lies outside ``[-49152, 49152)`` LSB
of ``m``, which is ``2^-20`` per metre per pixel, so the limit is 3/64 per
metre per pixel. A marked tile skips every slope term,
exactly as a singular tile does, and maps within 0.036 texel of a
double-precision evaluation of that flat plane. The limit lies above every
slope of the accuracy envelope (0.04 per metre per pixel at most), and below it
neither the plane's offset nor the slope terms of g and s can saturate in a
frame of up to 256 x 256 tiles with the envelope's poses, as the section
Deriving the limit of Release 1.1: the slope limit shows. The homography
entries have no such bound. No unmarked tile of the sweeps saturates one, but
an unmarked tile inside the envelope can, when the camera passes within the
translation of its plane (design review row E5), and no slope limit prevents
it. From release 3.2 ``STATUS.H_SAT`` reports such a tile.
Without the mark, a plane fitted to fewer than 8 samples close to a line, a
half-filled tile above about 12 per metre, or a steep tile far from the frame
origin saturates intermediate sums, and its homography is deterministic but not
meaningful. Release 1.0 has no slope limit and gives such tiles that
homography.

The bit-exact definition is the operation list in ``model/``, which the
schedule generator turns into the microcode. It is written out with every
operation's scale in ``doc/solve_schedule.rst``, a generated file.

Register file and pipes
~~~~~~~~~~~~~~~~~~~~~~~

The register file has 32 entries of 24 bits, four read ports and two write
ports, built from standard cells. Each entry has its own clock gate on its
write enable. ``PIPE_COUNT`` multiply-add pipes (1 to 3, default 2) and one
reciprocal unit sit around it.

A multiply-add takes operands ``a`` and ``b`` from a read port or the bypass and
an addend ``c`` that is zero or a bypass value. It computes

``r = sat_24(c + s * rne(a * b, k'))``

where ``s`` is +1 or -1, ``k' = max(0, k - e)`` for the static shift ``k``
(0 to 63) and, when the operation asks for it, ``e`` the exponent of one of
the reciprocal results, and ``e = 0`` otherwise. A predicate can suppress the
product, so that ``r = c``.

In cycle ``t + 4`` the pipe also checks the quotient ``a b / 2^k'``, rounded
down, against the slope limit. The engine's tile mark takes these checks
where the microcode asks, and while the mark is set a predicate of 1
suppresses the product too. The mark is reset with the engine, and the
schedule clears it at a tile's first check. No other tile's predicated
operation issues between that check and the tile's last slope term, so the
mark needs no stage.

An operation is issued in cycle ``t``, in which the register file is read and
the bypass selected. Its result is on the bypass in cycle ``t + 6`` only, and
can be read from the file from cycle ``t + 7`` if a write port wrote it in
cycle ``t + 6``. A read in a cycle sees the file before that cycle's writes.
The reciprocal unit has the same latency. The bypass
sources are the result of each pipe and of the reciprocal unit completing in
the current cycle. Operands, addend, exponent and predicate flag are all taken
at issue.

Reciprocal
~~~~~~~~~~

For an operand ``x``:

- if ``x = 0``, the result is 0, the exponent is 0 and the zero flag is 1;
- otherwise the zero flag is 0. Let ``q = |x|`` and ``z`` the shift (0 to 23)
  that puts ``q << z`` in ``[2^23, 2^24)``; ``qn = q << z``.
- The seed is ``y0 = T[i]`` with ``i = qn[22:16]`` and
  ``T[i] = rne(2^31 / (257 + 2 i))`` for ``i`` from 0 to 127, rounded as a
  rational.
- ``dd = rne(2^47 - qn * y0, 23)`` and ``y1 = min(rne(y0 * dd, 23), 2^23 - 1)``.
- The result is ``y1`` with the sign of ``x``, and the exponent is ``z``.

So ``1 / x`` is close to ``result * 2^(z - 46)``, and an operation that
multiplies by the result with dynamic shift ``k - z`` divides by ``x``. Each
reciprocal writes its exponent and zero flag into one of four slots, which
operations name to use the exponent or to predicate on the flag. A reciprocal
issued in cycle ``t`` writes its slot at the end of cycle ``t + 6``, and the
new exponent and flag are forwarded to operations issued in cycle ``t + 6``,
so the consumer that takes the result from the bypass also sees its exponent.

Microcode
~~~~~~~~~

The schedule is a table with one word for each cycle: the loop body of ``II``
words, then the row setup program. The generator in ``model/`` writes it as
``rtl/rpu_solve_ucode.sv``, a generated file. A word has these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Each
     - Meaning
   * - ``rd_en``, ``rd_addr[4:0]``
     - read port 0 to 3
     - read the file
   * - ``mac_en``
     - pipe
     - issue a multiply-add
   * - ``a_sel[2:0]``, ``b_sel[2:0]``
     - pipe
     - 0 to 3 read port, 4 to 6 bypass of pipe 0 to 2, 7 bypass of the
       reciprocal
   * - ``c_sel[2:0]``
     - pipe
     - 0 zero, 4 to 7 bypass as above. The generator never writes 1 to 3,
       which give zero too.
   * - ``neg``, ``shift[5:0]``, ``dyn``
     - pipe
     - sign, static shift ``k``, subtract the slot's exponent
   * - ``lim_clr``
     - once
     - clear the tile mark before this cycle's checks fold into it
   * - ``lim_en``
     - pipe
     - fold the slope check of the operation that the pipe issued four cycles
       earlier into the tile mark
   * - ``pred[1:0]``, ``slot[1:0]``
     - pipe
     - 0 always, 1 when the slot's zero flag is 0 and the tile mark is clear,
       2 when the zero flag is 1
   * - ``rcp_en``, ``rcp_src[2:0]``, ``rcp_slot[1:0]``, ``rcp_stage[1:0]``
     - once
     - issue a reciprocal of a read port or bypass value; its exponent and
       flag go to the slot six cycles later if its stage is valid
   * - ``wr_en``, ``wr_addr[4:0]``, ``wr_src[2:0]``, ``wr_in[4:0]``,
       ``wr_stage[1:0]``
     - write port 0 and 1
     - write a pipe result (0 to 2), the reciprocal result (3) or input word
       ``wr_in`` (4) when stage ``wr_stage`` is valid
   * - ``out_en``, ``out_idx[2:0]``, ``out_src[2:0]``, ``out_stage[1:0]``
     - once
     - capture a bypass value (4 to 7 as above) as homography entry
       ``out_idx`` of the tile in stage ``out_stage``

Input words are the tile's moments (0 ``n``, 1 ``su``, 2 ``sv``, 3 ``suu``,
4 ``svv``, 5 ``suv``, 6 ``sd``, 7 ``sud``, 8 ``svd``, sign-extended), its
position (10 ``tx``, 11 ``ty``), the pose (12 to 23: ``R`` by rows, then
``t``, each narrowed on arrival to ``sat_24(rne(w, 8))``), the intrinsics
(24 ``fx``, 25 ``fy``, 26 ``cx``, 27 ``cy``) and constants (28 to 31) that the
generator chooses. Moments and position are those of the tile in stage 0;
pose and intrinsics are valid in the row setup program only.

Loop and stages
~~~~~~~~~~~~~~~

The loop is software-pipelined: a tile's operations span ``STAGES``
consecutive iterations of ``II`` cycles, and in each iteration stage ``s`` works
on the tile that started ``s`` iterations earlier. The generator chooses
``II`` and ``STAGES`` and writes both into the generated file. ``II`` is at most
60 with two or three pipes. With one pipe it is about twice that, so the
engine gives about half a pixel a cycle and misses the throughput target,
which is why one pipe is not used. A stage is valid when it holds a tile.
Writes, flags and captures of an invalid stage are suppressed, so an empty
stage changes nothing. The stage fields of a word name the stage of the tile
at the cycle of the write, flag update or capture. Every operation of a tile
completes within its last stage's iteration, so a tile leaves nothing behind
when it retires. The row setup program runs with no tile in flight, and its
writes and flag updates always take effect.

An iteration starts when a stage would be valid: a new tile enters stage 0 if
its moments are at the FIFO head, it belongs to the current row, and the output
queue has room. The queue has ``output_depth`` entries, the number of stages
from a tile's first capture to its retirement (1 with two pipes, 2 with one or
three), which the generator writes into the generated package. A row is open
once the homography buffer is ready and no tile of an earlier row is still in
the queue. From then on the buffer takes each finished tile in the cycle after
it retires, so tiles enter as the loop allows, and a tile holds its entry only
from its first capture until it is taken. Before the row is open every tile
that enters holds an entry, so at most ``output_depth`` tiles enter. When the next tile starts a new row,
the engine first drains (runs iterations until every stage is empty), then
waits for the row's pose (and, for a frame's first tile, the frame's
configuration snapshot), runs the row setup program, and goes on. The setup
program computes ``A`` and ``b`` into registers that the loop reads.

The generator counts, for one tile, the read, write and bypass slots and the
multiply-adds of each pipe, and the total per row (drain and setup included).
These go into ``doc/solve_schedule.rst``. A tile must take at most 60 cycles.
A row takes ``(tiles_x + STAGES - 1) II`` cycles plus the setup program, which
must be at most ``64 tiles_x`` for every grid width from 32 tiles up, so that
the engine keeps ahead of the warp. Narrower grids run the warp below one pixel
a cycle; the full panel is 256 tiles wide.

Pose port
~~~~~~~~~

The engine takes one pose packet (twelve words) per tile row and holds one
packet ahead. Packets are matched to rows by order, and ``pose_user`` marks the
packet of row 0. When the engine needs the pose of row ``y``:

- for ``y = 0``, packets without ``pose_user`` are dropped, each setting the
  status flag ``POSE_ERR``, until one with ``pose_user`` arrives, which is
  used;
- for ``y > 0``, a packet without ``pose_user`` is used. A packet with
  ``pose_user`` means that the frame's packets ran short: the engine reuses
  row ``y - 1``'s pose, sets ``POSE_ERR`` and keeps the packet for the next
  row 0;
- for ``y > 0``, if no packet arrives within 65,536 core cycles of waiting
  (61.7 us at 941 ps and 52.4 us at 800 ps, about 1.9 and 1.6 row times at
  120 Hz), the engine reuses row ``y - 1``'s pose and sets
  ``POSE_ERR``. This ends the wait for a packet that was lost upstream, whose
  loss is otherwise seen only at the next ``pose_user``.

A lost packet therefore makes the rest of its frame take each row's pose from
the next row's packet, and the last row reuse its predecessor's, with
``POSE_ERR`` set. An extra packet is dropped at the next row 0.

After a core reset the accumulator drops depth until ``depth_tuser``. While it
does, pose packets are accepted and dropped, and set no flag. Once the port
has taken a ``depth_tuser`` beat, also one that waits for ``ENABLE``, the rule
for row 0 applies, and a pose word taken at the same edge counts as after it.
A frame after a reset therefore never takes a pose packet that was sent before
its first depth beat, and keeps one sent with it.

The pose source is not reset with the core, so it finishes a packet that a
core reset cut, and the rest can come before or after the next frame's first
depth beat. If its first word comes while depth is still dropped, the whole
rest is dropped in the same way. If its first word comes once the port has
taken the next frame's first depth beat, the rest is held as a packet without
``pose_user``, and row 0 drops it and sets ``POSE_ERR``.

The port's pin registers (``ready_q``, ``pin_valid_q``, ``valid_q`` and the
word behind ``u_cg_pin``) run on ``core_clk`` itself, not on the engine's gated
branch. The engine's root gate can't open on ``pose_valid`` itself: the word
arrives 424 ps after the clock reaches the port registers, and the gate, at
the root of the tree, sees its clock 231 ps before they do in the first
800 ps trial. At an 800 ps
period that path missed by 40 ps after routing, and no placement can win back
the tree's insertion delay.

So ``pose_ready`` is ``ready_q``, the root gate's enable and the inverted
core reset, and a word is taken only at an edge that also clocks the engine
and never while it is in reset. A word offered while the
gate is closed is registered in ``valid_q``, whose ``pose_wake`` opens the
gate for the next cycle, and is taken then: a word to an idle engine waits one
cycle. A word taken at one edge is held in the pin register, and its
``pin_valid_q`` (``pose_wake`` too) keeps the gate open for the edge that
stores it in the packet buffer.

``ready_q`` loads at every edge where the root gate is open, which covers a
packet used or dropped, and also at every edge where a word is offered. The
second case matters after a core reset, where ``pose_ready`` rises in the
cycle after the first word is offered. The engine's ``active`` sees a word
only at the edge that stores it, so the top adds ``pin_valid_q``
(``pose_busy``) to the busy level. Section Release 3.0, RTL changes lists
the cycle that a word to an idle engine waits. ``pose_ready`` is then no
longer a register's output: it is ``ready_q``, an OR of registers and the
core reset, and the inverted core reset, which no input reaches, and sign-off
times it with the pose stream's output delay.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The configuration unit takes a snapshot when the accumulator accepts a beat
with ``depth_tuser``. The accumulator raises the request as soon as that beat
is at the head of its pin register and skid buffer and the frame may start,
and lets the beat on to the beat stage once the request is out, so a full
moment FIFO never delays the snapshot. The unit commits the snapshot only if no fabric reset is seen within 8
core cycles after loading. The snapshot is held as pending. If the handshake
is abandoned or the snapshot is not committed because of a fabric reset, the
previous committed snapshot is committed again for this frame (after a core
reset, the registers' reset values), so the frame always gets a snapshot and
never waits for one. The engine copies
it into its own configuration when it starts the frame's first tile, that is
when that tile reaches the engine, the previous frame's last tile has
retired, and the output queue is empty, so a frame's last tile always carries
its own frame's configuration. The accumulator does not accept a frame's first beat while a
pending snapshot has not been copied, so a snapshot is never overwritten
before use. Each tile record to the homography buffer carries the warp's part
of the engine's configuration, and the buffer keeps it with the row, so the
warp uses the configuration of the frame that the row belongs to.

Homography buffer
-----------------

Six SRAMs form two row buffers of three. A homography is 192 bits, three
64-bit words at the tile's ``tx``, so one tile is written or read in one cycle.
Row buffers alternate by row. Each has a descriptor: tile count, ``ty``,
``first_of_frame``, frame parity and the warp configuration. The engine's
output waits while the row buffer that it would write is still read by the
footprint stage. The buffer holds at most the row being read and the row
being written. Its ready falls only in the cycle after it takes the last tile
of a row, because a row buffer fills only at a row end. The solve engine's
output queue depends on this, and the engine asserts it.

Footprint stage and texel cache
-------------------------------

Cache organisation
~~~~~~~~~~~~~~~~~~

A block is 8 x 8 texels at block column ``bx = x >> 3`` and block row
``by = y >> 3``. The cache holds 32 blocks, direct-mapped on
``{by[1:0], bx[2:0]}``, so a window of 64 x 32 texels never conflicts. A tag is
``{frame parity, by, bx}`` and a valid bit. Texel ``(x, y)`` lies in bank
``{y[0], x[1]}``, at word ``{by[1:0], bx[2:0], y[2:1], x[2]}``, in the half
selected by ``x[0]`` (bits 31:0 for even ``x``). Any 2 x 2 footprint reads each
bank at most once.

Reads
~~~~~

The warp reads the 2 x 2 footprint of one pixel a cycle. Each bank keeps the
last word read from it, and a tap in that same word is served without a read.
Along a pixel row at unit scale this leaves about three quarters of each
bank's cycles free, and those cycles take the fill writes.

Fill
~~~~

A block row is 32 bytes at ``base + y stride + 32 bx``, read as one burst of two
16-byte beats (``arlen`` 1, ``arsize`` 4, ``arburst`` INCR). Beat 0 holds texels
0 to 3 and beat 1 texels 4 to 7 of the row, so each beat carries one 64-bit
word for bank ``{y[0], 0}`` and one for bank ``{y[0], 1}``. A block is eight
bursts. Each bank has its own queue of two 64-bit fill words, written in
cycles in which the warp does not read that bank. ``tex_rready`` stays high
outside reset. The warp waits only in a cycle in which a beat arrives for a
bank pair whose queue is full, so that the queue writes its head in that
cycle. A block is marked valid only when all
its 32 words are written. A beat with an error response is written as zero
texels and sets the status flag ``AXI_ERR``. All reads use ID 0 and return in
order. At most 20 bursts are outstanding (16 up to release 2.0). A tile at
unit scale needs 32 beats in 64 cycles, since its nine rows of taps always
straddle a block row, and the fill sets the rate once the memory's latency
passes 76 cycles (see Fill rate and the round trip). So the prefetch box must not fetch blocks that the tile
does not use.

At unit scale a tile row moves one block column a tile, so a new tile needs
two new blocks when its footprint straddles a block row: 16 bursts, 32 beats
and 16 words a bank in 64 cycles.

Fill rate and the round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The texel memory's latency is a time, not a cycle count. The bench's 64
cycles at 941 ps are 60.2 ns, which rounds up to 76 cycles at the 800 ps speed
grade.
We count the latency ``L`` from the edge at which the memory accepts a burst's
address to the edge after which it drives the first beat.

A burst holds one of the read master's ``S`` slots for ``L + 4`` cycles: one
cycle with its address on the pins, ``L`` cycles in the memory, a cycle for
each beat to reach the pin register, and one more before the count lets the
next address out. So the slots carry ``S`` bursts every ``L + 4`` cycles. The
128-bit read bus takes a beat a cycle, and 16 bursts occupy it for only 32
cycles, so the bus is never the limit. A tile that needs ``b`` bursts takes
``max(64, b (L + 4) / S)`` cycles. With the 16 slots of release 2.0 the fill
keeps pace with the warp only while ``L + 4`` stays within 64 cycles for a
tile of 16 bursts, and the figures below are for 16 slots.

The workload's frames are 32 x 4 tiles at about unit scale, offset by 3 to 5
texels. A tile row inside the image straddles two block rows and moves one
block column a tile, so each of its tiles needs 16 bursts (512 a row). The
offset clamps the top or the bottom tile row of each frame into a single block
row, whose tiles need 8. A frame therefore reads 3 x 512 + 256 = 1,792 bursts,
and the bench counts 5,376 for the three frames. The rate is measured from the
end of the first tile row to the last pixel, over eleven tile rows (22,528
pixels), and eight of them need 16 bursts a tile.

.. list-table::
   :header-rows: 1

   * - Latency ``L`` (cycles)
     - Cycles for a tile of 16 bursts
     - Row of 16-burst tiles (cycles)
     - Estimate (pixels per 1,000 cycles)
     - Workload, measured
   * - 64 (941 ps grade)
     - 68
     - 2,176
     - 956.5
     - 961.8
   * - 76 (800 ps grade)
     - 80
     - 2,560
     - 846.2
     - 849.8

The estimate takes eight rows at the fill's pace and three at a pixel a cycle.
In the bench the rows of 16-burst tiles take exactly 2,176 and 2,560 cycles.
The workload comes out a little above the estimate because the prefetch
starts a row's first blocks during the rows of 8-burst tiles.

So 16 bursts already set the rate at 64 cycles, and the margin there is small.
Each cycle of latency adds 256 cycles (eight rows of 32 tiles) to the measured
span, about 10 pixels per 1,000 cycles. The workload gives 951.4 at 65 cycles,
941.2 at 66 and 931.2 at 67, so 66 cycles (62.1 ns at 941 ps, 52.8 ns at
800 ps) is the longest latency that meets the throughput goal. At the 800 ps
grade the workload gives 849.8, under the goal of 940. To keep pace at a
latency ``L`` the read master needs at least ``(L + 4) / 4`` bursts
outstanding, which is 20 at 76 cycles.

From release 3.0 the read master keeps up to 20 bursts outstanding, in both
grades. The count register stays 5 bits, and the cache's four block records
already cover 20 bursts, which span at most four blocks (1 + 8 + 8 + 3), while
a block's first burst waits whenever all four records are open. So no
register is added. The workload then gives 999.3 at 64
and at 76 cycles, 942.7 at 83 and 935.0 at 84, so the 800 ps grade has 7
cycles (5.6 ns) of margin. The texel fabric must accept 20 reads in flight.

Prefetch and pins
~~~~~~~~~~~~~~~~~

The footprint stage runs tiles ahead of the warp. For each tile it maps the
tile's corners through its homography, and the corners of each seam band
through the neighbour's homography too, without the perspective divide. It
computes the box at 1/256 texel and widens it only by the bound of that
rounding, and requests every block of the box that is not present. A wider
margin costs rate: a one-block margin doubles the blocks fetched and brought
the smooth scene from 963 to 625 pixels per 1,000 cycles in the cache's unit
bench. Where the divide that the box leaves out moves a corner across a block
edge, the warp's demand path fetches the block. Four tiles ahead can hold pins.
A block requested for a tile is pinned until that tile leaves the warp. The
footprint stage never replaces a block that an older tile has pinned and
never waits for a pin of its own tile: such a block is skipped, and the warp
fetches it on demand. The warp may take a tile as soon as the cache has
accepted the tile's last request, so a request that still waits when its tile
leaves the warp is dropped and pins nothing.

The warp's own request is the authority. When any of the blocks of its 2 x 2
footprint is missing, the warp stalls, and the cache fetches the missing
blocks at once, replacing whatever holds their entries, pinned or not. The
blocks of one 2 x 2 footprint never share an entry, so this always ends. A
tile whose own footprint is larger than the conflict-free window therefore
stalls the warp while blocks are fetched again, but it never deadlocks and
never reads a wrong texel. The largest footprint at which the rate holds is
the largest whose box spans at most eight block columns and four block rows
at any alignment: 57 x 25 texels for a tile and its seam bands.

Frames alternate a parity bit in the tags. When the footprint stage starts a
frame, it first waits until no tile of that parity holds a slot and no request
of that parity is in the cache's pipeline, and then invalidates every entry
tagged with that parity. That frame is the one before last, and with frames
of three tiles or fewer, which the footprint stage can overtake, the wait is
what keeps it from losing its blocks.

Warp lane
---------

Mapping
~~~~~~~

For pixel ``(c, r)`` of a tile, with ``c`` and ``r`` from 0 to 7, and a
homography ``h`` evaluated at column ``c'`` (``c' = c`` for the tile's own
homography, ``c + 8`` for the left neighbour's, ``c - 8`` for the right
neighbour's):

- ``X = (h2 << 10) + h0 c' + h1 r`` and ``Y = (h5 << 10) + h3 c' + h4 r``
  (scale ``2^-20``), narrowed to ``X' = rne(X, 8)`` and ``Y' = rne(Y, 8)``;
- ``W = 2^30 + h6 c' + h7 r``, which lies in ``[2^30 - 2^28, 2^30 + 2^28)``;
- the per-pixel reciprocal: ``i = (W - 3 * 2^28) >> 22`` (0 to 127),
  ``y0 = Tw[i]`` with ``Tw[i] = rne(2^53 / (3 * 2^28 + (i + 1/2) 2^22))``,
  ``dd = rne(2^54 - W y0, 30)``, ``y1 = rne(y0 dd, 23)``;
- ``xs = rne(X' y1, 30)`` and ``ys = rne(Y' y1, 30)``, in 1/32 texel.

The warp computes ``X``, ``Y`` and ``W`` by forward differences, which give the
same integers.

Seam blend
~~~~~~~~~~

Seam width ``S`` is 0 to 4. Column ``c`` is in the left band if ``c < S`` and
the tile has a left neighbour in its row, at distance ``d = c``; it is in the
right band if ``7 - c < S`` and the tile has a right neighbour, at distance
``d = 7 - c``. In a band the source coordinate is

``xb = xs + rne(a (xs_n - xs), 5)`` (and likewise ``yb``)

where ``xs_n`` comes from the neighbour's homography and ``a`` is from the
table below. Elsewhere ``xb = xs``.

======  ====  ====  ====  ====
``S``   d=0   d=1   d=2   d=3
======  ====  ====  ====  ====
1       16
2       16    8
3       16    11    5
4       16    12    8     4
======  ====  ====  ====  ====

Sampling
~~~~~~~~

``ix = xb >> 5`` (floor) and ``fx = xb & 31``, and likewise ``iy`` and ``fy``.
The four taps are at columns ``ix`` and ``ix + 1`` and rows ``iy`` and
``iy + 1``, each clamped to the source image, which is ``8 (tiles_x)`` by
``8 (tiles_y)`` texels. For each of R, G and B:

- ``top = t00 (32 - fx) + t10 fx`` and ``bottom = t01 (32 - fx) + t11 fx``;
- ``v = top (32 - fy) + bottom fy``;
- the 10-bit channel is ``rne(1027 v, 18)``, which maps 255 to 1,023.

Alpha is not used. Pixels leave in tile order, each tile row-major.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Drives
   * - ``core_clk``
     - 0.941 ns (0.800 ns in ``rpu_fast``)
     - 28 / 8 ps
     - everything but the AHB-Lite slave
   * - ``hclk``
     - 2.5 ns
     - 75 / 8 ps
     - AHB-Lite slave and configuration registers

The clocks are asynchronous. Every crossing is a two-stage synchronizer
(``rpu_sync_bit``) or data held stable and qualified by one: the snapshot
request and acknowledge (four-phase), the status events, the busy level, the
enable level and each domain's reset into the other.

A status event sets a pending bit on the core side, and a four-phase
handshake carries each pending event to ``hclk``, so events that come in
consecutive core cycles merge into one flag update instead of being lost. The
frame count uses the same handshake with a small core-side counter of frames
not yet sent. While either domain is in reset, and for the two cycles after,
the receiving side follows the synchronizer without detecting flag events, so
a reset of one side never invents an event on the other.

The frame count must survive a core reset, so its core side is reset by the
fabric reset as synchronized into the core domain, and not by the core reset.
The pixel port flags a frame one cycle after the edge that transfers its last
pixel, and that flag has no reset, because the edge at which a core reset
takes ``pix_tvalid`` low can still transfer a last pixel. The counter of frames
not yet sent and the frame request then carry the count to ``hclk`` through
any core reset, and the fabric side ignores the frame channel only while the
fabric reset is asserted. A core reset therefore neither loses nor repeats a
frame, and only the fabric reset clears ``FRAMES``.

Each domain has its own reset pin, ``core_rst_n`` and ``hresetn``, active low.
The reset synchronizer samples the pin on the domain's clock through two
stages, so reset enters and leaves the domain on a clock edge, and every port
handshake changes only after an edge. Its output resets the domain's other
registers synchronously (the frame count's core side aside), because ASAP7's
scan flops have no reset pin. It forces every clock gate of the domain open,
so that a unit whose gate was closed sees its reset. The readies of the
core's inputs, ``depth_tready``, ``pose_ready`` and ``tex_rready``, are
gated by the same output, so no port accepts a transfer in a cycle in which
the logic behind it is in reset. Each reset is also synchronized into the other domain,
so a handshake between the domains is abandoned on both sides when either side
resets. The minimum reset length and what each reset alone does are in the
interface document.

In mode ``func``, ``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both
are 1 and both clocks run at 10 ns. Every flop is a scan flop except the two
stages of each reset synchronizer, which ``scan_mode`` bypasses. There are
sixteen chains: fifteen on ``core_clk``, balanced to within 5%, and one on
``hclk``. No chain mixes clocks, and none ends on a synchronizer's first stage.
Clock gates are integrated clock-gating cells (``rpu_clock_gate``) with their
test enable on ``scan_en``.

Power
-----

Each unit has a clock gate at the root of its branch, near the clock entry,
enabled while the unit has work or its input has a valid transfer, and while
reset is asserted. Pipeline stages, register file entries and moment registers
have their own gates on their valid or write enable, and operand registers hold
their value when idle, so the multipliers don't toggle. The pipes use one
multiplier design and no idle replicas. Synthesis maps to RVT and LVT; SLVT is
used only where repair needs it and is swapped back by slack after closure, for
at most 35% of cells.

Four root gates at the top cover the core's branches. Each opens on the
registered ``active`` of its units, on the valid of the transfer at their
input and on the core reset, and is closed in every cycle in which none of
these is 1. ``active`` falls in the cycle after a unit's last work. The pose
and depth inputs are the exceptions. The pose port's pin registers are on
``core_clk``, the solve engine's gate opens on the registered ``pose_valid``
and on the word held at the pins rather than on ``pose_valid``, and
``pose_ready`` is low while the gate is closed (section Pose port). The
accumulator's gate opens on the registered ``depth_tvalid``, and
``depth_tready`` is low while that gate is closed (section Moment
accumulator).

.. list-table::
   :header-rows: 1

   * - Gate
     - Branch
     - Open while
   * - ``u_cg_acc``
     - moment accumulator
     - ``depth_tvalid`` was high in the last cycle, a frame has started and
       its last beat has not been taken, a beat or tile is held in the pin
       register, skid buffer, beat stage or moment FIFO, or a snapshot
       request is being raised
   * - ``u_cg_solve``
     - pose port behind its pin registers, and solve engine
     - a moment record waits at the FIFO head, a pose word was offered in the
       last cycle or is in the pin register, or a pose packet, row setup, tile
       or operation is in the engine
   * - ``u_cg_fetch``
     - homography buffer, footprint stage and texel cache
     - a tile's homography or a texel request waits at their input, a row is
       held or read, the footprint stage has a row, tile or prefetch in hand,
       the cache has a lookup, fill or burst outstanding, or the warp reports
       a finished tile
   * - ``u_cg_warp``
     - warp lane and pixel port
     - a tile descriptor waits, texel data returns, or a tile, texel request
       or pixel is in the lane

So a transfer at a port always finds the gate of the unit behind it open; a
pose word finds it so because ``pose_ready`` waits for the gate. Once the streams are quiet and
``STATUS.BUSY`` reads 0, all four gates are closed and stay closed until the
next depth beat or pose word.

Floorplan
---------

The outline is a rectangle about 3:2 wide, sized from the first synthesis at
52% utilization, counted as the synthesized standard cells plus the ten macros
over the core area. At about 0.12 um2 a cell, 52,000 cells are 6,240 um2 and
the macros 7,022 um2 (each 16.72 x 42.0 um), so the core is about 25,500 um2,
or 196 x 130 um.

Macros keep R0 or MY, so their pins, all on one 42 um side on M4, face a
channel shared by a pair. A channel is at least 14 um wide, because rows under
14 um beside a macro get no taps, and it holds the pair's port registers and
hold buffers. Macros stand flush with the core edge. The cache banks are two
facing pairs (95 um) under the texel read pins. The homography buffer is three
facing pairs (142 um) along the south edge, under the solve engine's east side
and the warp lane. Each unit's region is sized from its own synthesized area
at one final density of about 40%. The solve engine's register file sits at
the centre of its region with a pipe on either side, and the configuration and
moment FIFO stay out of it.

The first synthesis gave about 67,600 cells rather than 52,000, so at 52% the
1.x core was 223 x 147 um (die 227.664 x 151.2 um). Release 2.0 recovered
area (Release 2.0: area recovery) and fixed a new outline at its RTL freeze
from the 2.0 synthesis at 52%: the die box (0, 0) to (212.976, 142.56) um and
the core box (2.16, 2.16) to (210.816, 140.4) um, a 2.16 um margin on every
side. The core height is 64 steps of 2.16 um, so rows (0.27 um) and the
macros' M4 pins (0.048 um) stay on grid at both edges. Later syntheses are
placed into these boxes, and the floorplan check reports their utilization
against the core. The warp lane (about 25,000 cells in 2.0) is still over its
estimate (19,000); the solve engine (about 17,300) is under its own. The regions guide
global placement only: each unit spreads in its region first, then the
regions are lifted for timing-driven placement, because a fence keeps repair
buffers of other units out and pushed them up to 117 um away.

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps, which also reach the macros' M4 pins, and an M8 and M9 mesh, with block
pins on M9. M6 reaches the M8 mesh through narrow M7 straps (0.544 um), because
stacked vias from M5 to M8 leave M6 pads wider than the kit allows. Static IR
drop is at most 2% per rail, with 2.0 mW per macro.

Timing
------

At SS a stage has 941 ps less 28 ps uncertainty, 5% derate, clock-to-output and
setup, about 760 ps of logic and wire (about 626 ps in the 800 ps grade). The known long paths are register read
and bypass select, the multiplier tree, the per-pixel reciprocal and the texel
select after the banks. Macro outputs are registered before any logic, since a
bank's clock-to-output is 218 ps at its typical-only view, which sign-off
derates by 10%. Figures that rest on this view are estimates.

Unit boundaries
---------------

Types are in ``rtl/rpu_pkg.sv``. Every unit has ``clk`` (its gated branch),
``rst`` (active high, synchronous to ``core_clk``) and ``scan_en`` (for its own
clock gates), and exports ``active``, a registered signal that is 1 while it has
work; the top opens the unit's root gate on ``active``, on a valid transfer at
its input and on reset. The solve engine also takes ``free_clk`` (``core_clk``)
and ``clk_enable`` (its root gate's enable) for the pose pin registers, and
exports ``pose_wake`` and ``pose_busy``. The moment accumulator takes
``free_clk`` and ``clk_enable`` in the same way and exports ``depth_wake``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``u_acc``
     - ``u_solve``
     - ``mom_valid``, ``mom_ready``, ``mom`` (``moments_t``)
   * - ``u_acc``
     - ``u_solve``
     - ``depth_wait``: the accumulator is dropping depth until
       ``depth_tuser``
   * - ``u_acc``
     - ``u_cfg``
     - ``snap_req``: one-cycle pulse on accepting a beat with ``depth_tuser``
   * - ``u_cfg``
     - ``u_acc``, ``u_solve``
     - ``snap_valid`` (a committed snapshot is pending), ``snap``
       (``frame_cfg_t``), ``frame_enable`` (the live enable, synchronized)
   * - ``u_solve``
     - ``u_cfg``
     - ``snap_take``: one-cycle pulse when the engine copies the pending
       snapshot
   * - ``u_solve``
     - ``u_hbuf``
     - ``th_valid``, ``th_ready``, ``th`` (``tile_h_t``)
   * - ``u_hbuf``
     - ``u_foot``
     - ``rd_req``, ``rd_row``, ``rd_tx``; ``rd_valid`` and 192-bit
       ``rd_h`` two cycles after the request; row descriptors
   * - ``u_foot``
     - ``u_warp``
     - ``td_valid``, ``td_ready``, ``td`` (``tile_desc_t``); ``tile_done``
       back when the warp has issued a tile's last pixel request
   * - ``u_foot``
     - ``u_cache``
     - prefetch requests of one block: ``pf_valid``, ``pf_ready``, block
       coordinates, frame parity, pin tag
   * - ``u_warp``
     - ``u_cache``
     - ``tex_req_valid``, ``tex_req_ready``, ``tex_req`` (``texel_req_t``);
       ``tex_rsp_valid`` and ``tex_rsp`` (``texel_quad_t``: taps 00, 10, 01,
       11) in request order, with no back-pressure
   * - ``u_solve``, ``u_cache``, ``u_warp``
     - ``u_cfg``
     - status events ``pose_err``, ``axi_err``, ``frame_done`` (pulses) and the
       level ``busy``

Release 2.0: area recovery
--------------------------

Release 1.1 was signed off at 74,169 placed cells and 11,732.8 um2 of
standard cells, against the 52,000 placed cells planned. Release 2.0 takes
area out without a change of function. What is seen at the ports stays as it
was in this sense: every port carries the same values in the same order, and
every handshake keeps the rules of the interface document. Where the interface
leaves the timing of a ``ready`` or ``valid`` free, it may move, and each such
move is listed below. The throughput of the workload must stay at or above
1.1's 961.8 pixels per 1,000 cycles (the limit is 940). Nothing of the
function is cut: the two multiply-add pipes, the 32-entry register file with
four read and two write ports, the six homography SRAMs, the four cache banks
of 2,048 texels, the seam blend and bilinear sampling all stay.

Where the area is
~~~~~~~~~~~~~~~~~

The run record "Area of release 1.1" counts the routed 1.1 netlist by unit,
class and register. The 13,712 flops are 18.5% of the cells and 42.6% of the
area, because a scan flop (``SDFHx1``, 0.3645 um2) is about six of the
smallest NAND2. The warp lane holds 32.6% of the area, the solve engine 29.1%
and the cache 15.0%. The layout added 7,874 cells and 789 um2, among them 3,761 repair
buffers, 1,875 hold buffers, 1,327 clock tree cells, 501 cells rebuilt by
repair and 392 port buffers.
Synthesis itself left 12,426 buffers and inverters. The largest registers that
stage or store rather than compute are the solve engine's output queue (768
bits), the fill queues (768), the moment FIFO (552), the pose packets (576 and
a 68-bit skid buffer), the footprint boxes and windows (852) and the warp
lane's delay lines (540). The configuration is held four times (612).

Goals
~~~~~

``signoff/rpu.toml`` holds the goals of the release: at most 66,752 placed
cells and 10,559 um2 of standard cells (each 10% below 1.1), power on the
workload at most 1.1's 67.82 mW, and the die area of the new outline. The
idle-ratio script's full-load power of the standard cells must stay at or
below 1.1's 20.17 mW at SS, and the idle ratio within 15% at SS and TT. The
aim is the planned 52,000 placed cells.

Items
~~~~~

Savings are from trial syntheses of the whole design, counted in the unit that
holds each cell, against the synthesis of 1.1's RTL, and for the cell set from
a routed layout of the same RTL. Flat synthesis moves the units that an item
does not touch by up to about 1,000 cells from one run to the next, so a unit's
own count is the measure of an RTL item. Every removed flop saves a further
0.073 um2 when the scan swap replaces it.

.. list-table::
   :header-rows: 1

   * - Item
     - Saving (cells, registers, um2)
     - Why the result and the rate hold
     - Timing risk
     - Covered by
   * - Cell set: the 0.5 and 0.67 drives and the HB delay cells in synthesis
       and repair; the 0.33 drives stay barred
     - about 830 um2 routed on the same RTL, 1,650 more cells; hold buffers
       1,875 to 1,327
     - synthesis and repair only; each netlist is proved equal to the RTL
     - weaker cells on near-critical paths, which repair upsizes; with the
       0.33 drives synthesis judged the clock out of reach
     - ``equiv``; setup and hold at sign-off; routed with no violation
   * - Synthesis at high effort, reading the LEF
     - about 1,000 cells
     - synthesis only
     - none found; the clock estimate improved
     - ``equiv``
   * - Timing-driven global placement keeps none of its virtual repair
     - 284 cells, 17 um2 routed
     - placement only
     - the repair at detailed placement must buffer what placement needs
     - setup at sign-off
   * - Solve engine output queue of ``output_depth`` entries (one with two
       pipes)
     - 818, 611, 214
     - a tile captures only in its last stage and the buffer takes it the
       cycle after it retires, so in an open row tiles enter at the same
       boundaries; a row whose buffer is still read finishes 141 cycles
       later, about 110 cycles before the footprint stage needs it at 32
       tiles (an estimate)
     - none
     - engine bench with the buffer's ``th_ready`` rule and three new
       assertions; locked bench
   * - Microcode ROM read behind a registered address, not into a word
       register
     - 748, 116, 137
     - cycle-exact
     - the ROM decode now sits in front of the register file's read selects
     - engine bench; setup at sign-off
   * - Pose port: a clock gate for each packet word, the current pose and the
       pin register in place of hold multiplexers; no skid buffer
     - 998, 70, 121
     - the same words reach the setup program in the same rows; two full
       packets are the least storage that the reuse rule allows
     - gate enables are short
     - pose port bench with a back-to-back phase, which 1.1's port fails;
       engine bench
   * - Moment FIFO of two records, written by the tile's last beat; no tile
       register
     - 252, 413, 104
     - same records; with two records and a tile behind them the engine never
       waits if the next 16 beats come within about 92 cycles, against one
       beat every 4 cycles at the warp's rate; the workload holds 961.8 up to
       a 75% gap in the depth stream
     - two adder levels into the FIFO
     - accumulator bench with a 300-cycle stop of the consumer
   * - Footprint boxes as clamped 8-bit block numbers
     - 811, 180, 119
     - widening, the shift to a block and the clamp never decrease, so every
       box issues the blocks of 1.1
     - the clamp moves into the point stage (0 ps to spare alone)
     - ``make footprint-box-bound`` over every point value and image width,
       failing for 7 bits
   * - Fill queues of two words; the warp waits only when a beat arrives for a
       full pair
     - 591, 304, 106
     - a queue gets two words and then two free cycles; unit bench rates as
       in 1.1, ``tex_rready`` still high outside reset
     - the stall terms are registers
     - cache unit bench, 35 runs
   * - Burst records a block instead of a burst
     - 507, 119, 67
     - a block's bursts issue in row order without another block between
       them
     - none
     - two new assertions, each seen to fire on a broken copy
   * - Job queue of four
     - 27, 23, 12
     - same blocks in the same order
     - none
     - cache unit bench
   * - Warp reciprocal: the low half of ``W y0`` kept in bits 40:12 and a
       nonzero bit, ``y0 (dd - 2^23)`` in bits 38:22 and a sticky bit
     - 68 registers in the two lanes
     - ``dd - 2^23`` lies within -21,788 to 21,789 for every ``W`` of
       ``2^30 +- 2^28``, and the dropped bits reach no result
     - none; the lane's worst path went from -37 to +26 ps
     - ``make warp-bound`` over every ``W``, failing for 15 bits;
       ``make warp-recip-sweep`` of the RTL over every ``W``, failing without
       the sticky bit
   * - Warp projection and blend at 20 bits: the high partial product modulo
       ``2^38``, the low one in bits 38:12 and a zero bit
     - 68 registers in the two projections, 4 in the blend
     - ``|X'| <= 34,144,256`` and ``|xs| <= 355,667`` for every homography
     - none
     - ``make warp-bound``, failing for ``xs`` in 19 bits; the bound covers
       every ``y1`` but only four ``X'`` a ``y1`` (the rest rests on the
       modular identity and the benches)
   * - Warp pending queue merged into the pixel queue; the second tap held as
       a 1-bit step
     - 205 registers, about 96 um2 in the lane
     - each request's flags and fractions go into its pixel queue entry at
       issue; latency, credits and handshakes are cycle for cycle those of
       1.1
     - none
     - warp unit bench with stalls and a reset; locked bench
   * - Warp reciprocal of four stages: the mapper holds ``W - 2^30`` and its
       seed, looked up from the next ``W``
     - 1,242, 176, 125 in the lane
     - the column part of ``W`` is at most ``11 2^23`` and never wrapped in
       its 28 bits, so the running sum gives the same bits for every pixel; a
       pixel leaves one cycle earlier after its tile is taken, which no
       handshake counts on
     - the synthesis estimate went from +3 to -1 ps, on the reciprocal's
       first products
     - ``make warp-recip-sweep`` through the mapper's register pair over every
       ``W``; warp unit bench; locked bench
   * - Outline at 52% of the 2.0 synthesis, about 3:2
     - the die and core shrink with the design (below)
     - layout only
     - shorter wires, fewer repair buffers
     - floorplan check; sign-off's placement and routing

Examined and not taken
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - A queue of ``STAGES`` entries under the 1.1 admission rule
     - three tiles every four iterations, about 2,165 cycles for a 32-tile
       row against 2,048
   * - Homography words written straight into the SRAMs
     - the macro has no write mask, the words straddle 64-bit SRAM words, and
       about 120 flops of staging would be needed anyway
   * - Fewer configuration copies (``cfg_q``, ``snap_q``, ``loaded_cfg_q``,
       the engine's copy)
     - every field is read, three configurations are live with one-row
       frames, and a snapshot loaded just before a fabric reset falls back to
       the previous one, which then lives only in ``snap_q`` and the engine's
       copy
   * - A moment FIFO of one record
     - 1% lower rate at a 75% gap in the depth stream (952.7)
   * - One skid entry in the accumulator
     - the interface's frame-start timing of ``depth_tready`` rests on two
   * - The cache's read data and response registers
     - every input is captured at its pin, and the response register closes
       a stage that is full
   * - Fewer pin slots, block valid bits or tags, or fewer than 16
       outstanding bursts
     - each costs more logic than its registers, or the rate analysis needs
       the 16 bursts
   * - The pixel port's skid register, a 10-entry pixel queue
     - inputs are captured at their pins and streams have skid buffers; the
       queue change costs a cycle of latency margin
   * - Sharing or narrowing the secondary warp lane
     - at a seam width of 4 both lanes are busy every cycle, and every bit of
       ``xs_n`` reaches the blend
   * - Truncated multipliers
     - not exact
   * - Synthesis with the register policy free
     - 73 registers fewer, and sign-off's register comparison by name no
       longer holds

Timing that moves at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Values and order stay at every port. These handshake timings move, each
within the interface document:

- ``depth_tready`` falls after 50 beats when the engine takes nothing (98 in
  1.1), and can fall earlier at a row start, because the FIFO is shorter and
  fills three tiles sooner while the engine's queue waits for the buffer.
- ``pose_ready`` falls in the cycle after the held packet's twelfth word, and
  a waiting source finishes its next packet one cycle later. At a row whose
  buffer is still read, the setup, and with it the next packet, can come
  later.
- Read bursts are the same bursts, but where the warp's demand fetch replaces
  a pinned block, one block's bursts can go out at another place in the
  sequence, because the warp waits in other cycles (3 of 35 runs of the
  cache's ``conflict`` test).

Two statements of the documents did not match 1.1's RTL and were corrected:
``tex_rready`` never falls outside reset (the warp waits instead), and four
tiles ahead, not six, can hold pins.

Outline
~~~~~~~

The outline follows the 2.0 synthesis at 52%, counted as before: 7,974.9 um2
of synthesized cells and 7,022.4 um2 of macros over 28,844.6 um2 of core. The
core is 208.656 x 138.24 um (64 steps of 2.16 um in height, so rows and the
macros' pins stay on grid, and 966 steps of 0.216 um in width), and with the
2.16 um margin the die is 212.976 x 142.56 um (30,361.9 um2, 1.49 wide over
high), 11.8% below 1.1's 34,422.8 um2. The macro rows keep their places
against the edges: the cache's two pairs (99.3 um) under the texel read pins
on the north edge and the homography buffer's three pairs (148.9 um) along the
south edge, both flush with the east edge. The middle band between the rows'
halos is 52.1 um high. The unit regions are sized as before from each unit's
synthesized area at one density.

Release 3.0: the 1.25 GHz speed grade
-------------------------------------

Release 3.0 adds a faster speed grade of the same design, ``rpu_fast``, at
1.25 GHz (800 ps) at SS. A 144 Hz panel has a tile row of 27.1 us, and at
800 ps and 999.3 pixels per 1,000 cycles a row of 16,384 pixels is warped in
13.1 us, again about half the row. At 120 Hz the grade lets the pose be
latched later. ``rpu`` stays the product at the specification's 941 ps. Both
grades build from one RTL into the same outline and pins, so that the top can
take either, and each has its own layout (``build/rpu`` and
``build/rpu_fast``) and sign-off configuration (``signoff/rpu.toml`` and
``signoff/rpu_fast.toml``). ``make final GRADE=rpu_fast`` builds the grade,
and the functional SDC takes the grade's core period from ``CORE_PERIOD_PS``,
which sign-off passes as a variable of the mode.

Every target of the specification holds at the grade: core_clk at 800 ps at
SS with 28 ps of setup and 8 ps of hold uncertainty and hold met at FF, hclk
at 2.5 ns, scan shift at 100 MHz, the port delays in ps as the specification
gives them (depth 376, texel read 470, pose 424, pixel out 330, AHB-Lite
1,250), scan ports at 20% of the period, the pin edges, signals on M1 to M7,
IR drop within 2% per rail, SLVT at most 35% of cells, the idle ratio within
15% at SS and at TT, register skew within 30 ps and at least 940 pixels per
1,000 cycles. The memory fabric and the compositor do not get faster with our
clock, so a port keeps its delay in ps and loses 141 ps of its budget.

.. list-table::
   :header-rows: 1

   * - Goal of ``rpu_fast``
     - Bound
     - Basis
   * - Period of core_clk
     - at most 800 ps
     - the grade
   * - Die
     - at most 30,362 um2
     - the 2.0 outline
   * - Power on the workload
     - at most 78.2 mW
     - 2.0's energy a cycle plus 5% (63.30 mW x 941 / 800 x 1.05); with 20
       bursts the workload makes 999.3 pixels per 1,000 cycles against
       961.8, so a pixel may take only 1.1% more energy than in 2.0
   * - Standard-cell area
     - at most 10,243 um2
     - 10% above 2.0's 9,311.8 um2
   * - Placed cells
     - at most 72,000
     - 10% above 2.0's 65,455

The worst paths at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The first trial laid out the 2.0 RTL with the 2.0 flow at 800 ps, in RVT and
LVT as 2.0 (which is 42.7% LVT by count, not RVT alone). Synthesis gave 62,427
cells against 59,063 at 941 ps. After detailed routing setup at SS missed by
40.1 ps on one path and by up to 8.3 ps on 17 ends of the warp lane, and hold
at FF met by 8.7 ps. The table lists every class with an end within 50 ps,
from ``make setup-classes`` on the routed trial.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends within 50 ps
     - Missed
     - Worst (ps)
   * - Port: ``pose_valid`` to the solve engine's root clock gate
     - 37
     - 1
     - -40.1
   * - Warp lane, the secondary lane's reciprocal
     - 541
     - 17
     - -8.3
   * - Solve reciprocal unit
     - 176
     - 0
     - +1.6
   * - Footprint stage
     - 72
     - 0
     - +4.1
   * - Texel cache, burst address
     - 198
     - 0
     - +5.1
   * - Moment accumulator
     - 58
     - 0
     - +7.1
   * - Sequencer to a pipe's operand shift
     - 95
     - 0
     - +8.0
   * - Fill to bilinear (cache to warp)
     - 11
     - 0
     - +9.5
   * - Multiplier tree of a pipe
     - 41
     - 0
     - +11.2
   * - Footprint window to a homography SRAM
     - 26
     - 0
     - +18.9
   * - Register file write and its clock gates
     - 16
     - 0
     - +26.8

No SRAM read path, crossing or other port came within 50 ps. Every path that
starts or ends in the register file is a class of its own, and none from the
file came within 50 ps, so the register read with bypass select keeps more
than 50 ps inside its cycle; the sequencer-to-pipe class (+8.0 ps) is the
shift amount, not the operand read. The multiply-add latency of six cycles is
untouched.

The port path is the one that no layout can close. ``pose_valid`` opens the
solve engine's root clock gate in the same cycle, because the pose port's pin
registers sat on the gated clock. Its budget counts from the mean clock
arrival at the port registers (347.7 ps at SS), while the root gate sits near
the clock entry and is clocked at 116.6 ps, and its enable needs 57 ps of
setup. At 941 ps the path met with about 100 ps to spare.

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Path or figure that calls for it
     - Cost
   * - The pose port's pin registers (``ready_q``, ``pin_valid_q`` and the
       word behind ``u_cg_pin``) move to the free-running core clock, the
       solve engine's root gate opens on a registered ``pose_valid``
       (``valid_q``) and on ``pin_valid_q`` in place of ``pose_valid``, and
       ``pose_ready`` is low while that gate is closed
     - ``pose_valid`` to ``u_cg_solve``'s enable, -40.1 ps
     - one register (``valid_q``); two flops and one clock gate leave the
       gated branch; a pose word offered to an idle engine waits one cycle
   * - The texel read master keeps 20 bursts outstanding in place of 16
     - the workload at a 76-cycle round trip, 849.8 pixels per 1,000 cycles
       (Fill rate and the round trip)
     - no register

What is seen at the ports stays as it was, but for two handshake timings,
each within the interface document: the read master can now have 20 bursts
in flight, and ``pose_ready`` is low while the solve engine's clock is
stopped, so a pose word to an idle engine, or the first after a core reset,
is taken one cycle after it is offered (section Pose port). The locked bench
and its gate wrapper, which checks that ``u_cg_solve`` is open at every taken
pose word, pass unchanged. The warp lane's misses close with faster cells
(below), so the lane keeps its stages.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Both grades synthesize in RVT and LVT, with SLVT barred, and synthesis maps
flops to RVT, the first library named. The clock tree is built of LVT
buffers, and the clock trim after routing turns early leaves to RVT.
In ``rpu_fast`` only, the repair of detailed placement, clock tree and global
route may swap any logic cell to SLVT by slack. Repair is greedy: the second
trial reached 9,520 SLVT cells after placement, 12,417 after the tree and
18,768 of 67,903 (27.6%) after global route, most of them with slack to spare.
Counts here leave out taps and fill, as sign-off's placed cells do, but for
the ten macros.

Leakage recovery after routing (``flow/vt_recover.tcl``, in both grades) then
turns each logic cell whose worst setup slack at SS stays above a step's
threshold into the next slower flavor of the same cell: SLVT to LVT above 120,
80 and 50 ps, then LVT to RVT above 150, 100 and 70 ps. The flavors share
outline and pins, so the wires stay. It passes over every cell with a pin on a
net of clock type: clock buffers, clock gates and every flop, which so keep
the flavor that repair gave them (in the 3.0 layout of ``rpu_fast``, 824 of
11,360 flops are LVT and one is SLVT). Slew, load and hold at FF are checked
after it by the final stage and by sign-off. A step takes back its swaps on every path
that falls under the floor (15 ps, or the slack before the stage where that
is less, and never under 0 for a path that met), and goes back whole if the
worst path ends under it. In the second trial it left 4,440 SLVT cells
(6.5%), 27,254 LVT and 36,210 RVT, 67,903 placed cells with the macros and
9,554 um2 of standard cells, and hold at FF stayed at 8.5 ps. ``make targets``
reports each flavor's share by count and its leakage at SS, and holds SLVT to
35%.

The idle ratio pays for leakage at SS. Release 2.0 leaked 262 uW at SS (RVT
62.3, LVT 199.3) for an idle ratio of 5.11%. The second trial leaked 480 uW
(RVT 57.3, LVT 228.4, SLVT 194.1), and ``make idle-ratio`` read 1.316 mW idle
over 17.480 mW at full load, 7.53% at SS, and 3.57% at TT, against the limit
of 15%. So SLVT's 6.5% of the cells take 40% of the leakage. Since leakage
adds to full load as well, the idle ratio at SS reaches 15% at 1.54 mW more
leakage ((1.316 + x) / (17.480 + x) = 0.15), 2.85 mW of idle power. SLVT at
the cap, 35% of the cells or some 19,300 more than the second trial, would add
about 0.7 mW, an idle ratio near 11%, so the cap binds first.

In the 3.0 layout of ``rpu_fast`` setup before the recovery was +13.7 ps, so
its floor was 13.2 ps, and paths with several swapped cells fell under it at
the lower steps: the recovery left 12,614 SLVT cells (19.0% of 66,389 standard
cells with ties), which leak 451 of the grade's 671 uW at SS (run record
"Release 3.0: the two grades of the 3.0 RTL").

Clock tree
~~~~~~~~~~

The tree is built as in 2.0. In the second trial the registers of core_clk
were clocked at 383.1 to 403.8 ps at SS (20.7 ps of skew, against 336.4 to
356.6 ps in 2.0), and the SRAMs at 379.9 to 416.3 ps. The root gates sit
near the clock entry: the solve engine's at 147.0 ps and the accumulator's at
196.5 ps, 187 to 257 ps before the registers. An input port that reaches a
root gate's enable in the same cycle loses that much of its budget. The
pose port did and is changed. ``depth_tvalid`` still opens the
accumulator's gate, with 376 ps in place of 424 and a later gate clock, and
met by 43.9 ps in the second trial, so ``make setup-classes`` lists it on
every layout of the grade. Since the port budgets count from the mean clock
arrival at the port registers, and that arrival moves by about 46 ps between
the grades, the top takes each grade's own timing views and balances its
clock to them.

Floorplan
~~~~~~~~~

The outline, the pins, the macro rows and the unit regions are those of 2.0.
The pin placer follows the netlist, so the first layouts of the 3.0 RTL had
their pins placed again by the same rules and moved along their edges: 406
of the 451 signal pins in ``rpu`` and 394 in ``rpu_fast`` left their 2.0
places, and 391 differed between the grades. The pins stage therefore places
every signal pin where the 2.0 layout has it, from ``constraints/pins.tcl``,
which ``scripts/pin_file.py`` wrote from the routed 2.0 DEF, and fails if a
pin is missing from that file. Nothing moves then, and ``make handoff-pins``
compares the two grades' abstracts.

Release 3.1: spare cells
------------------------

A block that goes to tape-out needs a way to take its first fixes in metal
alone, so 3.1 adds spare cells to both grades. A spare is a placed cell with
its inputs tied and its output open, which a fix later connects by wiring
only. The RTL of 3.1 is that of 3.0 with one change: the moment
accumulator's root gate opens on the registered ``depth_tvalid`` (section
Moment accumulator). Everything else below is added by the layout flow, in
the stage ``3_2_spares`` right after global placement.

Spare group
~~~~~~~~~~~

Spares come in groups of 26 cells placed side by side: 22 logic gates, a
buffer, a delay cell, one scan flop and the tie cell that holds every input
low. All are RVT, the flavor of lowest leakage that both grades use. A
spare's flavor can't be changed later without new base layers, and RVT is
fast enough for a fix of a few levels at 800 ps.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Area (um2)
     - Serves
   * - ``NAND2xp5``, ``NOR2xp33``
     - 7 each
     - 0.0583
     - any function, in two levels
   * - ``INVx1``
     - 2
     - 0.0437
     - inversion, a flop's ``QN`` turned into ``Q``
   * - ``AOI21xp5``, ``OAI21xp5``
     - 1 each
     - 0.0729
     - set and clear terms of a sticky bit
   * - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - 0.0875
     - a two-input multiplexer, the hold path of a register with an enable
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - 0.1312
     - compares, parity and counter bits
   * - ``BUFx2``
     - 1
     - 0.0729
     - a repeater for a fix net of more than about 40 um, or hold delay
   * - ``HB1xp67``
     - 1
     - 0.0583
     - hold delay
   * - ``SDFHx1``
     - 1
     - 0.3645
     - a register, already on a scan chain
   * - ``TIELOx1``
     - 1
     - 0.0437
     - holds the group's 51 inputs low

A group is 2.027 um2. The mix follows what a fix becomes when it is mapped
onto these functions alone. A patch of the 1.1 kind (two range checks on the
slope, a 26-bit saturation detect, two 16-bit compares, a 4-bit counter with
enable and clear, a sticky flag and a tile mark) is 81 gates and 6 flops in
the cells that synthesis uses, and 165 gates on the spare functions: 61 to 63
each of ``NAND2xp5`` and ``NOR2xp33``, and 9 to 22 ``INVx1``. A mapper
prefers the two-input gates, so most of a group is made of them.

Count and places
~~~~~~~~~~~~~~~~

The largest fix so far was release 1.1's slope limit: 94 gates and 6 flops,
all in the solve engine. At the ratio above (165 to 81) it is about 192 spare
gates, some 73 each of ``NAND2xp5`` and ``NOR2xp33``. We size every unit for a
fix of that size among its own cells, so that no fix needs long wires from
another unit. Eleven groups give 77 of each two-input gate, 242 logic gates,
22 repeaters and delay cells and 11 flops.

Units where fixes are most likely get four more groups, placed on the cells
of their control logic rather than over the whole unit: the solve sequencer
(``u_solve.u_seq``), whose schedule changed in every release, the pose port,
whose packet rules were revised in 1.0 and 3.0, the status crossing of the
configuration slave (``u_cfg.u_status``), where a new status bit lands, the
cache's read master and tags (``u_cache.u_axi``, ``u_cache.g_tag``) and the
warp lane's pixel port (``u_warp.u_port``). The glue at the top (the four root
gates with their enables and the reset synchronizers) belongs to no unit, yet
the last two RTL changes landed there, so it gets four groups of its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups over the unit
     - Groups on its control logic
     - Flops on ``hclk``
   * - ``u_solve`` (sequencer, microcode, reciprocal)
     - 11
     - 4
     - 0
   * - ``u_solve.u_pose``
     - 11
     - 4
     - 0
   * - ``u_cfg``
     - 11
     - 4
     - 8
   * - ``u_cache``
     - 11
     - 4
     - 0
   * - ``u_warp``
     - 11
     - 4
     - 0
   * - ``u_solve.u_pipe0``, ``u_solve.u_pipe1``, ``u_solve.u_regfile``,
       ``u_acc``, ``u_hbuf``, ``u_foot``
     - 11 each
     - 0
     - 0
   * - glue at the top
     - 4
     - 0
     - 0
   * - Total
     - 125
     - 20
     - 8

That is 145 groups, 3,770 cells (145 tie cells included) and 293.86 um2, 5.6%
of rpu's 66,731 placed cells in 3.0 and 3.1% of its cell area. Of the
145 flops, 137 are on ``core_clk``. The configuration slave is the only unit
with registers on ``hclk``, and its status crossing has a core half too. A
new event channel of that crossing, as ``POSE_ERR`` has, takes five flops on
``core_clk`` (the edge detect, the pending flag, the request and the two
stages that synchronize the acknowledge) and four on ``hclk`` (two stages for
the request, the acknowledge and the flag). So half of the slave's 15 flops,
and two of the four at its status crossing, are on ``hclk``, and the two
stages of a synchronizer can come from neighbouring groups there.

The stage finds each unit's cells in the globally placed database by their
names (flow/units.tcl), sorts them along the longer side of the area that
they cover into as many bins of equal cell count as the unit has groups, and
places one group at the cell nearest the median of each bin. The groups for
control logic are placed in the same way on the cells that the control
block's name pattern finds. The spares so stand where the logic is dense, and
detailed placement legalizes them with the rest. The stage prints, for each
unit, the largest distance between two of its groups. A unit that is spread
out, such as ``u_hbuf`` along its three macro channels (about 100 um), can
take a fix of the full size only with the groups' buffers on the long nets.

Every spare is named ``spare_UNIT_GROUP_CELL_N``, with the unit's dots as
underscores and ``N`` counting the cells of one type in the group, so the unit
of a spare can be read from its name, and the flow's unit patterns give such
cells no unit. The stage writes ``spares.txt`` (name, unit, cell, place).

Connection and protection
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a group, the flop's ``D`` included, is on the net of the
group's tie cell, and every output is open but for the flop's ``QN``, which
the scan stitch takes. The gates, tie cells and tie nets are ``dont_touch``
from the start, so no repair sizes, buffers or removes them. The tree builder
stops at a ``dont_touch`` flop, so the spare flops stay free until the tree is
built and are marked in the clock tree stage. The threshold-voltage recovery
swaps masters by the database and skips every spare by name. ``make
check-spares`` holds the routed layout to ``spares.txt``: every spare is there
with its master and ``dont_touch``, every input on its group's tie net, and no
output wired but the flops' scan outputs.

Each spare flop's clock pin is on the free-running root net of its domain,
not on a gated branch, so that any fix can use it whatever its unit's gate
does. A spare flop therefore loads at every edge, and a register of a gated
unit built from it must hold its value through the enable of that unit's
gate. ``SDFHx1`` has no reset pin, and every register of the design resets
synchronously, so the reset goes into ``D`` as well. A register with an enable
holds its complement in the flop: ``D = OR2(rst, AOI22(en, d, en_n, QN))``,
three gates a bit. A sticky flag with a write-one clear is
``D = OR2(rst, AOI21(QN, clear_n, set))`` with ``D`` as the complement, so a
set wins over a clear in the same cycle.

Scan
~~~~

The spare flops are scan flops and are stitched into the chains like every
other flop, the ``core_clk`` ones into chains 0 to 14 and the ``hclk`` ones
into chain 15. No chain ends on a spare flop, because a fix may make it the
first stage of a synchronizer, and no chain may end there. A fix that uses a
spare flop rewires its ``D`` and takes its ``QN``, but leaves ``SI``, ``SE``,
the clock and the flop's place in its chain as they are. Every functional
flop of the fix is then on a chain, and shift sees the same chains as in the
base. A fix that needed a flop outside the spares could not be made in metal
alone.

Spares used by a fix
~~~~~~~~~~~~~~~~~~~~

A metal fix rewires some spares, and the tie and open rules above no longer
hold for those. The ECO stage therefore lists the spares that it used in
``spares_used.txt`` in the ECO grade's folder (at commit ``c812ca3``,
``build/rpu_eco2`` and ``build/rpu_fast_eco2``). Each line gives the instance, its master and its
use, which is the RTL register that a flop holds or ``logic`` for a gate, and
a line that starts with ``#`` is a comment::

    spare_u_cfg_status_0_NAND2xp5_1 NAND2xp5_ASAP7_75t_R logic
    spare_u_cfg_status_0_SDFHx1_1   SDFHx1_ASAP7_75t_R   ack_both_q

Given that list, ``make check-spares`` reads it together with the table and
the routed database of the base grade. Every
spare that is not listed is held to the rules above, and one that is wired
anyway also fails as missing from the list. A listed spare must have the
master of the table, must really be wired (an input off its tie net, an
output on a net, or more loads on a flop's ``QN`` than in the base), and may
leave no input open. Every spare flop, listed or not, must keep the base's
nets and drivers on ``CLK``, ``SE`` and ``SI``, and its ``QN`` must still
drive every load that it drove in the base. The chains then shift through the
same flops in the same order as in 3.1. A tie cell must stay on its tie net,
also when a fix takes a constant from it. ``make spares-report`` reads the
same list and fails where the list and the DEF's wiring disagree. Without a
list both behave as they do for the 3.1 grades. The list and the base can also
be given by hand, as in ``make check-spares SPARES_USED=FILE
SPARES_BASE_DB=build/rpu/6_final.odb``.

What the spares cost
~~~~~~~~~~~~~~~~~~~~

The spares' placed cells and area raise the goals of both grades by exactly
3,770 cells and 293.86 um2. Buffers that the clock tree and hold repair add
for the spare flops are not in that count and must fit in the margin that
each grade had under its 3.0 goal.

From the kit's RVT tables a group leaks about 17 nW at SS and 1.5 nW at TT,
so all spares leak about 2.5 uW at SS, which is lost in the rest. Their cost
is the clock: the 145 spare flops on free-running clocks load at every edge,
and the tree grows the buffers that reach them in every unit. The first
estimate (0.67 fJ a flop and cycle, and as much again in the wires, 0.2 to
0.25 mW) was low. In ``rpu`` the idle power at TT rose from 0.54 mW in 3.0 to
1.17 mW, 0.41 mW of it in the clock network and 0.21 mW in the flops, and the
idle ratio from 2.60% to 5.49% at TT and from 4.96% to 7.77% at SS (run record
"Release 3.1: spare cells"), well inside the limit of 15%. Gating the spare
flops' clocks would save most of it, but a fix would then have to open a gate
by wiring, and a gate made of spares on a clock path is a hazard.

Equivalence compares the layout with the RTL in functional mode, with the scan
enable held at 0. The spare flops are then registers that the RTL lacks, with
a tied ``D`` and outputs that reach only the scan inputs of other flops, so
they are not compare points and no output depends on them. The ``core_clk``
chains each grow by about nine flops in shift, and the ``hclk`` chain by
eight. Each spare flop's ``D`` is tied, so it holds a known value from the
first clock after reset, and the four-state check sees no unknown from it.
The spares are plain kit cells, so DRC and LVS judge them as every other
cell.

Hold margin at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair at global route pads internal ends to 10 ps in ``rpu`` and to 14
ps in ``rpu_fast``. Ends inside the block lost at most 6.3 ps of hold from
global route to sign-off in the 2.0 hold-loss measurement, so 10 ps covers
them with 3.7 ps left. The input port path that once set 14 ps gets its
margin in the port hold stage. In ``rpu`` 14 ps cost 415 more placed cells in
3.0 (67,146 against 66,731), over that grade's cell goal. ``rpu_fast`` keeps
14 ps, because its 3.0 layout closed with it inside its goals. A fix after
tape-out reroutes only its own nets and their neighbours, and any hold miss
that the reroute leaves is mended with spare delay cells.
