Release 2.0
===========

Release 2.0 is the area recovery of the specification's section "Release 2.0:
area recovery" on the 2.0 outline. Its layout was built in ``build/rpu`` with
``make final`` from the RTL and flow of ``8e2284a`` (RTL freeze, with the port
hold stage of ``3bf0550``), and ``make -k signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10`` on it gave SIGNOFF PASS with 28 checks and every goal, and
wrote the ``rpu`` rows of ``runs/signoff.csv``. The run took 40 minutes. Every
own check and every bad case passed::

   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan shift: 16 chains, 11355 flops, pass
   pass  idle ratio 2.69% at TT (at most 15%)
   pass  idle ratio 5.11% at SS (at most 15%)
   pass  core_clk at SS: skew 20.2 ps over 11116 registers, 336.4 to 356.6 ps (at most 30 ps)
   pass  SLVT 0.0% of cells, 0 of 65445 (at most 35%)
   handoff flat fast: 0 failed

The release run from a clean checkout of the release commit is recorded in
the last section.

Before and after
----------------

1.1's figures are those of its release run (``8faf511``) and of the run
record "Area of release 1.1". Cells and area by unit come from ``make
area-report`` on each routed netlist, flops and hold buffers by class from the
same report and ``make hold-classes``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - Placed cells (goal at most 66,752)
     - 74,169
     - 65,455 (-11.7%)
   * - Standard-cell area (goal at most 10,559 um2)
     - 11,732.8 um2
     - 9,311.8 um2 (-20.6%)
   * - Flops (scan flops)
     - 13,712 (13,708)
     - 11,359 (11,355)
   * - Flop area
     - 5,000.1 um2
     - 4,141.5 um2
   * - Clock gates
     - 153
     - 182
   * - Hold buffers
     - 1,875 (149.8 um2)
     - 1,272 (90.2 um2)
   * - Repair buffers, clock tree cells
     - 3,761 and 1,327
     - 3,940 and 947
   * - Synthesized cells
     - 66,418
     - 59,053
   * - Die
     - 227.664 x 151.2 um, 34,422.8 um2
     - 212.976 x 142.56 um, 30,361.9 um2 (-11.8%)
   * - Utilization, floorplan and routed
     - 52.0%, 57.5%
     - 52.0%, 57.0%
   * - Setup at SS, hold at FF (sign-off)
     - +25.9 ps, +8.8 ps
     - +36.5 ps, +8.1 ps
   * - Register skew at SS (own check), clock skew (sign-off)
     - 25.4 ps, not recorded
     - 20.2 ps, 20.3 ps
   * - Power on the workload (goal at most 67.82 mW)
     - 67.82 mW
     - 63.30 mW
   * - Idle ratio at SS, full load of the standard cells
     - 5.19%, about 20.2 mW
     - 5.11%, 16.15 mW
   * - Idle ratio at TT, full load
     - 2.90%, 24.93 mW
     - 2.69%, 19.93 mW
   * - Static IR drop
     - 0.74%
     - 0.54%
   * - Throughput of the workload
     - 961.8 pixels per 1,000 cycles
     - 961.8
   * - SLVT share
     - 0%
     - 0%
   * - Flat hand-off hold at FF, setup at SS
     - 4.72 ps, 19.3 ps (1.1's constraints)
     - 9.43 ps, 26.7 ps

.. list-table:: Cells and area by unit, routed (``make area-report``)
   :header-rows: 1

   * - Unit
     - 1.1 cells
     - 1.1 um2
     - 2.0 cells
     - 2.0 um2
   * - Register file
     - 2,445
     - 496.2
     - 2,361
     - 429.1
   * - Multiply-add pipes
     - 5,916
     - 933.8
     - 5,882
     - 838.4
   * - Solve reciprocal
     - 3,948
     - 587.6
     - 3,805
     - 518.0
   * - Pose port
     - 2,085
     - 377.3
     - 1,039
     - 251.4
   * - Rest of the solve engine
     - 5,617
     - 1,023.3
     - 4,123
     - 511.2
   * - Moment accumulator
     - 2,649
     - 557.8
     - 2,202
     - 387.5
   * - Homography buffer
     - 1,424
     - 252.5
     - 940
     - 185.3
   * - Footprint stage
     - 4,297
     - 765.4
     - 3,426
     - 589.1
   * - Texel cache
     - 9,910
     - 1,760.1
     - 8,042
     - 1,372.8
   * - Warp lane
     - 25,506
     - 3,829.9
     - 24,401
     - 3,223.6
   * - Configuration
     - 1,480
     - 291.7
     - 1,485
     - 278.2
   * - Resets and top (layout buffers of no unit)
     - 8,892
     - 857.3
     - 7,749
     - 727.3

The pose port, the solve engine's sequencer and the homography buffer lost
the most for their size (the output queue, the microcode word and the hold
multiplexers of the pose words). The warp lane lost 16% of its area but only
4% of its cells, since synthesis spent the slack that the narrower products
freed on faster multipliers. The configuration unit did not change.

Hold buffers by class (``make hold-classes``): 260 at SRAM inputs (bare
slack -11.2 ps, the SRAM's own hold time), 385 on scan links (bare +5.9 ps,
under the repair margins), 410 at ports (bare -26.4 ps on ``core_clk``) and
217 between registers. The HB delay cells account for most of the drop from
1.1, one cell where two or three buffers stood.

Hold at FF
----------

The first sign-off of a 2.0 layout (``build/trial/m4``, run as a copy of the
configuration pointed at that folder) read 0.5 ps of hold on
``scan_in[3]`` into the first flop of chain 3, where the flow read 4.6 ps.
The port budgets count from the register nearest the mean clock arrival, and
the flow, with both corners loaded, takes the register nearest the mean at
every corner while sign-off takes the one nearest the mean at FF. Sign-off
also derates the data path and reads no negative hold time. The port hold
stage (``flow/port_hold.tcl``) now times the routed layout at FF alone and
puts a delay cell in front of each register input behind an input port with
under 10 ps. On the 2.0 layout it found none under 10 ps, and sign-off read
8.1 ps of hold, on a cache-to-pixel-port path inside the block.

Hand-off views
--------------

``make handoff handoff-read handoff-compare`` passed with their bad cases. The
flat read of the handed-off netlist, SPEF and per-corner SDC, with the top's
``BUFx2`` drivers, gives hold of 9.43 ps at FF and setup of 26.71 ps at SS,
against sign-off's 8.1 and 36.5 ps. Both flat figures are those of the flow's
own final report on the same database (hold 9.4 ps in the port hold stage's
FF session, setup 26.7 ps), so the gap is the extraction: the hand-off SPEF
is the layout tool's, and sign-off extracts and derates on its own. The worst
flat input path has 12.22 ps of hold (``scan_in[5]`` into the pose port) and
80.42 ps of setup. The port budgets' reference is the mean clock arrival at
the port registers, recorded in each corner's SDC, so it no longer depends on
which register sits nearest the mean (run record "Reference of the hand-off
port budgets").

Release run
-----------

The release commit ``729ab38`` (tag ``v2.0``), from a clean checkout in an
empty build folder, with ``make -k signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=10``, rebuilt the same DEF (md5 ``ccab5626``) and gave the same
figures in 36 minutes, with the record check among the 28 (19 of 19 figures
within 2% of ``runs/signoff.csv``) and every own check and bad case passing::

   SIGNOFF PASS rpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in a checkout outside the working folder; in the
working folder it passed in every bench run (3 of 3 items). An earlier run of
the same flow and sources at ``435889c``, whose release note had lost its 2.0
section, gave the same result in 38 minutes.

What was not run
----------------

- The slope limit's directed mutants ran on the frozen RTL: 9 of 12 caught,
  and the three survivors are shown equivalent by ``make large-bound`` and
  ``make mark-bound``. They are not part of the sign-off run.
- The SRAM has only a typical view, so every slack, the power and the IR drop
  are estimates, as in 1.x.
- No run logs the output queue's margin at a row whose buffer is still read
  (an estimate of about 110 cycles at 32 tiles).
