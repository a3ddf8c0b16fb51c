Release 3.2: the H_SAT patch on the bench
=========================================

These runs check the functional side of release 3.2 (Release 3.2: the
homography saturation flag) on the patched copy that ``make eco2-src``
builds from ``eco/eco2.patch``. The layout ECO that makes the change on the
3.1 databases is not part of them.

Bench
-----

The patch was corrected for rows I1 to I10 of the design review (Review of
the release 3.2 function), apart from I4, which belongs to the ECO stage. The
RTL part is unchanged. The bench gained runs for the queued event, the
release of the fabric reset and a fabric reset held across tile (0, 3), and
the clear sweep now finds the set's cycle exactly.

``make rpu_eco2-signoff-bench`` gave SIGNOFF PARTIAL with lock, design and
bench passing (16 of 16 bench items), all twelve runs at BENCH PASS, in 75 s
of simulation (``build/signoff/rpu_eco2.bench``). Every run but
``+test=axi_err`` took the same number of core cycles as before, 29,227 in the
workload among them. ``+test=axi_err`` grew from 37,147 to 62,389 core
cycles, most of it in the sixteen passes in phase. Its log shows::

    case h_sat: 5 frames, texel memory of 4672 words at 00c00000, 0 erroring block rows
    H_SAT of frame 4 set in hclk cycle 73 after the pose, cleared in cycle 74, then never
      set in 256 reads
    H_SAT of frame 2 set in hclk cycle 66 after the pose; read behind a clear with its
      data phase in cycle 64:0 65:0 66:1 67:0
    H_SAT of frame 2 set in hclk cycle 66, cleared in cycle 67, set again in cycle 73,
      within 74
    H_SAT of frame 4 set in hclk cycle 73; after hresetn rose with the set on edge
      3:0 4:0 5:1 6:1
    core reset with H_SAT clear, before the frame's first tile is solved
    core reset with H_SAT set by the frame's first tile
    fabric reset of the minimum length with H_SAT set by the frame's first tile and row 1
      waiting for its pose
    fabric reset held across tile (0, 3), with H_SAT set by the frame's first tile
    summary: 26 frames exact, 0 with mismatches, 12416 pixels, 1576 bursts, ...
    BENCH PASS

The two passes of reads one cycle apart put frame 2's first set in ``hclk``
cycle 66, where the earlier record's single pass could only bound it between
66 and 67. Only the clear whose data phase is cycle 66 leaves the flag set.
The second event of that tile then sets the flag again in cycle 73, 7 cycles
after the first, within the 8 cycles that 6 core and 6 ``hclk`` cycles allow
(row I5). Frame 4's one event is taken when it falls on the fifth or sixth
edge after ``hresetn`` rises and lost on the third and fourth (row I8). With
the reset held until frame 0 has ended, the flag reads 0 after it and
``FRAMES`` 0 (row I1).

Directed mutants
----------------

The first run of the twelve directed mutants, on a copy whose ``h_sat`` had
three frames, caught 8. Two of its survivors could be shown at the ports, so
the case and the bench gained frames 3 and 4, and the next run caught 10 of
12. The corrected bench adds two mutants for its new runs, a queued event that
is dropped and an acknowledge held low while the fabric side is quiet, which
delivers an event that crossed in reset once the reset is over. The release
sweep now also catches the fabric side that is never quiet, one of the two
earlier survivors::

    ERROR 40708000: STATUS reads 00000008 after hresetn rose 3 hclk edges before frame 4's
      set; H_SAT expected 0

