Release 3.2: the H_SAT patch on the bench
=========================================

These runs check the functional side of release 3.2 (Release 3.2: the
homography saturation flag) on the patched copy that ``make eco2-src``
builds from ``eco/eco2.patch``. The layout ECO that makes the change on the
3.1 databases is not part of them.

Bench
-----

``make rpu_eco2-signoff-bench`` gave SIGNOFF PARTIAL with lock, design and
bench passing, all twelve runs at BENCH PASS, in 78 s of simulation
(``build/signoff/rpu_eco2.bench``). Every run but ``+test=axi_err`` took the
same number of core cycles as on 3.1, 29,227 in the workload among them. The
``h_sat`` checks run inside ``+test=axi_err``, which grew from 5,675 to
37,147 core cycles, most of it in the seven passes in phase, each of which
waits for the next multiple of 2,500 core cycles. Its log shows, with long
lines wrapped::

    case h_sat: 5 frames, texel memory of 4672 words at 00c00000, 0 erroring block rows
    H_SAT of frame 4 first read set 74 hclk cycles after the pose, cleared in cycle 75,
      then read set 0 times in 128 reads
    H_SAT first read set 68 hclk cycles after the pose; read behind a clear in cycle
      65:0 66:1 67:0 68:0
    core reset with H_SAT clear, before the frame's first tile is solved
    core reset with H_SAT set by the frame's first tile
    fabric reset with H_SAT set by the frame's first tile and row 1 waiting for its pose
    summary: 16 frames exact, 0 with mismatches, 10816 pixels, 1432 bursts, ...
    BENCH PASS

So the set of frame 2's tile reached the flag in ``hclk`` cycle 66 after the
pose, and only the clear in that cycle left it set, as the rule asks.

``python3 -m unittest discover -s model/tests`` ran 74 tests on the copy (66 on
3.1), all passing. Among them are the engine's capture flag against the
operation list at every pipe count, the empty stage behind frame 3's tile,
and the case file check, which fails on a copy of ``h_sat`` with a wrong
count.

Directed mutants
----------------

The first run of the twelve directed mutants, on a copy whose ``h_sat`` had
three frames, caught 8. Two of its survivors could be shown at the ports, so
the case and the bench gained frames 3 and 4. The capture without the stage
term then failed on frame 3::

    ERROR 10238000: after a tile that saturates inside its entries' sums, with an empty stage
      behind it: STATUS reads 00000008, flags expected 00 and H_SAT 0

and the crossing that takes the level of ``h_sat`` for its edge failed on
frame 4, whose 128 reads after the clear found the flag set 126 times.

``make -j4 eco2-mutants`` on the final patch:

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
     - caught on frame 4
   * - A clear in the cycle of a set wins
     - caught by the clear sweep: no read behind a clear found the flag set
   * - Any write to ``STATUS`` clears the flag
     - caught by the write of 1 to bits 0 to 2
   * - The core reset clears the flag, or the fabric reset does not
     - caught by the reset checks
   * - Bit 3 reads 0
     - caught after frame 0
   * - The fabric side takes ``H_SAT`` events during either reset and the two
       cycles after it
     - survives. During the fabric reset the flag is held at 0 anyway, so
       only an event that first reaches the fabric side in the two cycles
       after ``hrst`` falls, or while the core reset is seen there, shows it.
       No run puts an event there. A sweep of the fabric reset's release
       across the set, in phase like the clear sweep, could.
   * - The core reset leaves the channel's core side as it is
     - survives, and no run can fail on it: an event raised before a core
       reset then still reaches the flag, which the interface allows, since
       it says that an event crossing at a core reset may be lost

``mutants: 10 of 12 caught``, with the unmutated copy passing all twelve runs
(``build/eco2_mutants``, 21 minutes at four jobs). ``make eco2-mutants-case``
passed: the report failed on the mutant that changes only a comment, listed
as SURVIVED, and on an unmutated copy whose runs found no case files
(``axi_err: BENCH FAIL: missing case file``), where the first mutant still
reads as caught.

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
The cells that drive only the new registers are 14. Synthesized alone from the
signals that they read, with only the cells of a spare group allowed, the
change is 24 gates and 12 flops, or 30 gates with the capture condition
rebuilt. We counted the first figure by walking back from the new
registers' ``D`` pins in the copy's netlist and dropping every cell that also
drives other logic, and the second from a netlist of the added logic alone.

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
jobs).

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

- The latency bounds of the interface text (3 core and 3 hclk cycles to the
  flag, and about 6 of each for a second set behind a first), the bound on a
  set before a core reset, and the fourth ``hclk`` edge after ``hresetn`` are
  read off the RTL. No bench check measures them.
- A write of 1 to ``STATUS`` held by a snapshot is not run. The bench holds
  writes of ``FX`` only.
- No layout, netlist, equivalence or timing check has run on the change.
