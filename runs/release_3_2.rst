Release 3.2: new layouts with the port mends
============================================

Release 3.2 carries ``STATUS.H_SAT`` (Release 3.2: the homography saturation
flag) and five mends at the block's ports (review rows J1 to J5) in the RTL,
and both grades are laid out anew from it with the 3.1 floorplan, pins, spare
cells and flow. This record holds the RTL checks, the layouts and their
sign-off, and the release run from a clean checkout of ``f1c7c96``
(``v3.2``). The layouts were built and ``rpu`` signed off at commit
``24cddf8``; ``rpu_fast``'s second sign-off ran with the configuration fix
of ``473cb67``. No later commit changes an input of a
layout stage.

How the release came to be made from the RTL
--------------------------------------------

``H_SAT`` was first made in metal on the spares of the routed 3.1 layouts,
and both ECO layouts gave SIGNOFF PASS (run record "Release 3.2: the H_SAT
fix in metal", at ``fd79340``). Five faults at the ports were then shown in
simulation, present in 3.1 as well. One needs a wider count (J4), one adds a
register and moves the snapshot request (J2), and three gate output ports
(J5), so the RTL took the H_SAT patch and the mends, and the ECO stage left
the build; it runs at ``c812ca3``.

The RTL
-------

The H_SAT patch went into the RTL, model and own cases whole. Its hunks on
the locked bench and case notes became ``tb/h_sat_checks.patch``, which
``make bench-copy`` applies to a copy that both sign-off configurations read.
On that RTL the sign-off command's lock, design and bench checks passed, 16
of 16 runs at 999.3 pixels per 1,000 cycles.

The five mends are one commit each. The port rules bench
(``tb/ports/rpu_ports_tb.sv``) was written from the interface document and
the fault descriptions, apart from the mends, and each of its five runs failed
on the RTL before them:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure before the mend
   * - ``late_enable``
     - after power-up: 0 of 2048 pixels of frame 0 left within 10000 cycles
       of ENABLE, with row 0's packet sent once, after the first beat was
       taken
   * - ``snapshot_write``
     - frame B read 128 texel block rows from the SRC_BASE 0108d100 written
       6 hclk cycles after its first beat was taken; the write took 0 wait
       states
   * - ``pose_timeout``
     - offset 65680: row 1 used its own late packet (frame exact, nothing
       dropped at the next row 0) and POSE_ERR reads 1
   * - ``busy_four_frames``
     - STATUS.BUSY read 0 on 200 of 200 back-to-back reads after three frames
       had left, while frame 4 was in progress with 4 of its 16 beats taken
   * - ``reset_entry``
     - depth_tready 1, pose_ready 1, tex_rready 1 between the second and
       third edges, with the core reset asserted inside; transfers at the
       third edge: depth, pose (16 failed checks)

On the mended RTL ``make ports-bench`` passes all five runs in about 7 s, and
runs each again on a copy with its cause put back (``tests/cases/ports``),
where each fails with the message above. With the mends:

- ``make -C tb moment-acc moment-acc-cases pose-port pose-port-cases``
  passed. Four case patches were redone against the new lines with the same
  wrong change, and all nine wrong copies still fail with their messages.
- The configuration unit bench passed (3,951 transfers, 0 errors) once its
  ``h_sat`` input was tied low.
- ``python3 -m unittest discover -s model/tests``: 76 tests passed.
- ``make -j4 h-sat-mutants``: 13 of 14 caught, ``channel_without_core_reset``
  survives as before. ``make h-sat-mutants-case`` and
  ``make slope-mutants-case`` passed on the shared run loop.
- ``make workload-latency`` gave 999.3 pixels per 1,000 cycles at the 64- and
  76-cycle round trips, and ``make stride-bits`` and its case passed.

From the edge that takes a frame's first beat, the snapshot request now
leaves the core at the next core edge and is seen in ``hclk`` 2 to 3
``hclk`` cycles later. Before, it left 3 core cycles after the beat with an
idle engine, and as late as the engine drained the moment FIFO otherwise. An
edge-level count over every ``hclk`` phase (a scratch model, not kept), with every synchronizer taking
its third edge and the request waiting behind the previous frame's
handshake, gives at most 27 core cycles to the commit at 941 ps and 32 at
800 ps. That meets the interface's 32, at its limit in the ``rpu_fast``
case; the old design gave the same 32 there. In a scratch simulation the
commit came 17 to 19 core edges after the beat.

At reset entry, with ``core_rst_n`` falling between edges 0 and 1, the core
reset is asserted inside from edge 2. ``depth_tready``, ``pose_ready`` and
``tex_rready`` are now 0 from edge 2, one edge earlier than before.
``pix_tvalid`` and ``tex_arvalid`` are 0 from edge 3, as before.

The open-frame count covers the most frames that can be inside the block at
once, nine: one waiting for the engine to take its snapshot, one in the
engine, one in each row buffer, one on each of the four pin slots and one
with only pixels left. The count has four bits. A scratch probe bench, not
kept, with one-tile frames and the pixel port held reached six frames open.

The layouts
-----------

``make final GRADE=rpu`` and ``GRADE=rpu_fast`` ran side by side at four
threads, about 5 minutes each. A second build in another folder gave the
same DEFs. A trial of the RTL with ``H_SAT`` and without the mends had given
+15.9 and +2.7 ps of setup in the flow's timing. Its ``rpu_fast`` worst path
ran from ``tex_arready`` into the read master's address register, unrelated
to either change. The flow's final report:

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu`` 3.1
     - ``rpu`` 3.2
     - ``rpu_fast`` 3.1
     - ``rpu_fast`` 3.2
   * - Setup at SS (flow)
     - +17.1 ps
     - +20.3 ps
     - +16.3 ps
     - +16.3 ps
   * - Hold at FF (flow)
     - +7.2 ps
     - +1.2 ps
     - +8.6 ps
     - +8.0 ps
   * - Synthesized cells
     - 57,796
     - 58,093
     - 59,351
     - 61,616
   * - DEF md5
     - ``2a6f8fa9``
     - ``83498e18``
     - ``4e67d8a9``
     - ``cd9f4046``

``rpu_fast``'s netlist has 2,265 more cells than 3.1's, although the RTL
changes add about 25 cells and 3 registers and ``rpu``'s netlist grew by
297. Its placed cells stay 3,925 under the goal.

Sign-off
--------

``make -k signoff-grade GRADE=rpu SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``
and the same for ``rpu_fast`` ran side by side. ``rpu`` gave SIGNOFF PASS with
28 checks. ``rpu_fast`` failed its power, IR and goals checks, because its
``[power]`` workload still named the run ``test=workload``. The bench copy's
runs are named with their case root (``test=workload,cases=cases``), so no
run matched. The configuration now gives the workload's plusargs with the
copy's case root. A second whole run of ``make GRADE=rpu_fast signoff-command
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` gave SIGNOFF PASS with 28 checks and
renewed the grade's rows of ``runs/signoff.csv``::

   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu`` 3.1
     - ``rpu`` 3.2
     - ``rpu_fast`` 3.1
     - ``rpu_fast`` 3.2
   * - Setup at SS
     - +25.7 ps
     - +25.0 ps
     - +22.4 ps
     - +22.1 ps
   * - Hold at FF
     - +6.4 ps
     - +2.8 ps
     - +9.3 ps
     - +8.3 ps
   * - Scan shift, setup at SS
     - +6.99 ns
     - +6.98 ns
     - +7.05 ns
     - +7.08 ns
   * - Placed cells (goal)
     - 68,615 (70,522)
     - 69,319 (70,522)
     - 69,418 (75,770)
     - 71,845 (75,770)
   * - Standard-cell area (goal)
     - 9,621.9 um2
     - 9,645.4 um2 (10,852.86)
     - 9,643.4 um2
     - 9,810.9 um2 (10,536.86)
   * - Power on the workload (goal)
     - 64.43 mW
     - 64.70 mW (67.82)
     - 71.25 mW
     - 72.08 mW (78.2)
   * - IR drop, worst rail
     - 0.73%
     - 0.50%
     - 0.53%
     - 0.61%
   * - Mutants, all / control
     - 
     - 93.3% / 100%
     - 
     - 93.3% / 100%
   * - Coverage, lines / branches
     - 
     - 98.0% / 95.8%
     - 
     - 98.0% / 95.8%
   * - Bench
     - 999.3
     - 999.3, 29,225 cycles
     - 999.3
     - 999.3, 29,225 cycles

The bench runs, coverage, mutants and gate-level runs read the bench copy, so
every flag check of the locked bench also checks ``H_SAT``.

Own checks
----------

Every own check of both grades passed in the same make calls, each with its
bad cases. ``rpu_fast``'s make call ended in error only for its first
``signoff-command``.

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu`` 3.2
     - ``rpu_fast`` 3.2
   * - Scan shift
     - 16 chains, 11,517 flops
     - 16 chains, 11,517 flops
   * - Idle ratio, TT / SS
     - 5.87% / 8.11%
     - 5.57% / 10.30%
   * - SLVT share
     - 0% of 69,164
     - 17.6%, 12,629 of 71,690
   * - Leakage at SS
     - 270.9 uW
     - 703.7 uW
   * - Register skew at SS, ``core_clk`` / ``hclk``
     - 25.7 / 2.0 ps
     - 24.8 / 2.1 ps
   * - Hold buffers
     - 1,301
     - 1,617

The four-state reset check on the RTL and the netlist, the hand-off views,
their reads and the comparison of their port arcs (within 2 ps), the clock
trim case, the hold classes and the spares check (0 failed, and its ECO
mode's cases) passed for both grades.

In ``rpu`` the tightest hold paths at FF, +2.8 to +4.3 ps, run from spare
flops' ``QN`` into the scan input of the next flop on their chain
(``spare_u_solve_u_pipe1_1_SDFHx1_1`` into a multiplier register of pipe 1).
Hold is met with the 8 ps hold uncertainty in. The margin is the smallest of
any release so far.

Abstracts
---------

``make handoff-pins handoff-pins-case`` found the two 3.2 abstracts equal pin
for pin and turned down the moved-pin copy. ``python3 scripts/lef_pins.py``
compared the ``rpu`` 3.2 abstract with the 3.1 abstract of a build of
``5df4582`` (``v3.1``) on this machine. That build gave the recorded 3.1
DEF, md5 ``2a6f8fa9``::

   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 0 differences, antenna figures differ on 0 pins
   pass  the two abstracts have the same outline and the same pins

Release run
-----------

The release commit is ``f1c7c96``, tagged ``v3.2``. A clean clone of it,
with an empty build folder, ran both grades side by side. Each ran
``make -k GRADE=<grade> BUILD_DIR=build/<grade> signoff-grade
SIGNOFF_FLAGS=--release SIGNOFF_CORES=6 PNR_THREADS=4``, after one
``make bench-copy``, and then ``make handoff-pins handoff-pins-case``. Both
layouts were rebuilt to the DEFs above (``83498e18`` and ``cd9f4046``), and
the sign-off command matched every recorded figure::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two make calls took 61 and 62 minutes and ended with exit 0. Every own
check of both grades passed again with the figures of the tables above, each
with its bad cases, and the pin comparison read::

   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 0 differences, antenna figures differ on 0 pins
   pass  the two abstracts have the same outline and the same pins

with its moved-pin case turned down as it must be.

CI (``.ci/run`` with an empty HOME) passed its 20 steps on a clean clone of
``f1c7c96`` in 8.3 minutes, before the release run.

What was not run or is open
---------------------------

- ``rpu``'s hold margin at FF is +2.8 ps.
- ``channel_without_core_reset`` survives the H_SAT directed mutants: an
  event at a core reset may be lost or kept by the interface's rules.
- The nine-frame bound of the open-frame count rests on reading the RTL;
  simulation reached six.
- The 32-cycle snapshot bound is met exactly in ``rpu_fast``'s worst count,
  by an edge-level count, not by simulation of every phase.
