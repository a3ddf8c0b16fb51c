Equivalence of the layout netlists with the RTL
===============================================

``make equiv`` proves the netlist of CI's layout, after the scan stitch, equal
to the RTL. We ran it in ``build/equiv/rpu`` before and after the RTL change
that makes every queue read defined (``f064642``), and on the RTL as it stands
now (``bb244e2``) also proved the routed netlist with the new ``make
equiv-final``, with the script as of ``63b7af7``. The settings of the job
and their reasons are in the tools notes.

The sign-off record of the frozen RTL says that all but 809 of 42,128 compare
points were proved and that the others rest on 20,000 random cycles. Those
figures come from sign-off's own ``rtl`` check, which compares the routed
netlist with the RTL register by register::

   12945 of 13754 registers' next states proved equal to the RTL
   not a full proof: 809 of 42128 compare points rest on 20000 random cycles

``make equiv`` had no undecided point on that RTL. It proved every output and
SRAM pin, but only because the reads past the end of the pixel port's queue
(``rpu_pixel_port.sv`` line 108) and of the warp lane's pending list
(``rpu_warp.sv`` line 421) were unknown in the reference, and the job let any
value of the netlist stand for them.

Unknowns are no longer taken as don't-care
------------------------------------------

The job now requires the netlist to match every value that an unknown of the
reference could take, and the script refuses a reference in which the RTL
itself leaves a value unknown (a read past an array's end, an undriven net, z,
``full_case`` or ``parallel_case``) before the proof starts. It names each one
with its file and line. On the frozen RTL (``47f67cf``) it stops at the two
reads above. On the RTL of ``bb244e2`` the reference has none, and both
netlists are proved.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Unknowns of the RTL
     - Compare points
     - Proved
     - Undecided
     - Different
     - Time (proof, whole target)
   * - Scan stitch, unknowns as don't-care
     - ``47f67cf``
     - 2 reads past an end, taken as any value
     - 1,333
     - 1,333, with the reads free
     - 0
     - 0
     - 40 s, 43 s
   * - Scan stitch, new script
     - ``47f67cf``
     - 2 reads past an end, refused
     - 
     - refused
     - 
     - 
     - 3 s
   * - Scan stitch
     - ``bb244e2``
     - none
     - 1,327
     - 1,327
     - 0
     - 0
     - 37 s, 40 s
   * - Routed (``make equiv-final``)
     - ``bb244e2``
     - none
     - 1,327
     - 1,327
     - 0
     - 0
     - 37 s, plus the layout

The compare points are the 118 outputs, the 750 input pins of the ten SRAMs
and 459 inputs of sequential cells, as the reference counts them. The RTL
changed in between (queue reads, the solve pipes' addend and the frame
counter), so the counts differ. The script prints one line for each run,
here 1,327 of 1,327 compare points proved, 0 undecided and 0 different, and
only a proof of the whole job counts any point as proved.

The register bits that sign-off leaves undecided
------------------------------------------------

We ran sign-off's ``rtl`` check alone on the routed layout of ``bb244e2``
(``signoff run --only rtl`` with a copy of the configuration whose files point
at ``build/equiv/rpu``). It took 7 minutes 26 seconds::

   12907 of 13706 registers' next states proved equal to the RTL
   not a full proof: 799 of 41984 compare points rest on 20000 random cycles

Every undecided bit, before and after, is the result of a product or of a sum
of several terms, which synthesis builds as partial products and adder trees.
A proof that works on single bits has to relate those trees to the RTL's
``*`` and ``+``, and the check gave up on them within its own limits. None of
the solve engine's Booth multipliers, whose RTL spells out its partial
products, is among them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - What they hold
     - Bits, ``47f67cf``
     - Bits, ``bb244e2``
   * - Moment accumulator
     - ``u_acc.beat_q``, ``u_acc.g_skid[0].skid_q``, ``u_acc.g_skid[1].skid_q``
     - a beat's depth sum ``sd`` and its weighted sum 7 d0 + 5 d1 + 3 d2 + d3
     - 98
     - 94
   * - Texel cache
     - ``u_cache.offset_q``
     - the first block row times the source stride
     - 15
     - 15
   * - Footprint
     - ``u_foot.column_x_q``, ``column_y_q``, and before the change
       ``row_y_q`` and ``box_q``
     - homography terms times the column index, a row term times 7, and one
       bit of a bounding box fed by their sums
     - 29
     - 26
   * - Bilinear filter
     - ``u_warp.u_bilinear.top_1``, ``bottom_1``, ``sum_2``
     - the two horizontal and the vertical interpolation of each colour
     - 105
     - 105
   * - Seam blend
     - ``u_warp.u_blend.xb``, ``yb``
     - the weighted sum of a coordinate and its neighbour's
     - 44
     - 44
   * - Projection, both lanes
     - ``x_high_6``, ``x_low_6``, ``y_high_6``, ``y_low_6``
     - X' and Y' (27 bits) times each half of the reciprocal
     - 288
     - 288
   * - Reciprocal, both lanes
     - ``wy_high_2``, ``wy_low_2``, ``yd_4``, ``dd_delta_3``
     - the Newton step's products and the correction term before it
     - 230
     - 227
   * - Total
     - 
     - 
     - 809
     - 799

Our proof covers these units too, but at the outputs and SRAM pins: it
compares registers freely, not one by one, so it shows that no difference in
these bits ever reaches a pin, not that each bit equals its RTL register. We
tried two ways to get a proof bit by bit. A job that pairs registers one to
one left 26,844 registers without a partner on ``bb244e2``, because the
reference names its registers after its own cells. The word-level reference
that synthesis could write with the netlist's register names is not written
for a design with instantiated clock gates. A job without the synthesis hints found no relation
between the registers in 714 s, so the hints stay.

Bad inputs
----------

``make equiv-cases`` runs the script on three bad inputs, and each must fail.
It ran as part of this work and took 2 minutes 5 seconds.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``tests/cases/equiv/fifo_past_end.patch`` cuts the moment FIFO to three
       entries while its pointers still count to four
     - refused before the proof, naming ``rpu_moment_fifo.sv`` line 31
   * - a budget of 5 s
     - 0 of 1,327 proved, 1,327 undecided, exit 1
   * - ``tests/cases/equiv/flip_port.py`` turns the inverter that drives
       ``pix_tvalid`` into a buffer
     - 1 point different, found after 114 s, exit 1

Time in CI
----------

CI's ``make equiv`` takes 40 s against 43 s before. The new ``equiv-cases``
step adds about 2 minutes, nearly all of it for the inverted port, and
``equiv-final`` is left out of CI, which stops at the scan stitch.

Not checked
-----------

Registers are not compared bit by bit, so the bits in the table above rest
on the outputs and SRAM pins that they reach and, in sign-off, on random
cycles. Scan is compared with ``scan_en`` held at 0 only, glitches on clocks
and resets and the crossings between ``core_clk`` and ``hclk`` are left to
sign-off, and the SRAMs are compared at their pins.
