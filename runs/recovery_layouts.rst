Release 2.0: trial layouts
==========================

We judged the cell set, the synthesis settings, the placement setting and
each round of RTL changes by a whole layout to the routed database, because
synthesis estimates alone move by up to 1,000 cells from run to run on this
flat design. Every trial ran ``make final`` in a build folder of its own
(``build/trial/NAME``, ``build/xpall`` and ``build/nokeep`` of a scratch
checkout), at four to six threads. The flow takes about three minutes from
synthesis to GDS. Cells and area are those of ``make area-report`` on the
routed netlist, which counts as sign-off's ``placed_cells`` and
``cell_area_um2`` do. Setup and hold are the flow's own figures on the
extracted final database (setup at SS, hold at FF), not sign-off's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and settings
     - Synthesis (cells, registers, um2 with macros, clock estimate)
     - Placed cells
     - Cell area (um2)
     - Setup, hold (ps)
   * - 1.1 release layout
     - ``v1.1``
     - 67,228, 13,706, 16,867.8, -7 (1.0's synthesis)
     - 74,169
     - 11,732.8
     - +25.9, +8.8 (sign-off)
   * - ``xp5``
     - ``dc27508``'s RTL; synthesis with the 0.5 and 0.67 drives but not the
       HB cells, default effort; old outline
     - 67,578, 13,712, 15,860.4, -32
     - 75,825
     - 10,902.5
     - +17.6, +8.5
   * - ``xpall``
     - as above with the HB cells, LEF and high effort, in synthesis and
       repair
     - 66,507, 13,712, 15,815.3, +1
     - 74,465
     - 10,706.1
     - +26.9, +1.8
   * - ``nokeep``
     - as above; global placement keeps none of its virtual repair
     - the same netlist
     - 74,181
     - 10,688.8
     - +20.4, +6.0
   * - ``m1``
     - ``0e41624``: the solve engine's output queue and microcode fetch
     - 64,105, 12,985, 15,468.6, -2
     - 70,880
     - 10,275.4
     - +17.5, +6.7
   * - ``m2``
     - ``9b9eae0``: with the cache, footprint, pose port and accumulator
     - 59,859, 11,876, 14,873.1, +2
     - 66,214
     - 9,537.2
     - +28.9, +8.4
   * - ``m3``
     - ``bb5fc2c``: with the warp lane; old outline
     - 60,935, 11,535, 14,854.6, +3
     - 67,469
     - 9,513.6
     - +32.2, +7.7
   * - ``m4``
     - as ``m3`` on the 2.0 outline (``9880bf7``)
     - the same netlist
     - 66,887
     - 9,445.1
     - +24.7, +8.0
   * - ``m5``
     - ``54c18bc``: the four-stage warp reciprocal
     - 59,063, 11,359, 14,683.9, -1
     - 65,455
     - 9,311.8
     - +26.7, +5.7
   * - ``build/rpu``
     - ``8e2284a``: RTL freeze, with the port hold stage (``3bf0550``)
     - the same netlist
     - 65,455
     - 9,311.8
     - +26.7, +5.7 (sign-off +36.5, +8.1)

Every trial routed with no violation of the router.

Cell set
--------

The kit's fractional drives were barred from synthesis and repair, following
the platform's stock list, with pin access as the reason. On ``xp5`` the 0.5
and 0.67 drives took 830 um2 (7.1%) off the routed cell area of the same RTL
and routed clean, and sign-off's ``drc``, ``lvs`` and ``routing`` passed on
it (``build/signoff/xp5.drc``, DRC 21 minutes). With the 0.33 drives as well,
synthesis reported the clock out of reach and built for area alone: the
estimate missed by 279 ps (``build/trial/xplef``), with an inverter of fanout
28 on a cache path. Those stay barred.

The cell count rose by 1,656, since small cells are more of them and repair
buffered more. Synthesis at high effort, with the LEF read, took 1,071 cells
off the netlist and met the estimate. The HB delay cells, freed with the
0.67 drives, cut the hold buffers from 1,875 to 1,327, because one delay cell
does the work of two or three buffers. They also needed a change to the tree
stage's chain walk, which stopped with "scan chain 0 has no flops" until it
passed HB cells like buffers.

Virtual repair
--------------

Timing-driven global placement kept its virtual repair: 5,006 ``rebuffer``
cells, sized for the spread-out placement of the first pass. Without it, the
repair at detailed placement inserted 2,483 buffers and removed 585, and the
layout came out 284 cells smaller with setup still met.

RTL rounds
----------

Each RTL round is described in the specification (Release 2.0: area
recovery). The warp lane's changes raised the synthesized cells by about
1,000 (``m2`` to ``m3``), because with its paths met synthesis spent the
freed slack on faster multipliers, while the area fell slightly. The new
outline took 582 cells off ``m3``, mostly repair buffers on shorter wires.

``m4`` missed the cell goal by 135 (66,887 against 66,752) and met the area
goal with 1,114 um2 to spare. Its sign-off (``build/signoff/m4``, a copy of the
configuration pointed at the folder) passed every check but the cell goal and
the record, with hold at FF of only 0.5 ps, which the port hold stage
addresses (run record "Release 2.0"). The four-stage reciprocal took 1,432
placed cells more off (``m5``), and the 2.0 layout in ``build/rpu`` is the same
DEF as ``m5`` with the port hold stage, which found nothing to do. Its hold buffers are 426 at SRAM inputs
(bare slack -14.1 ps, the SRAM's own hold time), 532 on scan links (bare
+5.3 ps, under the margins of 10 and 14 ps), 373 at ports (bare -18.0 ps)
and 165 between registers (``make hold-classes``).