``make -j4 eco2-mutants`` on the corrected patch (``build/eco2_mutants``, log
in ``build/logs/eco2_mutants.log``, 31 minutes at four jobs) gave ``mutants:
13 of 14 caught``, with the unmutated copy passing all twelve runs. The bench
goes on after a failure, so each mutant's log also shows the later checks
that it fails.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
   * - The capture takes pipe 0's overflow whatever the pipe, the overflow one
       cycle early, or the texel error event on the H_SAT channel
     - caught by ``axi_err``: ``H_SAT`` set after the first error beat
   * - The capture without the stage term
     - caught on frame 3 of ``h_sat``
   * - The crossing takes the level of ``h_sat``
     - caught on frame 4: the flag set again after the clear
   * - A clear in the cycle of a set wins
     - caught by the clear sweep: no read behind a clear found the flag set
   * - Any write to ``STATUS`` clears the flag
     - caught by the write of 1 to bits 0 to 2
   * - The core reset clears the flag, or the fabric reset does not
     - caught by the reset checks
   * - Bit 3 reads 0
     - caught after frame 0
   * - A queued event is dropped
     - caught at the end of the clear sweep, whose last clear leaves nothing
       to set the flag again, and by the queued-event run ("set again in
       hclk cycle -1")
   * - The fabric side takes ``H_SAT`` events during either reset and the two
       cycles after it
     - caught by the release sweep on edges 3 and 4. The long fabric reset
       passes, since the flag is held at 0 in reset anyway.
   * - The acknowledge is held low while the fabric side is quiet
     - caught by the release sweep on edges 3 and 4, and by the long fabric
       reset, after which the flag reads 1
   * - The core reset leaves the channel's core side as it is
     - survives, and no run can fail on it: an event raised before a core
       reset then still reaches the flag, which the interface allows, since
       it says that an event crossing at a core reset may be lost

``make eco2-mutants-case`` was not run again. Its first mutant is now the
held acknowledge, which is caught.

Model
-----

``python3 -m unittest discover -s model/tests`` ran 76 tests on the copy, all
passing, in 42 s (``build/logs/eco2_model_tests.log``). Two are new. The
interface example as written (slopes of -0.0399, no rotation, the bench's
translation) clips ``h0``, ``h2``, ``h4`` and ``h5``, while the exact
homography is outside the 24-bit range in all eight entries and slopes of
+0.0399 clip nothing (row I3). The captures of the two-pipe microcode fall in
the cycles that the change's document gives, and a tile raises at most five
events (row I10). Each was seen to fail with its expectation changed: the
signs swapped in the first, four events in the second.

Spare cells
-----------

An earlier count by hand, cut along nets of rpu's synthesized 3.1 netlist and
mapped onto the spare masters part by part, came to 26 gates and 12 flops (31
gates with the capture condition rebuilt), with the read path of ``STATUS``
bit 3 as 2 of them (rows I2 and I9). That count was a plan and is not kept. The
ECO stage now finds the cones on each grade's routed layout and maps them onto
the spare masters itself, and its figures, which differ from the plan's, are
in the run record "Release 3.2: the H_SAT fix in metal".

Synthesis
---------

Synthesis of 3.1 (``make synth``) and of the copy (``make eco2-synth``), both
at 941 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1
     - Patched copy
   * - Cells
     - 57,806
     - 58,476
   * - Registers
     - 11,361
     - 11,373
   * - Area (um2, with the SRAMs)
     - 14,591.5
     - 14,646.1

The twelve added registers are those of the design document, and
``result_saturated_q[2]`` is removed as unused with two pipes. The cell count
differs by 670, of which 431 are in ``u_warp``, which the patch leaves alone.
These figures are of the earlier patch, whose RTL is the same. The spare
count above replaces the one made from them.

Sweep
-----

``python3 -m model.h_sat_sweep 20000`` on the copy took 3 minutes and
printed::

    20000 tiles: 18119 with a clipped homography, 16648 of them setting H_SAT, 1471 clipped
      only inside an entry's multiply-adds or in sy or by

The design document gives these as shares.

Coverage and mutants of the sign-off command
--------------------------------------------

``make rpu_eco2-signoff-mutants`` gave SIGNOFF PARTIAL with coverage and
mutants passing (``build/signoff/rpu_eco2.mutants``, 20 minutes at four
jobs). That run was on the earlier patch and was not repeated on the
corrected bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Patched copy
     - Bar
   * - Lines, all benches
     - 98.1% (1,968 of 2,007)
     - 90%
   * - Branches, all benches
     - 95.9% (1,001 of 1,044)
     - 90%
   * - Lines and branches, the design's own bench
     - 97.1%, 94.0%
     -
   * - Mutants caught, all
     - 28 of 30
     - 26 of 30
   * - Mutants caught, control
     - 20 of 20
     - 14 of 20

The draw reached three of the changed lines, and the bench caught each: bit 3
of ``~request_q`` in the channel's start (by ``axi_err``),
``result_saturated_q[0]`` inverted (by the workload, where it sets ``H_SAT`` on
tiles that clip nothing) and a constant bit on the line of the ``STATUS`` read
(by ``backpressure``). The two survivors are the equivalent ones that the
testbench document already lists, the inverted clock of entry 7's ``u_cg_low``
in the pixel queue and ``head_data[29]`` of bank 2's fill queue.

What was not run or checked
---------------------------

- The latency bound of a first event (3 core and 3 ``hclk`` cycles) and the
  bound on a set before a core reset are read off the RTL. The bench
  measures the queued event's 7 cycles and the fifth edge after
  ``hresetn``, at 941 ps and 2.5 ns only.
- No run reads ``STATUS`` and writes the value back (row I6 is documented
  only).
- A write of 1 to ``STATUS`` held by a snapshot is not run. The bench holds
  writes of ``FX`` only.
- The sign-off command's coverage and mutant checks, the sweep and
  ``make eco2-mutants-case`` were not run again on the corrected patch.
- The spare count's nets were looked for in ``u_cfg`` of ``rpu``'s
  synthesized 3.1 netlist only, not in ``u_solve`` nor in either routed
  database.
- No layout, netlist, equivalence or timing check has run on the change,
  and the spare check of row I4 is still open.
