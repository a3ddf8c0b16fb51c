Reference model
===============

The reference model in ``model/`` is plain Python 3 with the standard library
only. It is bit-exact for the solve engine and the warp lane and says nothing
about timing. The RTL, the unit benches and the top-level testbench all compare
against files that it writes.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``fixed.py``
     - ``rne``, ``sat``, the multiply-add, both reciprocals and their seed
       tables
   * - ``oplist.py``
     - the operation list language, which tracks the fraction bits of every
       value and derives each shift from them
   * - ``solve.py``
     - the row setup and tile operation lists, and ``solve_tile``, the
       bit-exact homography of a tile
   * - ``reference.py``
     - the same mathematics in double precision, for the accuracy tests
   * - ``warp.py``
     - per-pixel mapping, seam blend, taps and filter
   * - ``frame.py``
     - the frame model: registers, depth, pose matching, texel memory, the
       pixel stream and the ``FRAMES`` count across both resets
   * - ``schedule.py``
     - the modulo scheduler, the register and slot allocator and the encoder
   * - ``isim.py``
     - an instruction-level simulator of the solve engine that runs the ROM
       words cycle by cycle
   * - ``ucode.py``, ``report.py``
     - the microcode word, the writers of the generated RTL and of
       ``doc/solve_schedule.rst``
   * - ``generate.py``, ``cases.py``, ``vectors.py``
     - the three generators
   * - ``plane_sweep.py``
     - the sweeps of the slope limit over the envelope and the three families
       that saturate without it

The operation list is the definition of the solve arithmetic. ``solve_tile``
evaluates it directly, and the schedule is only a placement of the same
operations, so the simulator must reproduce ``solve_tile`` bit for bit. A
change to ``solve.py`` changes every expected pixel, so the ROM, the unit
vectors and the cases must all be generated again after it.

The plane fit
-------------

We fit the plane through the centroid of the tile's samples. The slopes come
from the cofactors of the moment matrix divided by its determinant, and the
offset from the mean depth, so an empty tile (``n = 0``) and a singular one
fall out of the reciprocal of zero without a code path of their own. The
determinant is scaled down by the exponent of ``1/n`` to fit 24 bits, which
keeps it exact below 4 samples. A second reciprocal of the determinant over 4
gives a zero flag for determinants of magnitude 2 or less, and the slope terms
are predicated on that flag. This catches samples on a diagonal line, whose
determinant can round to 1 instead of 0.

The homography is formed in source pixel coordinates as
``H = s A T + b g^T`` with ``s = 1 - m.b`` and ``g = m^T A T``, then divided by
its last entry. The reciprocal of ``H22`` gets one more Newton step in the
list, because its own 16 bits would move a source coordinate at x = 2,000 by
0.03 texel.

For tiles with 8 or more samples, realistic poses (up to 3 degrees and 10 mm),
focal lengths near 1,500 pixels and inverse depths of 0.25 to 4 per metre, the
mapped source coordinates stay within 1/16 texel of a double-precision
evaluation that starts from the same narrowed pose words. The per-pixel
reciprocal and the 1/32 texel output format take about 0.03 of that. A plane
fitted to fewer than 8 samples that lie close to a line is poorly conditioned,
and its slopes can saturate.

Release 1.1 marks a tile whose slope reaches the slope limit (a quotient of
``m0`` or ``m1`` outside ``[-49152, 49152)`` before rounding), and a marked
tile takes the flat plane of a singular one. In the operation list the two
slope operations carry ``limit``, and ``evaluate`` folds their checks into the
mark before any predicated operation, as the pipes and the tile mark do. Of
100,000 random tiles of the envelope above, none is marked and every one
gives the bits of 1.0. In sweeps of 10,000 tiles of each family that saturates
in 1.0 (near-line sparse tiles, half-filled tiles of 8 to 16 per metre, and
steep tiles far from the origin), no unmarked tile and no marked tile's plane
uses a saturated operation, and every marked tile maps within 0.036 texel of
a double-precision evaluation of its flat plane (``runs/eco1.rst``). In 1.0
such tiles have a homography that is deterministic but not meaningful.

Regenerating
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Writes
     - Time
   * - ``python3 -m model.generate``
     - ``rtl/rpu_solve_ucode_pkg.sv``, ``rtl/rpu_solve_ucode.sv``,
       ``rtl/rpu_recip_seed.sv``, ``rtl/rpu_warp_seed.sv``,
       ``doc/solve_schedule.rst``
     - about 3 minutes
   * - ``python3 -m model.cases``
     - the top-level cases under ``tests/cases/``
     - seconds
   * - ``python3 -m model.vectors``
     - ``tests/cases/solve_unit/`` and ``tests/cases/warp_unit/``
     - seconds

The schedule search is simulated annealing. It is deterministic for a given
seed and iteration count, and ``generate.py`` records those that fitted for
each pipe count. After a change to the operation list the search may need other
seeds or a larger II. The generator runs the new words in the simulator and
refuses to write them if they disagree with the list.

The tests run with ``python3 -m unittest discover -s model/tests`` and need no
generation. They check the arithmetic helpers, the accuracy claim above on
3,000 random tiles, the scales of every operation, the generated ROM in the
simulator against the list at every pipe count, and the frame model and the
cases. The simulator stops on an addend select of 1 to 3, which the generator
must never write, so a word that still used the old own-result addend can't
pass.
