Release 1.1: the slope limit
============================

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
routed 1.0 database. A tile whose fitted slope reaches a limit is marked, and
a marked tile takes the plane that a singular tile already gets: zero slopes
at the tile's mean inverse depth. Every other tile gives exactly the
homography and the pixels of 1.0.

Why
---

In 1.0 three kinds of tile can saturate the plane fit, and the homography of
such a tile is deterministic but not meaningful. They sit at object
silhouettes and near geometry, where a wrong homography shows as a torn tile.

- Fewer than 8 samples close to a line. The determinant is small but above
  the singular guard, so the slopes come out huge or saturate.
- A half-filled tile above about 12 per metre. The partial sums of the slope
  numerators ``qb`` and ``qg`` cancel in exact arithmetic but saturate in
  24 bits, because the half tile's centroid is off centre and ``sd`` is
  large.
- A steep tile far from the frame origin. The slopes are in range, but the
  plane's offset at the frame origin, ``m2g = mean - m0 cu - m1 cv``, and the
  partial sums of ``g`` and ``s`` leave 24 bits.

In the sweeps of ``model/plane_sweep.py`` every saturating tile of these
kinds has at least one slope above 0.047 per metre per pixel, and no tile of
the accuracy envelope has a slope above 0.04.

The rule
--------

The slopes ``m0`` and ``m1`` are each one multiply-add, ``qb x ydet`` and
``qg x ydet`` shifted right, with 8 fraction bits in the sample unit ``d``
(``2^-12`` per metre), so one LSB is ``2^-20`` per metre per pixel. The pipe
checks the quotient of these two products before rounding, as its fourth
stage register holds it (26 bits, with the flag for a quotient that does not
fit). A tile is marked when either quotient lies outside
``[-49152, 49152)`` or does not fit 26 bits. 49,152 LSB is 3/64 =
0.046875 per metre per pixel.

A marked tile skips every slope term, exactly as a singular tile does, so
``m2g`` is the mean and ``m = [0, 0, sd / n]``. An empty tile and a singular
tile are unchanged: the guard reciprocal marks them as before, and the mark
adds nothing to them.

Deriving the limit
------------------

The limit must sit above every slope of the accuracy envelope and low enough
that no operation after the slopes can saturate for an unmarked tile in any
frame up to 256 x 256 tiles with the envelope's poses.

- Envelope: a slope of at most 1% of the inverse depth per pixel at up to
  4 per metre is 0.04 per metre per pixel, or 41,943 LSB, 15% below the
  limit.
- Offset: ``m2g`` has 3 fraction bits, and each slope term is
  ``m cu / 2^16`` with ``cu`` in half-pixels and 10 fraction bits. With
  ``|cu|, |cv| <= 4094`` half-pixels and slopes below 49,152, the two terms
  reach at most 6,288,384, and the mean at most 524,280 (65,535 in ``d``),
  which leaves 19% of the 24-bit range.
- ``g``: each slope term is ``m a2j / 2^15``. With rotations up to 3 degrees,
  focal lengths of 1,400 to 1,600 and centres up to 1,150 pixels,
  ``|a2j| <= 2,334`` pixels, so the partial sum of the two slope terms stays
  below 7,170,000, 15% inside the range.
- ``s``: each slope term is ``m bj / 2^13``, and with translations up to
  10 mm ``|bj| <= 27.5``. The partial sum with ``1`` stays below 7,500,000,
  11% inside the range.

A saturated partial sum of ``qb`` or ``qg`` gives a slope far above the limit
in every swept case, so the mark catches it too. That is shown by the sweeps,
not by the bound above, and is listed as an open item. The homography entries
``h`` have no bound of their own here. No unmarked tile of the sweeps
saturates one.

The hardware change
-------------------

The schedule stays as it is: the same operations in the same cycles, pipes,
registers and slots. Three fields are added ahead of the others in the
microcode word, so that the existing bits keep their places.

.. list-table::
   :header-rows: 1

   * - Field
     - Each
     - Meaning
   * - ``lim_en``
     - pipe
     - fold the slope check of the operation issued by that pipe four cycles
       earlier into the mark
   * - ``lim_clr``
     - once
     - clear the mark before folding

Each pipe gives the check of its fourth stage register as ``over_limit``,
two gates on the quotient's ones' complement. The engine keeps one mark
register. The generator sets ``lim_en`` four cycles after each slope product
and ``lim_clr`` with the first of them, so the mark is cleared and loaded in
the tile's own iteration. An operation with ``pred = 1`` is then suppressed
when its slot's zero flag or the mark is set. With two pipes, ``m0`` and
``m1`` issue in cycles 56 and 57 of a tile, their checks fold in cycles 60
and 61, and the first slope term issues in cycle 62. The last slope term
issues in cycle 76, before the next tile's first check in cycle 107. The
generator refuses a schedule that breaks either bound. The mark register is
reset with the engine. It needs no stage field, because no other tile's
slope terms issue between a tile's first check and its last slope term.

The change adds four registers (``lim_en[1:0]`` and ``lim_clr`` of the
word, and the mark) and a few tens of gates. The ROM gains two words with
new bits. Nothing else in the engine changes.

Smaller changes considered
--------------------------

- A changed constant: raising the singular guard's threshold marks only
  tiles with a small determinant. It catches neither half-filled tiles nor
  steep far tiles, whose determinants are large.
- A flag and a predicate on existing operations, from the schedule alone: a
  new reciprocal whose zero flag marks a slope of the limit or more takes
  three multiply-adds after the slopes and a reciprocal. That lengthens the
  tile's critical path from 127 to 151 cycles, beyond the three stages of 47
  cycles, and no schedule was found at an II of 47 to 60.
- A check on ``qb`` and ``qg`` alone, which are ready six cycles earlier, is
  off by the mantissa of ``ydet`` (a factor of up to 2), so no single limit
  both spares the envelope and bounds the offset.
- Saturation events of the fit: the offset saturates in the very operations
  that the mark must suppress, so the event comes too late for them.

The check on the slopes' own quotient is the smallest change that catches all
three kinds without moving an operation.

The ECO
-------

The 1.0 design stays as it is, and ``make final`` rebuilds its database. The
change is a patch in ``eco/`` to the RTL, the model, the generated files and
the tests, which make applies to a copy. The patched copy is synthesized as
a whole. A script on ``build/rpu/6_final.odb`` then makes the netlist change
by query: it finds the registers whose next-state logic differs between the
1.0 synthesis and the patched one, copies their fan-in cones from the patched
netlist into the database, adds the new registers as scan flip-flops
stitched into the chain of their neighbours and clocked from a nearby leaf
of the existing tree, and removes the cells that no longer drive anything.
New cells go on free sites with every 1.0 cell locked, the changed nets are
routed incrementally, timing is repaired on the touched logic only, and the
script writes the DEF, the GDS and the hand-off views.

The ECO has its own sign-off configuration with the same limits, a
``[frozen]`` table that starts from the 1.0 routed DEF and keeps ports, pins,
pin order, outline, clock tree and placement, and goals that bound the cells
added, removed and moved and the nets rerouted.
