Integration notes
=================

``rpu`` is one flat hard block with two clock domains, and the chip carries two
copies of it, one per eye. These notes are for the team that places and times
it at the top level. The ports, registers and reset behaviour are in the
interface document. The figures below come from the final sign-off of commit
``9c3cba1`` (``make -k signoff``, ``runs/signoff.csv``), or from the make
target that each table names, run on the same layout at that commit, so they
can be renewed with the same commands.

Release 1.1
-----------

Release 1.1 changes nothing at the pins: the same ports, pin shapes, pin
order, outline and clock tree, with every 1.0 cell in its place (the
``frozen`` check of its sign-off). ``make handoff`` on its layout writes the
same views into ``build/rpu_eco1/handoff/``, and a top integrated with 1.0
takes them unchanged in form. ``make eco-handoff-arcs`` compares the first
entry of every arc's table in the two sets of timing models. From the release
run of ``8faf511``:

.. list-table::
   :header-rows: 1

   * - Arc of the timing model
     - SS, 1.0 to 1.1
     - FF, 1.0 to 1.1
   * - ``pose_data[0]`` to ``pose_data[5]`` setup
     - up to 28.7 ps longer (``pose_data[5]``: -175.4 to -146.6 ps)
     - up to 13.1 ps longer
   * - ``pose_data[0]`` to ``pose_data[5]`` hold
     - up to 25.3 ps shorter (``pose_data[5]``: 283.2 to 257.8 ps)
     - up to 11.6 ps shorter
   * - ``scan_out[8]`` clock to output
     - 551.2 to 567.9 ps
     - 300.8 to 308.4 ps
   * - ``core_clk`` longest tree path, minimum pulse width
     - within 0.34 ps
     - within 0.16 ps
   * - Every other port arc
     - within 0.58 ps
     - within 0.24 ps

The six pose-port arcs come from the hold buffers of the ECO's port step,
each in front of one ``pin_word_q`` register. The pose inputs keep a budget
of 424 ps of the 941 ps period, so the longer setup leaves the top ample
margin, and the top gains hold margin at those six pins. The ECO's six flops
joined chains 8 and 9 and sit on existing clock leaves. Which path sets the
longer ``scan_out[8]`` arc was not traced. A top that
balanced its tree to 1.0's latency can keep it.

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
     - ``rpu_slow.sdc``, ``rpu_fast.sdc``, ``rpu_shift.sdc``
     - functional mode at each corner as the models were written from it,
       and scan shift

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

The block is 227.664 um wide and 151.2 um high. Each interface has its pins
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
right-hand copy went to x = 257.688 um.

The supply pins are vertical M9 stripes, 1.6 um wide at a pitch of 10.8 um,
20 for ``VDD`` and 21 for ``VSS``, running from y = 2.151 um to 149.049 um.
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
``depth_tdata`` should see its clock edge 311.5 to 364.2 ps after the edge at
the block's ``core_clk`` pin.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``hclk`` SS
     - ``hclk`` FF
   * - Mean insertion delay at the registers
     - 360.0
     - 212.0
     - 84.9
     - 48.3
   * - Port budgets' reference, early and late
     - 311.5, 364.2
     - 186.3, 216.0
     - 56.1, 66.4
     - 35.1, 41.1
   * - Model's clock tree path, earliest to latest
     - 311.4 to 360.0
     - 182.5 to 213.0
     - 57.8 to 63.9
     - 36.3 to 39.9

The mean insertion delays come from the final sign-off (figures
``clock_arrival_*``), the references from ``make handoff`` (366 ``core_clk``
and 207 ``hclk`` port registers), and the models' tree paths from ``make
handoff-read``.
The earliest ``core_clk`` arrival in the block is an SRAM's clock pin and the
latest is a register of the solver's register file. Sign-off measured 8.7 ps
of skew among the registers on port paths and 28.8 ps over the whole tree.
Over the 13,463 ``core_clk`` registers alone, ``make targets`` gives 25.3 ps
at SS (374.6 to 399.9 ps).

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
     - 152.1, 289.4
     - 24.7, 41.6
   * - Texel read master
     - ``core_clk``
     - 470
     - 470
     - 129.4, 137.4
     - 12.5, 34.1
   * - Pose stream
     - ``core_clk``
     - 424
     - 424
     - 69.2, 172.8
     - 15.7, 75.6
   * - Pixel stream
     - ``core_clk``
     - 330
     - 330
     - 153.5, 346.0
     - 16.5, 26.2
   * - AHB-Lite slave
     - ``hclk``
     - 1250
     - 1250
     - 904.4, 952.6
     - 16.1, 56.0
   * - Scan
     - either
     - 20% of the period
     - 20% of the period
     -
     -

Every minimum delay is 0, and the ports are timed with a ``BUFx2`` driver and
10 fF of load. The top can spend the setup slack on its own wires. The hold
slack on the inputs is only 12.5 to 24.7 ps at FF, so a register of the top
that sends to the block must not be clocked that much earlier than the
reference above. A driver stronger than ``BUFx2`` leaves less. Timed flat
from the hand-off views with the same drivers (``make handoff-read``), the
block keeps 10.07 ps of hold at FF in 1.0 and 10.09 ps in 1.1, on a path
inside the block.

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
with each SRAM taken at 2.0 mW, and measured 0.66% on ``VDD`` (4.6 mV) and
0.74% on ``VSS`` (5.2 mV). A top that feeds the stripes at a few bumps only
will see more, since M9 is thin.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Standard cells
     - SRAMs
     - Run
   * - Workload at TT, whole run
     - 21.9
     - 45.9
     - final sign-off (``power_mw`` 67.8)
   * - Full load at TT
     - 24.9
     - 29.9
     - ``make idle-ratio``
   * - Idle at TT, clocks running
     - 0.72
     - 1.29
     - ``make idle-ratio``
   * - Idle at SS (0.63 V, 100 C), clocks running
     - 1.04
     - 1.29
     - ``make idle-ratio``

The sign-off figure for the SRAMs includes the 2.0 mW that it adds to each of
the ten for the drop analysis, and the idle-ratio figures take the SRAMs from
their Liberty view alone.

Idle standard-cell power is held to 15% of full load, and is judged at SS
(5.18%) rather than at TT (2.90%), because leakage is largest there. The idle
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
own timing. The hand-off views record has the figures.

.. list-table::
   :header-rows: 1

   * - View
     - Read in
     - Checked
   * - ``rpu.lef``
     - the layout tool (OpenROAD commands)
     - size against the outline, pins against the netlist's ports, pin
       layers and edges, two copies placed, one mirrored, pins on tracks
   * - ``rpu.gds``
     - KLayout
     - one top cell ``rpu``, its box against the abstract, M1 to M9 and V1 to
       V8 drawn, a label for every pin, ten SRAM instances
   * - ``rpu.v``, ``rpu.spef``, ``rpu_slow.sdc``, ``rpu_fast.sdc``
     - the layout tool's timer, flat, each corner
     - links, every loaded net annotated, no constraint matching nothing,
       port delays from the recorded reference and no register, the
       reference against the port registers' arrival, setup met at SS and
       hold at FF with the top's drivers
   * - ``rpu_slow.lib``, ``rpu_fast.lib``
     - the layout tool's timer, each at its own corner, in a top of two
       copies
     - pins against the abstract, clock tree paths, 17 ports of each copy
       timed, the fast model faster than the slow one, port arcs within 2 ps
       of the block's

``rpu_shift.sdc`` was not read at a top, and no top was routed to the pins.
