Release 1.1: the slope limit
============================

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
routed 1.0 database, and from release 2.0 on the change is part of the RTL. A tile whose fitted slope reaches a limit, or whose slope
numerators overflow, is marked, and a marked tile takes the plane that a
singular tile already gets: zero slopes at the tile's mean inverse depth. Every other tile gives exactly the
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

The sweeps of the reference model (``model/plane_sweep.py``)
draw tiles of each kind and of the accuracy envelope. No tile of the envelope
has a slope above 0.04 per metre per pixel.

The rule
--------

The slopes ``m0`` and ``m1`` are each one multiply-add, ``qb x ydet`` and
``qg x ydet`` shifted right, with 8 fraction bits in the sample unit ``d``
(``2^-12`` per metre), so one LSB is ``2^-20`` per metre per pixel. The pipe
checks the quotient of these two products rounded down, as its fourth stage
register holds it (26 bits, with the flag for a quotient that does not
fit). A tile is marked when either quotient lies outside
``[-49152, 49152)`` or does not fit 26 bits. 49,152 LSB is 3/64 =
0.046875 per metre per pixel. The test is on the quotient, not on the rounded
slope: a quotient of 49,151 is not marked and still rounds to 49,152.

A tile is also marked when any of the six multiply-adds of the slope
numerators ``qb`` and ``qg`` saturates. Their partial sums cancel in exact
arithmetic, so an overflow there can leave a wrong slope that is still inside
the limit: a half-filled flat tile at 50,000 (12.2 per metre) saturates
``qb.0`` and gets a slope quotient of -27,778, which maps 52 px from the
double-precision result if the tile is not marked.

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
  at or below 7,170,048, 14% inside the range.
- ``s``: each slope term is ``m bj / 2^13``, and with translations up to
  10 mm ``|bj| <= 27.5``. The partial sum with ``1`` stays at or below
  7,503,872, 10% inside the range.

The final sums of ``g2`` and ``s``, which add the offset's term, are not
bounded here. The largest unmarked ``s`` found in the sweeps and in a search
of the corners is 7,809,742, 93% of the range. The homography entries ``h``
have no bound either, and one case is known to saturate them on an unmarked
tile: a full tile at 4 per metre with slopes of -0.0399 per metre per pixel at
tile (0, 0) and 8.5 mm of translation, where the camera passes within the
translation of the plane and ``s`` is near 0. No slope limit can prevent that,
so it stays an open item of 1.1. No unmarked tile of the sweeps saturates an
entry.

Where ``m.b`` is large, a quotient just below the limit and one just above it
give noticeably different homographies: at tile (100, 100) with 10 mm of
translation the two map pixel (0, 0) to x = 900.84 and x = 832.44.

The hardware change
-------------------

The schedule stays as it is: the same operations in the same cycles, pipes,
registers and slots. Three fields are added to the microcode word.

.. list-table::
   :header-rows: 1

   * - Field
     - Each
     - Meaning
   * - ``lim_en``
     - pipe
     - fold the slope check of the operation issued by that pipe four cycles
       earlier into the mark
   * - ``sat_en``
     - pipe
     - fold the overflow of the result that the pipe forms five cycles after
       the issue into the mark
   * - ``lim_clr``
     - once
     - clear the mark before folding

The fields go ahead of the others, so that the existing bits keep their
places, and ``lim_en`` and ``sat_en`` have an element for each of the three
possible pipes. Each pipe gives the check of its fourth stage register as
``over_limit`` (about 35 cells on the quotient's ones' complement) and the
overflow of its fifth stage as ``saturated``. The engine keeps one mark
register. The generator sets ``lim_en`` four cycles after each slope product,
``sat_en`` five cycles after each numerator operation, and ``lim_clr`` with
the first check of a tile, so the mark is cleared and loaded in the tile's
own iteration. An operation with ``pred = 1`` is then suppressed when its
slot's zero flag or the mark is set. With two pipes, ``qb`` and ``qg`` issue
in cycles 38, 44 and 50 of a tile, their overflows fold in cycles 43, 49 and
55, ``m0`` and ``m1`` issue in cycles 56 and 57 and fold in cycles 60 and 61,
and the first slope term issues in cycle 62. The last slope term issues in
cycle 76, before the next tile's first check in cycle 90. The generator
refuses a schedule that breaks either bound, or whose checks of one tile span
II cycles or more. The mark register is reset with the engine. It needs no
stage field, because no other tile's check or slope term falls between a
tile's first check and its last slope term.

The change adds the word's new bits that two pipes use, the mark register and
a few tens of gates. The ROM gains new bits in five of its loop words.
Nothing else in the engine changes, and the schedule is the same.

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
- Saturation events of the fit alone: the offset saturates in the very
  operations that the mark must suppress, so the event comes too late for
  them. The numerators' events do come in time, so they are used for the
  numerators only.

The check on the slopes' own quotient, with the numerators' overflow, is the
smallest change found that catches all three kinds without moving an
operation.

The ECO
-------

Release 1.1 left the 1.0 design as it was, so that ``make final`` rebuilt its
database, and made the change as a patch to a copy of the RTL, the model and
the tests, with a script on the routed 1.0 database that copied the new
registers' fan-in cones from a synthesis of the copy. A second step buffered
six pose-port register inputs whose hold under the hand-off constraints had
dropped, because the six new flops moved the hand-off's reference register.
That machinery stays with the tag ``v1.1``, where ``make eco`` rebuilds the
1.1 layout from the 1.0 one and ``make rpu_eco1-signoff`` runs its sign-off
(``runs/eco1.rst``). From release 2.0 the patch is folded into the RTL, the
model, the generated microcode and the bench, and the slope limit is built
with the rest of the design.

The directed mutants of the change (``tests/cases/slope_mutants``) run
against the RTL with ``make slope-mutants``, and ``make large-bound`` shows
the one that removes the quotient register's overflow flag equivalent on
every 16-bit tile.

Two more mutants survive every run, and ``make mark-bound`` shows them
invisible at the ports (``model/slope_mark.py``, with its tests in
``model/tests/test_slope_mark.py``). One drops the mark's reset, the other the
``execute4_q`` gate of a pipe's overflow flag. The check runs the generated
loop and row setup words of one, two and three pipes with every data value
replaced by one bit that tells whether it may differ from the design's, over
every order of loop iterations, row setups, idle cycles and core resets that
the sequencer allows, and fails if such a value is captured for a tile in a
valid stage. It rests on a few RTL facts that it checks by text: the mark is
read only by the predicate and is cleared by ``lim_clr`` in any stage, the
``lim_en``, ``sat_en`` and ``lim_clr`` fields act whatever the stage
validity, writes, captures and slot writes are dropped for an empty stage,
a stage register keeps its last operation, and a reset ends in the sequencer's
idle state with no row open, so the row setup runs before the first tile.
Moving one predicated operation ahead of the first tile's ``lim_clr``, or one
``sat_en`` to five words after a predicated operation of its pipe, makes the
check fail for each pipe count.
