First routed layout
===================

This is the first run from detailed placement to GDS and through a whole
sign-off run, on the RTL of ``061dcda`` and later of ``b581466``. The back end takes the placed block
through five stages, each from the database of the one before:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``4_1_cts``
     - ``flow/cts.tcl``
     - clock tree, constraints read again against it, repair at SS and FF
   * - ``5_1_global_route``
     - ``flow/global_route.tcl``
     - global route on M2 to M7, repair on the routes, antenna check
   * - ``5_2_detail_route``
     - ``flow/detail_route.tcl``
     - detailed route, first extracted timing
   * - ``6_final``
     - ``flow/finish.tcl``
     - filler cells, final database, DEF, netlist, SDC and SPEF
   * - ``6_final.gds``
     - ``flow/merge_gds.py``
     - GDS from the DEF, with the kit's cell layouts as instances

``make final`` builds them all, and ``make signoff`` runs sign-off on the
result. From RTL to GDS the flow takes about three minutes. Both timing
corners are loaded in every stage, and hold is repaired with 10 ps to spare
at FF, because sign-off reads hold a few picoseconds worse than the flow's
own extraction (5.3 against 7.9 ps on the first layout).

Clock tree
----------

The four unit clock gates (``u_cg_acc``, ``u_cg_solve``, ``u_cg_fetch`` and
``u_cg_warp``) are moved to the ``core_clk`` pin on the south edge before the
tree is built. Their enables then have a long way to travel, but the gates are clocked about
300 ps before the registers that drive the enables, so the gating checks keep
44 ps (``u_cg_solve``) to 248 ps (``u_cg_warp``) at SS. The tree is built in LVT buffers with M5 wire values, a
skew bound of 30 ps and a clock slew limit of 60 ps, which we hold at SS
although sign-off asks for it at TT only. It gives 366 to 388 ps of insertion
on ``core_clk`` with 23 ps of skew, and 107 ps on ``hclk`` with 1 ps.
Sign-off then measures 26 ps of clock skew, 10 ps of port skew and 32 ps of
clock slew.

All ten SRAMs hang on the gated clock of ``u_cg_fetch``. The tree builder
would give them a branch of their own, about 150 ps ahead of their
registers, so their clock pins are taken off the net before the tree and put
back after it. At first each went onto the leaf net of the nearest register
of the same gated net. In the cache, most registers near the banks sit behind
local clock gates, so the nearest direct register of ``u_cg_fetch`` lay 16 to
66 um from banks 1 to 3, and all three ended up on one leaf. That leaf came
out 150 ps late at FF and very slow, as the timing run showed::

   fail slew/func/TT: 226.55 ps (at most 60), u_cache.last_addr_q[25]$_DFFE_PP_/CLK; 57 of 13753 pins over

The late SRAM clock in turn made every write into the banks a hold miss of up
to 177 ps, which hold repair covered with thousands of buffers. Each SRAM now
gets a leaf buffer of its own beside its clock pin, of the same cell as the
nearest leaf buffer of its net and fed from that buffer's input, so it is
clocked like a leaf of the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Shared leaf
     - Own leaf buffer
   * - Hold at FF after the tree, before repair (ps)
     - -176.7
     - -39.0
   * - Hold TNS at FF before repair (ps)
     - -41,701
     - -11,718
   * - Hold buffers at the tree and at global route
     - 7,856
     - 5,261
   * - Clock slew at TT, sign-off (ps)
     - 226.6
     - 32.1
   * - Setup at SS, sign-off (ps)
     - 28.5
     - 28.2
   * - Hold at FF, sign-off (ps)
     - 5.3
     - 8.5

Most of the remaining hold buffers sit on the SRAMs' inputs, whose Liberty
asks for 50 ps of hold at every corner.

Routing
-------

With 0.25 of every layer kept back, the global route leaves five gcell edges
over their share on M6 between the power straps over the cache banks, all
with tracks still free. Taking 0.15 off M6 and M7 instead left as many, so we
kept 0.25. Usage stays low (16% on M2, 26% on M3 and 28% on M4), and the
tightest spot is 87% of what the router can fill. Setup still meets on the
routes (14.1 ps), and repair there adds about 1,700 hold buffers to bring hold
at FF back to the 10 ps margin.
Detailed routing ends with no violation after seven passes, with 497 mm of
wire and 760,000 vias. ASAP7 has no antenna rules
and no diode cell, so the antenna check finds nothing to repair. Signals are
routed on M2 to M7 and reach the cells' pins on M1.

Fill uses the kit's plain filler cells of both flavors (453,000 of them),
since a gap takes the implant of its neighbours. Decap cells are left out
because they can break the spacing to wires that already run over the rows.
The final netlist leaves out taps and fillers and keeps the scan chains.

Sign-off
--------

The whole run took 42 minutes with ``-j 4``. Every check passed or was not
applicable, apart from two DRC rules and the record, which the first run
writes. A second whole run with ``--record`` wrote ``runs/signoff.csv`` and
found the same, with the rows of the checks that now pass taken out of
``signoff/pending``::

   SIGNOFF FAIL rpu (not signed off): 27 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The record fails there only because its pending row was still in place
while the run wrote the file. The lines on DRC and the figures were::

   OPEN  drc          3 of 5 items passed, 2097 s
           fail rule/M6.W.2: 258 of 'Max. vertical width of M6 : 640nm' at (99.85, 85.16) in rpu, ...
           fail rule/V7.M7.EN.1: 78 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (105.25, 85.94) in rpu, ...
   figures: ... core_area_um2=32805 cell_area_um2=12069 wire_length_um=4.9735e+05 power_mw=68.327 period_ns=0.941 setup_slack_ns=0.0282 hold_slack_ns=0.008468

Every M6 marker is a shape 0.054 um wide and 1.536 um tall under an M8
strap, where the power grid's stacked vias from the M5 straps up to the M8
mesh leave their M6 and M7 pads. The pads take the height of the M8 strap,
which is wider than M6 may be in that direction. The fix belongs to the power
grid's M5 to M8 connection and was not made in this run. Both rules stood in
``signoff/pending`` until the grid changed, as below.

Power grid vias and hold margin
-------------------------------

The power grid now ties the M6 straps to the M8 mesh through narrow M7
straps in place of the stacked vias, and a sign-off run of drc, lvs and
routing on that grid found no marker outside the stock rules. The M7 straps
took none of the routing's room that mattered. The global route then left no
edge over its share at all.

The same layout rebuilt with the new grid came out of detailed routing with
only 4.6 ps of hold at FF, against 10.3 ps at global route, because the
router's real wires take some of the margin. Hold repair at global route now
aims at 15 ps, which leaves 7.0 ps after routing, at the price of about 2,000
more hold buffers (3,901 at the tree and 3,726 at global route).

A third whole run on this layout, with the RTL of ``b581466``, passed every
check and wrote the record again::

   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=67578 core_area_um2=32797 cell_area_um2=12327 wire_length_um=5.1065e+05 power_mw=69.332 period_ns=0.941 setup_slack_ns=0.025042 hold_slack_ns=0.010525

What was not checked in full:

* DRC ran on 74 of the die's 368 windows, so its counts are a sample.
* The SRAM has no layout, so DRC and LVS take it as a black box with its LEF
  pins.
* Every slack through an SRAM rests on its typical view, derated by 10%.
* IR drop (0.84%) was computed with the supplies fed at every M9 pin shape,
  not at bumps.

.. image:: first_route.png
   :alt: Routed block with the cache banks along the north edge and the homography buffer along the south edge
