Release notes
=============

Release 3.2
-----------

Release 3.2 is commit ``f1c7c96``, tagged ``v3.2``. It adds one
function and five mends to 3.1, in the RTL, and lays both grades out anew
with the 3.1 floorplan, pins, spares and flow (``runs/release_3_2.rst``):

- ``STATUS`` bit 3, ``H_SAT``, a sticky flag that the solve engine sets when
  it saturates an entry of a tile's homography (``doc/h_sat.rst``).
- ``depth_tready``, ``pose_ready`` and ``tex_rready`` are 0 from the second
  core edge after ``core_rst_n`` falls, so no port accepts a transfer while
  the logic behind it is in reset.
- The snapshot request leaves the core one core cycle after a frame's first
  beat is accepted (interface, Writes that meet), also behind a full moment
  FIFO, so a write made after that reaches the next frame only.
- A frame offered after a core reset with ``ENABLE`` 0 completes with the
  pose packet sent after its first beat; a packet in the cycle of the row
  time-out is used without ``POSE_ERR``; ``STATUS.BUSY`` covers every frame
  inside the block.

Results are bit-exact against the model and the rate stays at 999.3 pixels
per 1,000 cycles. The release run from a clean checkout of the release
commit rebuilt both layouts to the DEFs below and gave SIGNOFF PASS with 29
checks each, the record among them, with every own check and the pin
comparison (``runs/release_3_2.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 ``rpu``
     - 3.2 ``rpu_fast``
   * - Setup at SS, hold at FF
     - +25.0 ps, +2.8 ps
     - +22.1 ps, +8.3 ps
   * - Placed cells
     - 69,319
     - 71,845
   * - Standard-cell area
     - 9,645.4 um2
     - 9,810.9 um2
   * - Power on the workload
     - 64.70 mW
     - 72.08 mW
   * - Idle ratio at SS, TT
     - 8.11%, 5.87%
     - 10.30%, 5.57%
   * - DEF md5
     - ``83498e18``
     - ``cd9f4046``

Each 3.2 abstract equals the 3.1 abstract pin for pin. The metal-only form of
``H_SAT`` on the 3.1 layouts runs at ``c812ca3`` (``runs/eco2.rst``). Left
open: ``rpu``'s hold margin at FF is +2.8 ps, the smallest of any release.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in both grades, so that the
first fix after tape-out can be made in metal alone. Each grade carries 145
groups of 26 RVT cells (mostly two-input gates, with a buffer, a delay cell,
a scan flop on the free-running clock of its domain and a tie cell), 11 over
each unit's cells, 4 on the control logic where fixes are likely and 4 at
the glue at the top: 3,770 cells and 293.86 um2 (specification, Release 3.1:
spare cells). The spare flops sit in the scan chains, never at a chain's end.
``make check-spares`` holds each routed layout to the spares' table.

One RTL change: the moment accumulator registers ``depth_tvalid`` on the
free-running clock and opens its root clock gate a cycle later, and
``depth_tready`` is low while that gate is closed, so no port reaches a root
gate's enable in the same cycle. A depth beat offered to an idle block is
taken one cycle later (``doc/interface.rst``). Results are bit-exact and the
rate stays at 999.3 pixels per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 ``rpu``
     - 3.1 ``rpu``
     - 3.0 ``rpu_fast``
     - 3.1 ``rpu_fast``
   * - Setup at SS, hold at FF
     - +30.8 ps, +5.2 ps
     - +25.7 ps, +6.4 ps
     - +10.6 ps, +9.4 ps
     - +22.4 ps, +9.3 ps
   * - Placed cells
     - 66,731
     - 68,615
     - 66,407
     - 69,418
   * - Standard-cell area
     - 9,441.7 um2
     - 9,621.9 um2
     - 9,427.2 um2
     - 9,643.4 um2
   * - Power on the workload
     - 63.90 mW
     - 64.43 mW
     - 70.76 mW
     - 71.25 mW
   * - Idle ratio at SS, TT
     - 4.96%, 2.60%
     - 7.77%, 5.49%
     - 7.63%, 2.77%
     - 10.35%, 5.87%

The outline, pins and port budgets are those of 3.0, and each grade's 3.1
abstract equals its 3.0 abstract pin for pin.

The release commit is ``5df4582``, tagged ``v3.1``. The release run from a
clean checkout of it rebuilt both layouts (DEF md5 ``2a6f8fa9`` for ``rpu`` and
``4e67d8a9`` for ``rpu_fast``), gave SIGNOFF PASS with 29 checks each, the
record among them, passed every own check of both grades and found their
abstracts equal pin for pin (``runs/release_3_1.rst``). ``make final
GRADE=<grade>`` at ``v3.1`` rebuilds each grade's database, which is the base
of the 3.2 fix.

Timings that move against 3.0: ``depth_tready`` is low while the
accumulator's clock is stopped, and the idle power of each grade about
doubles with the spares' clocks (``doc/integration.rst``). Left open in 3.1:
no script checks that a fix of 1.1's size fits one unit's spares, and no
bound is set on how far apart a unit's groups lie (review rows H1 and H2);
no synchroniser MTBF is computed (G11); the leakage recovery of ``rpu_fast``
leaves 11,236 SLVT cells.

Release 3.0
-----------

Release 3.0 adds the 1.25 GHz grade ``rpu_fast`` (800 ps) beside ``rpu`` at
1.0625 GHz (941 ps). Both grades build from one RTL into the 2.0 outline,
with every signal pin where 2.0 has it, so the chip can take either grade in
the same place (``make handoff-pins`` compares their abstracts pin for pin).
``make final GRADE=rpu_fast`` builds the faster grade; ``GRADE=rpu`` is the
default. The RTL changes against 2.0 are two, each described in the
specification (Release 3.0: the 1.25 GHz speed grade):

- The texel read master keeps up to 20 bursts outstanding, so that the fill
  keeps up with a 76-cycle round trip at 800 ps. The workload's rate is
  999.3 pixels per 1,000 cycles at 64 and at 76 cycles (2.0: 961.8 at 64).
- The pose port's pin registers run on the free-running clock, and
  ``pose_ready`` is low while the solve engine's clock gate is closed. A word
  offered to an idle engine waits one cycle (``doc/interface.rst``).

In the layout, ``rpu_fast`` may take SLVT cells in setup repair, and a stage
after routing gives back to slower flavors what the slack allows; ``rpu``
takes RVT and LVT only. ``rpu`` keeps a hold margin of 10 ps at global route
in place of 14 ps, which met its placed-cell goal.

The release run of both grades from a clean checkout of the release commit
(``runs/release_3_0.rst``) gave SIGNOFF PASS with 29 checks each, the record
among them, and every goal, and every own check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0 ``rpu``
     - 3.0 ``rpu_fast``
   * - Core clock period
     - 941 ps
     - 941 ps
     - 800 ps
   * - Setup at SS, hold at FF
     - +36.5 ps, +8.1 ps
     - +30.8 ps, +5.2 ps
     - +10.6 ps, +9.4 ps
   * - Placed cells
     - 65,455
     - 66,731
     - 66,407
   * - Standard-cell area
     - 9,311.8 um2
     - 9,441.7 um2
     - 9,427.2 um2
   * - Power on the workload
     - 63.30 mW
     - 63.90 mW
     - 70.76 mW
   * - Energy per pixel
     - 61.9 pJ
     - 60.2 pJ
     - 57.1 pJ
   * - Idle ratio at SS
     - 5.11%
     - 4.96%
     - 7.63%
   * - SLVT share
     - 0%
     - 0%
     - 17.6%

The release commit is ``9808f6a``, tagged ``v3.0``. From a clean checkout of
it, ``make -k signoff SIGNOFF_FLAGS=--release`` rebuilds both layouts (DEF
md5 ``d280769f`` for ``rpu`` and ``020060b9`` for ``rpu_fast``), runs the
sign-off and every own check of each grade, and then compares their
abstracts.

Timings that move against 2.0: the top takes each grade's own timing views,
since the clock arrival at the port registers differs between the grades
(``doc/integration.rst``), and the fabric must accept 20 outstanding bursts.
Left open in 3.0: ``depth_tvalid`` still opens the accumulator's root clock
gate in the same cycle (review row G7), no synchroniser MTBF is computed
(G11), throughput at 76 cycles is measured on the RTL only, and the leakage
recovery of ``rpu_fast`` leaves 11,705 SLVT cells.

Release 2.0
-----------

Release 2.0 of ``rpu`` has the function of release 1.1, now built from the
RTL with the slope limit folded in, in less area and on a new outline. Every
port carries the same values in the same order. The die is 212.976 x 142.56
um (1.1: 227.664 x 151.2 um), with the pins on the same edges and layers.
The sign-off of its layout (``runs/release_2_0.rst``) gave SIGNOFF PASS with
28 checks and every goal, and every own check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - Placed cells
     - 74,169
     - 65,455
   * - Standard-cell area
     - 11,732.8 um2
     - 9,311.8 um2
   * - Die area
     - 34,422.8 um2
     - 30,361.9 um2
   * - Setup at SS, hold at FF
     - +25.9 ps, +8.8 ps
     - +36.5 ps, +8.1 ps
   * - Power on the workload
     - 67.82 mW
     - 63.30 mW
   * - Idle ratio at SS
     - 5.19%
     - 5.11%

The release commit is the one tagged ``v2.0``. From a clean checkout of it,
``make -k signoff SIGNOFF_FLAGS=--release`` rebuilds the layout and runs the
sign-off and every own check; the run record gives the result.

The recovery items, each described in the specification (Release 2.0: area
recovery):

- The 0.5 and 0.67 drives and the HB delay cells in synthesis and repair,
  synthesis at high effort with the LEF read, and timing-driven placement
  without its kept virtual repair.
- The solve engine's output queue of one entry with two pipes, and the
  microcode ROM read behind a registered address.
- A clock gate for each pose word in place of hold multiplexers, and no skid
  buffer at the pose port.
- A moment FIFO of two records written by the tile's last beat.
- Footprint boxes as clamped block numbers, fill queues of two words with a
  narrower stall rule, burst records a block and a job queue of four.
- The warp lane's reciprocal and projection products in only the bits that
  reach a result, the reciprocal in four stages, the pending queue merged into
  the pixel queue, and the second tap as a step.
- A port hold stage that times the routed layout at FF as sign-off does.
- The outline at 52% of the 2.0 synthesis.

Handshake timing moves where the interface leaves it free: ``depth_tready``
falls after 50 beats when nothing is taken (98 in 1.1), ``pose_ready`` falls
after the held packet's twelfth word, read bursts can go out in another order
where the warp's demand fetch replaces a pinned block, and a pixel leaves one
cycle earlier after its tile is taken. The hand-off views count the port
budgets from the measured mean clock arrival at the port registers, one SDC a
corner (``doc/integration.rst``).

Releases 1.1 and 1.0 are tagged ``v1.1`` and ``v1.0``. A clean checkout of
``v1.1`` rebuilds the 1.1 layout with ``make eco``, and one of ``v1.0`` the 1.0
layout with ``make final``; one run of each gave the DEF of its release record
(md5 ``ff869fb4`` and ``778d397d``).

Open in 2.0:

- The 1.1 limit on homography saturation stands: a full tile inside the
  accuracy envelope can still saturate the homography entries when the camera
  passes within the translation of its plane (Release 1.1 below).
- Two mutants of the sign-off draw are explained, not caught: the alpha bit
  of a texel, which no output reads, and an inverted clock on one pixel queue
  entry's clock gate, which zero-delay simulation can't tell apart
  (``tb/README.rst``). A bounded formal check of the second ran only 13
  cycles.
- ``SRC_STRIDE`` bits 11, 12, 14 and 15 are set by no case, so a mutant there
  would survive as the one on ``SRC_BASE`` did.
- The bench's twelve runs take about 45 s, over the 40 s at which sign-off
  notes that gate-level simulation and mutants slow down.
- The output queue's margin at a row whose buffer is still read is an
  estimate (about 110 cycles at 32 tiles), not measured.
- The aim of 52,000 placed cells is not reached: the warp lane alone is about
  24,400 placed cells.

Release 1.1
-----------

Release 1.1 of ``rpu`` is release 1.0 with one functional change, the slope
limit, made as an ECO on the routed 1.0 layout (Release 1.1: the slope limit,
and ``runs/eco1.rst``). A tile whose slope quotient leaves
``[-49152, 49152)``, or whose slope numerators overflow, takes the flat plane
of a singular tile, where 1.0 gave it a deterministic but meaningless
homography. Every other tile gives the pixels of 1.0. The pins, the outline,
the clock tree and every 1.0 cell's place are unchanged. The ECO added 106
cells and removed 10. Six of the added cells are scan flops, and six are hold
buffers at the pose port, which keep the hand-off's flat timing met after the
new flops moved its reference register.

Release 1.1 is commit ``8faf511``, tagged ``v1.1``. ``make final`` still
builds the 1.0 layout, and ``make eco`` builds 1.1 from it with
``eco/rpu_eco1.patch``. Its sign-off configuration is
``signoff/rpu_eco1.toml``, with the same limits as 1.0. From a clean checkout
of ``8faf511``, ``make -k signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS
on both configurations, and every own check passed on both layouts
(``runs/eco1.rst``). A clean checkout of ``v1.0`` still gives the 1.0 DEF bit
for bit with ``make final``. The commands of this section run at the tag.
From main, where the slope limit is part of the RTL, its directed mutants run
as ``make slope-mutants`` and the bound as ``make large-bound``.

Open in 1.1:

- A full tile inside the accuracy envelope can still saturate the
  homography entries when the camera passes within the translation of its
  plane (a slope of 0.0399 per metre per pixel at 4 per metre, tile (0, 0),
  8.5 mm). No slope limit prevents it.
- The bound of the limit covers the plane's offset and the slope terms of
  ``g`` and ``s``. The final sums of ``g`` and ``s`` and the homography
  entries rest on the sweeps, not on a bound.
- A tile just below the limit and one just above it can map a pixel tens of
  pixels apart where ``m.b`` is large (68 px at tile (100, 100) with 10 mm).
- The sign-off command's draw of mutants does not reach the changed lines.
  Their directed set (``make eco-mutants``) catches 9 of 12. Two survivors
  can't be caught at the ports with this microcode (the overflow's gating by
  the execute bit, and the mark's reset). The third, the quotient register's
  overflow flag left out of the limit, is equivalent on every tile of 16-bit
  samples, by a bound checked in the model (``make eco-large-bound``), and
  the RTL was not simulated on the tiles of that analysis
  (``runs/eco1.rst``).

Release 1.0
-----------

Release 1.0 of ``rpu`` is the routed layout of the RTL after freeze, on the
outline fixed at RTL freeze, with its hand-off views and the idle-ratio
script. The chip places two copies, one per eye. Its sign-off is recorded in
``runs/release_signoff.rst``, and the tag ``v1.0`` marks the commit whose
release run passed, ``a6a9f1a``. Every one of the project's own checks
passed on the same layout, and ``signoff/pending`` is empty.

An earlier candidate, ``acaf261`` (tag ``v1.0-rc1``), passed the sign-off
command and its release run but missed the project's own register skew
target (36.8 ps against 30 ps at SS). Release 1.0 differs from it in the
clock tree alone: the SRAM clock buffers hang on small taps, and a clock
trim after detailed routing swaps 17 early leaf buffers to RVT. The RTL,
constraints and outline are the same.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file, and its generated microcode
     - ``rtl/``, generated by ``python3 -m model.generate``
   * - Testbench, its cases and the reference model
     - ``tb/``, ``tests/cases/``, ``model/``
   * - Constraints by mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Flow from synthesis to GDS, with scan, floorplan, grid, tree, hold
       repair and clock trim
     - ``flow/``, ``tools/``, ``make final``
   * - Hand-off views: GDS, LEF, SS and FF Liberty, netlist with scan,
       SPEF, SDC of both modes
     - ``make handoff``, notes in ``doc/integration.rst``
   * - Idle-ratio script
     - ``scripts/idle_ratio.tcl``, ``make idle-ratio``, ``doc/idle_ratio.rst``
   * - Sign-off configuration and record
     - ``signoff/``, ``runs/signoff.csv``

Known weaknesses
~~~~~~~~~~~~~~~~

- About 67,200 synthesized cells against the 52,000 planned. The warp lane
  and the texel cache are over their estimates.
- The solve arithmetic saturates for sparse near-line tiles, half-filled
  tiles above about 12 per metre of inverse depth and very steep tiles far
  from the frame origin. The result is deterministic but not a meaningful
  homography. Release 1.1 gives such tiles a flat plane.
- Timed flat with the handed-off SPEF, which the layout tool extracted, hold
  at FF is 1.39 ps, against 8.8 ps in sign-off's own extraction
  (``runs/release_signoff.rst``). A top that times the block flat sees the
  smaller margin. In 1.1 it is 4.72 ps.
- The 8-cycle snapshot commit rule after a fabric reset can't be shown in
  simulation.
- One mutant, an alpha bit that no output reads, is equivalent. The root
  clock gates are asserted by a second bench that a release run does not
  count.

Not checked in full
~~~~~~~~~~~~~~~~~~~

- DRC runs on a sample of the die's windows, and the SRAM is a black box in
  DRC and LVS.
- The SRAM has a typical view only, so every slack and power figure through
  it is an estimate.
- IR drop is fed at the block's M9 pin shapes, not at the chip's bumps.
- Glitch power is not counted in the power or the idle ratio.
- The sign-off command's register-level equivalence leaves 804 register bits
  to random simulation. The project's own proof of the layout netlists is
  complete.
- The hand-off views were read in a small top without wires. The shift-mode
  SDC was not read at a top, and 17 of 451 ports were compared arc by arc
  (``runs/handoff_views.rst``).
