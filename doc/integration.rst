Integration notes
=================

``rpu`` is one flat hard block with two clock domains, and the chip carries two
copies of it, one per eye. These notes are for the team that places and times
it at the top level. The ports, registers and reset behaviour are in the
interface document. The figures below come from the sign-off run of the
release 2.0 layout, built from the RTL and flow of commit ``8e2284a`` and
recorded with ``make -k signoff SIGNOFF_FLAGS=--record`` (``runs/signoff.csv``),
or from the make target that each table names, run on the same layout, so
they can be renewed with the same commands. The views of release 1.1 and 1.0
are built from their tags, ``v1.1`` and ``v1.0``.

Main after release 3.2: two mends
---------------------------------

Main's layouts of both grades are new layouts of an RTL with two more mends,
with the floorplan, pins and port budgets of 3.2, and carry no release tag
(run record "The stale prefetch pin: new layouts of both grades"). What the
top sees change:

- After a core reset, a row-0 pose packet whose first word is taken at the
  same core edge as the frame's first depth beat is kept (specification, Pose
  port). In 3.2 it was dropped and the frame waited at row 0 for ever.
- With a slow texel memory, a frame no longer stops in the middle. In 3.2 a
  prefetch that completed after its tile had left the warp pinned its cache
  entry for good, and a later tile could wait on it for ever (specification,
  Prefetch and pins). The texel read traffic of a frame can differ from 3.2's
  in such cases, and the pixels do not.
- Each grade's cells, their places and every mask are new, and the timing
  views are those of the new layouts. The abstracts equal 3.2's pin for pin,
  and the timing models agree with the block's own timing within 0.85 ps on
  every port arc.

Release 3.2: H_SAT and the port mends
-------------------------------------

Release 3.2 is made from the RTL as new layouts of both grades, with the same
floorplan, pins and port budgets as 3.1 (specification, Release 3.2; run
record "Release 3.2: new layouts with the port mends"). What the top sees
change:

- ``STATUS`` bit 3, ``H_SAT``, is a sticky write-one-to-clear flag that the
  solve engine sets when it saturates an entry of a tile's homography
  (interface document, section Status flags). Software that read bit 3 as 0
  in 3.1 sees it set only after such a tile.
- ``depth_tready``, ``pose_ready`` and ``tex_rready`` are 0 from the second
  core edge after ``core_rst_n`` falls, one edge earlier than in 3.1, so no
  transfer completes once the core reset is asserted inside. ``tex_rready``
  is therefore no longer a register's output; its output delay is the texel
  read channel's, as before.
- The snapshot request leaves the core one core cycle after a frame's first
  beat is accepted (interface, Writes that meet), also when the moment FIFO
  is full, so registers may be written for the next frame from 2 to 3
  ``hclk`` cycles and one core cycle after that frame's first beat is
  accepted.
- A frame offered after a core reset while ``ENABLE`` is 0 completes with
  the pose packet sent after its first beat; a packet that arrives in the
  cycle of the row time-out is used without ``POSE_ERR``; ``STATUS.BUSY``
  stays 1 during a frame that follows three others inside the block.
- Each grade's cells, their places and every mask are new, and the timing
  views are those of the new layouts. The abstracts keep 3.1's outline and
  pins (run record, section Abstracts).

Release 3.1: spare cells
------------------------

