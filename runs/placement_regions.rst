Unit regions at placement
=========================

The floorplan gives each unit a region sized from its synthesized area at one
density (41.8% here), and placement first kept every unit's cells inside its
region as a fence. Detailed placement then missed the clock by 183 ps, and
the legalizer moved cells by up to 117 um.

The placer places each region apart and keeps every cell that is not a
region's own out of all the regions' boxes. Since the regions tile the space
below the cache row, three kinds of cells had nowhere near to go. The pose
port, which has no region so that it can sit at its pins on the west edge,
went to the free part of the north band (its cells' median at x 60, y 115
um). The buffers that timing-driven placement and repair add belong to no
region, so they landed outside the regions, far from what they drive::

   177.23  444.60 ^ rebuffer6453/Y (BUFx2_ASAP7_75t_R)
   129.15  573.75 ^ u_solve._4173_/Y (OA332x1_ASAP7_75t_R)

Even empty regions kept other cells out: with the members taken out, the
placer stopped with GPL-0301 because the rows beside the regions held only
6,404 of the 11,393 um2 needed.

Two more faults showed in the same runs. The register file's region was a
strip 10 um wide and 104 um tall, so a pipe's result crossed 100 um to reach
the far entries (-159 ps, ``u_solve.u_pipe0`` to ``u_solve.u_regfile``). And
the scan stitch ordered each band by x where it meant y, so every chain made
one jump of about 110 um on a functional net::

   2   23.6  375.0  220.9  220.9 ^ u_warp.u_secondary_recip.wy_low_2[7]$_DFF_P_/QN

Fixes:

* The units spread in their regions with no timing repair, the regions are
  then removed, and timing-driven placement goes on from those places. The
  region boxes stay in ``regions.txt`` for the density report.
* The solve engine's pipes and file share one band across its region, the
  file between the pipes, with the rest of the engine above and below it.
  The footprint stage takes a strip along the top of the homography buffer's
  channels.
* Chains run east along the north half of their band and back along the
  south half, and the scan output leaves through a buffer beside the last
  flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fenced regions
     - Regions lifted
   * - WNS at global placement (ps)
     - -29.7
     - -31.0
   * - WNS after detailed placement (ps)
     - -182.6
     - -42.2
   * - TNS after detailed placement (ps)
     - -13,886
     - -479
   * - Largest legalization move (um)
     - 116.8
     - 18.2
   * - Trial route overflow
     - 0
     - 0

Both columns ran on the same RTL and outline, without setup repair at
placement. Once the regions are lifted the units keep only part of their
places: after detailed placement 86% of the warp lane's cells, 37% of the
footprint stage's and 33% of the register file's lie in their own regions.
Every region is between 45% and 47% full, so the solve engine is no denser
than the rest. The limiting paths moved to the texel cache's fill address
(``u_cache.start_by_q`` to ``u_cache.cur_addr_q``, -42 ps) and to the first
pipe's final adder (-20 ps). A later run added setup repair before
legalization, which closed the ideal clock with 0.09 ps to spare.