Release 3.1 keeps the outline, the pins and the port budgets of 3.0 in both
grades, so a top built for 3.0 takes 3.1 in the same place: each grade's
3.1 abstract equals its 3.0 abstract pin for pin (run record "Release 3.1:
spare cells", section Abstracts against 3.0). What the top sees change:

- ``depth_tready`` is now, like ``pose_ready``, the AND of its register and
  the accumulator's clock gate enable, and is low while that clock is
  stopped. A depth beat offered to an idle block is taken one cycle later.
  Its output delay is the depth stream's, as before.
- Each grade carries 3,770 spare cells (145 flops among them, on the
  free-running ``core_clk`` and ``hclk``), which the netlist and the views
  hold like any other cell. Their clock raises the block's idle power: 1.17 mW
  at TT in ``rpu`` against 0.54 mW in 3.0.
- The timing views are those of the 3.1 layouts, so their arcs moved by a few
  picoseconds; hold at FF is +6.4 ps in ``rpu`` and +9.3 ps in ``rpu_fast``
  (run record "Release 3.1: spare cells").

A later fix in metal alone changes only the signal masks that it needs, and
keeps the abstract pin for pin.

Release 3.0: two speed grades
-----------------------------

Release 3.0 builds the same RTL as two blocks, ``rpu`` at 941 ps and
``rpu_fast`` at 800 ps. Both have the 2.0 outline and pins, so a top takes
either in the same place. The pins stage places every signal pin where the
2.0 layout has it (``constraints/pins.tcl``, generated from that layout), and
``make handoff-pins`` compares the two grades' abstracts: size, and each of
the 453 pins (451 signals and the two supplies) by direction, use, layer and
shapes. Each grade's views are under ``build/GRADE/handoff/``. The first
layouts of the 3.0 RTL (``aa599c0``) still placed their pins anew, and there
the comparison failed on 391 pins; see the run record "Release 3.0: the two
grades of the 3.0 RTL" for the layouts with 2.0's pins.

What differs between the grades, from the released 3.1 layouts of commit
``5df4582`` (clock arrivals by ``make handoff-budgets``, the rest from the
sign-off and own checks of run record "Release 3.1: spare cells"):

.. list-table::
   :header-rows: 1

   * - Item
     - ``rpu``
     - ``rpu_fast``
   * - ``core_clk`` period at SS
     - 941 ps
     - 800 ps
   * - Clock arrival at the ``core_clk`` port registers, SS (early, late)
     - 317.5, 369.2 ps
     - 287.1, 336.3 ps
   * - The same at FF
     - 188.5, 217.3 ps
     - 174.1, 202.0 ps
   * - Threshold voltages in the netlist
     - RVT and LVT
     - RVT, LVT and SLVT: the top's GDS merge, LVS and timing need the SLVT
       views as well
   * - SLVT, LVT cells (of the standard cells with ties)
     - 0, 26,936 (39.3%)
     - 11,236 (16.2%), 18,503 (26.7%)
   * - Leakage at SS (``make targets``)
     - 270 uW
     - 641 uW
   * - Idle ratio of the standard cells at SS, TT (``make idle-ratio``)
     - 7.77%, 5.49%
     - 10.35%, 5.87% (at 800 ps)
   * - Power on the workload (sign-off)
     - 64.43 mW
     - 71.25 mW

The timing models' arcs differ by grade: the port arcs count from each
grade's own clock arrival, so a top balances its clock to the grade it takes
and reads that grade's models and SDC. The port delays that the interface
gives in ps are the same in both grades.

Release 2.0
-----------

Release 2.0 takes area out of the block without a change of function, and the
top sees it mainly as a smaller outline. The ports are the same 451 signal
pins, with the same names, directions, edges and layers, and the same 33 pins
have no arc in the timing models. The handshake timings that move are listed
in the specification (Release 2.0: area recovery, Timing that moves at the
ports).

The die is 212.976 um wide and 142.56 um high (1.x: 227.664 x 151.2 um), and
the core runs from (2.16, 2.16) to (210.816, 140.4) um. A top floorplanned for
1.x gains 14.688 um in x and 8.64 um in y at each copy.

Every interface keeps its part of its edge (see Placement below), but the pins
were placed again on the shorter edges, so they move along the edge and the
order within an interface is not kept. Measured between the two releases'
abstracts, 270 of the 451 pins moved by 10 um or less and 430 by 20 um or
less:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Count
     - Median move (um)
     - Largest move (um)
   * - ``core_clk``, ``core_rst_n``
     - South
     - 2
     - 2.1
     - 2.1 (``core_clk``)
   * - Depth stream
     - North
     - 68
     - 3.6
     - 9.0 (``depth_tvalid``)
   * - Texel read master
     - North
     - 180
     - 12.9
     - 29.3 (``tex_rdata[66]``)
   * - AHB-Lite slave, ``hclk``, ``hresetn``
     - West
     - 95
     - 9.4
     - 17.1 (``hresp``), and 65.4 for the unused ``hprot`` inputs
   * - Pose stream
     - West
     - 36
     - 4.1
     - 10.7 (``pose_data[4]``)
   * - Scan
     - West
     - 34
     - 11.6
     - 33.2 (``scan_in[11]`` to ``scan_in[14]``)
   * - Pixel stream
     - East
     - 36
     - 9.6
     - 19.1 (``pix_tlast``)

The supply stripes keep their width, pitch and x positions, so the stripe of
each net nearest the east edge is gone (19 ``VDD`` and 20 ``VSS`` stripes, 1.x:
20 and 21), and they are 8.64 um shorter.

The timing models were compared arc by arc with ``python3
scripts/handoff_arcs.py``, which reads the first entry of every arc's table
from two models. Both releases' models hold the same 1,676 arcs at each
corner:

.. list-table::
   :header-rows: 1

   * - Arc of the timing model
     - SS, 1.1 to 2.0
     - FF, 1.1 to 2.0
   * - ``core_clk`` tree paths, rising edge
     - earliest 311.40 to 284.48 ps, latest 360.05 to 324.53 ps
     - earliest 182.52 to 168.19 ps, latest 213.10 to 194.75 ps
   * - ``core_clk`` input setup
     - up to 119.5 ps longer (``core_rst_n``: -242.3 to -122.8 ps), other
       inputs up to 109.3 ps (``scan_in[7]``: -146.5 to -37.2 ps), at most
       0.9 ps shorter
     - up to 57.4 ps longer (``core_rst_n``), other inputs up to 45.4 ps
       (``tex_arready``), at most 1.3 ps shorter
   * - ``core_clk`` input hold
     - up to 103.8 ps shorter (``scan_in[7]``: 234.1 to 130.3 ps), at most
       9.5 ps longer
     - up to 38.4 ps shorter (``tex_rdata[66]``), at most 1.7 ps longer
   * - ``core_clk`` clock to output
     - up to 89.8 ps shorter (``pose_ready``: 563.9 to 474.1 ps), at most
       21.0 ps longer (``tex_araddr[16]``)
     - up to 46.1 ps shorter (``pose_ready``), at most 3.9 ps longer
   * - ``hclk`` minimum period
     - 1,122.5 to 928.2 ps
     - 578.0 to 488.0 ps
   * - ``hclk`` port arcs
     - within 50.8 ps (``hsel`` setup)
     - within 23.9 ps (``hsel`` setup)
   * - Every other arc (tree paths of ``hclk``, pulse widths, ``core_clk``
       minimum period)
     - within 7.4 ps
     - within 4.9 ps

The models' arcs count from the block's clock pins, and the ``core_clk`` tree
is 27 to 36 ps shorter at SS. The port registers therefore
see their clock earlier, so 497 of the 498 ``core_clk`` input setup arcs at SS
are longer and all but two hold arcs are shorter. The spread beyond that
follows the new placement of the port registers and their paths, which were
not traced one by one. The ``hclk`` minimum period stays far below the 2,500 ps
period. A top that timed the block with 1.1's models must take the 2.0 models,
and a top that balanced its tree to 1.1's latency must balance it again to the
references below. For ``core_clk`` at SS they are 32.0 ps (early) and 35.7 ps
(late) before 1.1's, which were 311.5 and 364.2 ps.

The port budgets themselves are unchanged, but the constraints that carry
them are handed off in a new form. Release 1.1 handed off one file,
``rpu.sdc``, written at SS, whose port delays counted from the clock pin of one
register (``-reference_pin``). Release 2.0 hands off one file per corner,
``rpu_slow.sdc`` and ``rpu_fast.sdc``. Their delays are plain numbers from the
clock edge, the corner's reference plus the budget, and the reference stands
in record lines at the top of each file, as at FF::

   # port_reference core_clk fast registers 364 early 170.0037 late 197.9710
   # port_reference hclk fast registers 207 early 32.0134 late 37.4547

A top reads the file of the corner that it times. The run record "Reference of
the hand-off port budgets" gives the reason for the change.

Hand-off views
--------------

``make handoff`` writes these into ``build/rpu/handoff/`` from the final
layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``rpu.gds``
     - cells and macros merged into the top cell ``rpu``, with the SRAMs as
       empty cells
   * - Abstract
     - ``rpu.lef``
     - pins on the block's edges, supply pins on M9, every layer blocked
   * - Timing
     - ``rpu_slow.lib``, ``rpu_fast.lib``
     - one corner a session, propagated clocks, routed parasitics, no port
       drivers
   * - Netlist
     - ``rpu.v``
     - with scan, without taps and fillers
   * - Parasitics
     - ``rpu.spef``
     - the layout tool's extraction, from ASAP7's one set of RC rules
   * - Constraints
     - ``rpu_slow.sdc``, ``rpu_fast.sdc``, ``rpu_shift_slow.sdc``,
       ``rpu_shift_fast.sdc``
     - functional mode and scan shift at each corner, the functional one as
       the models were written from it

The timing models give their delay arcs (clock to output and the clock tree
paths) without the block's 5% derate, and the top's own cell derate adds it
back. Their setup and hold checks already hold the block's derates. The 33
pins without an arc are the 21 constant outputs (``hresp``, the two top pixel
bits and the fixed texel address, length, size and burst bits), the 10 inputs
that the block ignores (``hburst``, ``hprot``, ``htrans[0]``, ``tex_rlast``,
``tex_rresp[0]``), and ``scan_en`` and ``scan_mode``, which the functional mode
holds at 0.

Placement
---------

The block is 212.976 um wide and 142.56 um high. Each interface has its pins
on the edge that faces its neighbour, as thin shapes on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - South, west part
     - M5
     - ``core_clk``, ``core_rst_n``
   * - West, north half
     - M4
     - ``hclk``, ``hresetn`` and the AHB-Lite slave
   * - West, second quarter from the south
     - M4
     - pose stream
   * - West, south quarter
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - North, west half
     - M5
     - depth stream
   * - North, east half
     - M5
     - texel read master
   * - East
     - M4
     - pixel stream

The abstract blocks every layer from M1 to M9 over the whole block, so the
top routes around it and places nothing over it. A mirrored copy must sit half
a track pitch off the unmirrored one to keep its M5 pins on the top's tracks.
With the platform's tracks, an unmirrored copy goes at an x that is a multiple
of 0.048 um and a copy mirrored about the y axis (``MY``) at 0.024 um past
one. Every copy needs a y that is a multiple of 0.048 um for its M4 pins.
``place_macro`` snaps both, as in our check below, where the
left-hand copy went to (10.032, 10.032) um and the mirrored right-hand copy to
x = 243.000 um.

The supply pins are vertical M9 stripes, 1.6 um wide at a pitch of 10.8 um,
19 for ``VDD`` and 20 for ``VSS``, running from y = 2.151 um to 140.409 um.
They stop short of the die edge, so the top reaches them from above, through
V9 from the pad layer or its bumps, and should land on every stripe.

Clocks
------

The top balances its tree to the block's insertion delay. The port budgets
count from the mean clock arrival at the port registers, the registers that
the inputs end at and the outputs start from, which the hand-off measures at
each corner and writes into that corner's SDC as a number: the early mean for
the minimum delays and the late mean for the maximum ones. With the top's own
flops clocked that much after the block's clock pin, the port budgets below
hold as the block used them. For example, at SS the register that drives
``depth_tdata`` should see its clock edge 279.5 to 328.5 ps after the edge at
the block's ``core_clk`` pin.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``hclk`` SS
     - ``hclk`` FF
   * - Mean insertion delay at the port registers
     - 319.6
     - 191.6
     - 71.7
     - 41.7
   * - Port budgets' reference, early and late
     - 279.5, 328.5
     - 170.0, 198.0
     - 52.0, 61.6
     - 32.0, 37.5
   * - Model's clock tree path, earliest to latest
     - 284.5 to 324.5
     - 168.2 to 194.8
     - 53.7 to 60.1
     - 32.8 to 36.8

The mean insertion delays come from the sign-off run (figures
``clock_arrival_*``), the references from ``make handoff`` (364 ``core_clk``
and 207 ``hclk`` port registers), and the models' tree paths from ``make
handoff-read``. Sign-off measures in its own session, with the block's own
driver on the clock pins and its own extraction, so its means differ from the
references. The run record
"Reference of the hand-off port budgets" works through the difference on one
path.

Sign-off measured 7.0 ps of skew among the registers on port paths and 20.3
ps over the whole tree. Over the 11,116 ``core_clk`` registers alone, ``make
targets`` gives 20.2 ps at SS (336.4 to 356.6 ps), and the ten SRAM clock pins
arrive at 332.9 to 358.7 ps, so the latest ``core_clk`` arrival in the block
is an SRAM's clock pin. Which pins set the models' earliest and latest tree
paths was not traced.

Like the functional SDC of each corner, the shift-mode one is plain SDC with
its port delays counted from a measured reference, so a top reads it without
the sign-off command's SDC helpers that the block's own constraints call. Both
clocks run at 10 ns in shift mode for either speed grade. In shift mode the
hand-off finds the same port registers, and so the same reference, as in
functional mode.

Interface budgets
-----------------

Every input is captured by a register at the pin and every output leaves a
register. The budgets are the input and output delays of the functional
constraints, counted from the reference above, so the block takes the rest
of the period. The slack is the worst of the interface's port paths in the
block, setup at SS and hold at FF, with the hand-off constraints, the
hand-off SPEF and a ``BUFx2`` on every input (``make handoff-budgets``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
     - Setup slack in, out (ps)
     - Hold slack in, out (ps)
   * - Depth stream
     - ``core_clk``
     - 376
     - 376
     - 152.0, 257.3
     - 22.1, 54.4
   * - Texel read master
     - ``core_clk``
     - 470
     - 470
     - 92.1, 157.8
     - 22.7, 37.8
   * - Pose stream
     - ``core_clk``
     - 424
     - 424
     - 80.4, 234.8
     - 12.8, 50.0
   * - Pixel stream
     - ``core_clk``
     - 330
     - 330
     - 131.4, 316.7
     - 26.5, 32.4
   * - AHB-Lite slave
     - ``hclk``
     - 1250
     - 1250
     - 863.3, 953.8
     - 18.1, 58.2
   * - Scan
     - either
     - 20% of the period
     - 20% of the period
     -
     -

Every minimum delay is 0, and the ports are timed with a ``BUFx2`` driver and
10 fF of load. The top can spend the setup slack on its own wires. The hold
slack on the inputs is only 12.8 to 26.5 ps at FF, so a register of the top
that sends to the block must not be clocked that much earlier than the
reference above. A driver stronger than ``BUFx2`` leaves less. The scan
inputs are not in this report. In the flat read below, the worst hold on any
input is 12.22 ps at FF, on ``scan_in[5]``.

Timed flat from the hand-off views with the same drivers (``make
handoff-read``), the block keeps 26.71 ps of setup at SS and 9.43 ps of hold
at FF (sign-off: 36.5 ps and 8.1 ps). The worst hold is on a path inside the
block, and the worst setup paths from an input and to an output keep 80.42 ps
(``pose_valid``) and 157.77 ps (``tex_arvalid``).

Clocks and resets
-----------------

``core_clk`` (1.0625 GHz) and ``hclk`` (400 MHz) are asynchronous, and the
block synchronizes everything between them. Each reset must be held for at
least 32 core cycles and 8 fabric cycles with both clocks running, because the
reset synchronizers sample their pins on the clock. The testbench holds each
reset for 32 core cycles.

The texel fabric must be reset together with ``core_rst_n``. A texel read in
flight can't be abandoned, since AXI has no abort, and beats that return after
a core reset would otherwise land in the wrong blocks. For a reset under
software control, clear ``CTRL.ENABLE``, wait for ``STATUS.BUSY`` to read 0,
then assert the reset.

Streams
-------

The depth and pose sources must keep to the ordering rules of the interface
document. In particular, a pose packet for a row must not be sent before the
first depth beat of its frame, which any late-latching pose source does. The
pixel stream leaves in tile order with ``pix_tlast`` at the end of each tile
row, and the compositor reorders it.

Power
-----

The block may drop at most 2% of the supply on each rail inside itself, and
the top's own drop comes on top, so the chip's budget must leave the block
its 2%. Sign-off fed each rail at every M9 pin stripe over its full length,
with each SRAM taken at 2.0 mW, and measured 0.49% on ``VDD`` (3.4 mV) and
0.54% on ``VSS`` (3.8 mV). A top that feeds the stripes at a few bumps only
will see more, since M9 is thin.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Standard cells
     - SRAMs
     - Run
   * - Workload at TT, whole run
     - 17.4
     - 45.9
     - sign-off (``power_mw`` 63.3)
   * - Full load at TT
     - 19.9
     - 29.9
     - ``make idle-ratio``
   * - Idle at TT, clocks running
     - 0.54
     - 1.29
     - ``make idle-ratio``
   * - Idle at SS (0.63 V, 100 C), clocks running
     - 0.82
     - 1.29
     - ``make idle-ratio``

The sign-off figure for the SRAMs includes the 2.0 mW that it adds to each of
the ten for the drop analysis, and the idle-ratio figures take the SRAMs from
their Liberty view alone.

Idle standard-cell power is held to 15% of full load, and is judged at SS
(5.11%) rather than at TT (2.69%), because leakage is largest there. The idle
ratio script and how the top runs it are described in its own document.

The SRAM's typical view
-----------------------

The SRAM macro (``fakeram_256x64``) has a typical Liberty view only, which
serves every corner with a 10% derate. Every slack into or out of an SRAM,
every power figure that counts the SRAMs, and their 2.0 mW in the drop
analysis rest on that view. The SRAM has no layout, so it is an empty cell in
the GDS and a black box in DRC and LVS, and the top must merge the memory's
own layout.

What was read
-------------

``make handoff-read`` reads each view once in the tool that a top would use,
and ``make handoff-compare`` compares the models' port arcs with the block's
own timing. Their logs hold the figures, and the table gives the main ones.

.. list-table::
   :header-rows: 1

   * - View
     - Read in
     - Checked
   * - ``rpu.lef``
     - the layout tool (OpenROAD commands)
     - size against the outline, 451 pins against the netlist's ports, pin
       layers and edges, two copies placed, one mirrored, all 902 pin shapes
       on tracks
   * - ``rpu.gds``
     - KLayout
     - one top cell ``rpu``, its box against the abstract, M1 to M9 and V1 to
       V8 drawn, a label for each of the 453 pins, ten SRAM instances
   * - ``rpu.v``, ``rpu.spef``, ``rpu_slow.sdc``, ``rpu_fast.sdc``,
       ``rpu_shift_slow.sdc``, ``rpu_shift_fast.sdc``
     - the layout tool's timer, flat, each corner and mode in a session of
       its own
     - links, every loaded net annotated, nothing sourced from outside the
       project and no command defined by the SDC, no constraint matching
       nothing, clocks, port budgets, case values and exceptions against the
       block's own constraints of the mode, port delays from the recorded
       reference and no register, the reference against the port registers'
       arrival, setup met at SS and hold at FF with the top's drivers (26.71
       and 9.43 ps functional, 7,020.38 and 9.43 ps in shift mode)
   * - ``rpu_slow.lib``, ``rpu_fast.lib``
     - the layout tool's timer, each at its own corner, in a top of two
       copies
     - pins against the abstract, clock tree paths, 17 ports of each copy
       timed, the fast model faster than the slow one, port arcs within 2 ps
       of the block's (0.80 ps at most at SS, 0.38 ps at FF)

Each read must also turn down a copy with one view spoiled, which ``make
handoff-read-case`` (six copies) and ``make handoff-compare-case`` (a slow
model with its setup and hold arcs exchanged, 18 arcs refused) did on the 2.0
views. Four more copies spoil a shift SDC, with the helpers sourced and
called, a helper called without them, ``core_clk`` at the functional period,
and the scan enable held at 0, and the flat read turned each of them down on
the layout of grade ``rpu``. No top was routed to the pins.
