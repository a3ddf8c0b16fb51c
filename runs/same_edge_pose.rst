The same-edge pose mend: new layouts of both grades
===================================================

After a core reset, a row-0 pose packet whose first word was taken at the same
core edge as the frame's first depth beat was dropped without ``POSE_ERR``, and
the engine then waited at row 0 for ever (review row J6). The pose port decides
on a word in the cycle after the edge that took it, and the post-reset wait
ended only at the edge after the one that put the ``depth_tuser`` beat into the
pin register. We end the wait already while the pin register holds that beat
(``58916b1``), and lay both grades out anew from that RTL with the 3.2
floorplan, pins, spares and flow. The port hold stage also pads the scan inputs
behind spare flops now (``9f1e8cf``). The layouts were built and signed off at
the tree of commit ``9f1e8cf``; no later commit changes an input of a layout
stage.

The RTL
-------

The mend is one line in the moment accumulator: ``depth_wait`` is
``depth_wait_q && !(pin_valid_q && pin_q.user)``. The register itself still
clears at the next edge, so nothing else that reads it moves.

The port rules bench has a new run, ``reset_same_edge``, written from the
interface and the fault's description. After a core reset alone it offers the
first depth beat and row 0's first pose word in the same cycle, checks that one
edge took both, and wants the frame exact with ``POSE_ERR`` 0, once with
``ENABLE`` 1 through the reset and once with ``ENABLE`` written 300 cycles after
the beat. A third trial sends a decoy row-0 packet whose first word is taken one
edge before the beat, with its translation 1/64 m off, which must be dropped
whole. The run goes at two pipes and 941 ps, two pipes and 800 ps, and three
pipes and 800 ps. ``make ports-bench`` passed all eight runs in about 20 s, and
the two new wrong copies fail at every configuration::

   reset_same_edge.patch (the wait ends one edge late, as before the mend):
   BENCH FAIL: ENABLE 1 at the reset, 2 pipes at 0.941 ns: frame 0 incomplete,
   0 of 2048 pixels out within 10000 cycles of the first beat, POSE_ERR 0,
   first beat and row 0's first pose word taken at the same edge (2 failed checks)

   reset_same_edge_early.patch (the wait ends one edge early):
   BENCH FAIL: decoy one edge before the first beat, 2 pipes at 0.941 ns: frame 0
   not exact (2030 mismatching pixels), ... POSE_ERR 1, decoy's first word taken
   one edge before the first beat (1 failed checks)

The late copy is release 3.2's RTL byte for byte. The snapshot-write case patch
was redone on the new lines with the same wrong change and still fails with its
message. With the mend:

- ``make moment-acc pose-port`` passed with all their wrong copies failing.
- ``python3 -m unittest discover -s model/tests``: 76 tests passed.
- ``make workload-latency``: 999.3 pixels per 1,000 cycles at the 64- and
  76-cycle round trips.
- The sign-off bench, coverage and mutants below ran on this RTL.

The layouts
-----------

``make final GRADE=rpu`` and ``GRADE=rpu_fast`` ran side by side at four
threads, about 3 minutes each. The first sign-off of ``rpu`` failed hold at FF
by 0.14 ps, on one endpoint in both modes::

   fail hold/func/FF: -0.000138 ns (at least 0), spare_u_solve_u_pipe1_5_SDFHx1_1/QN
        to u_solve.g_pipe[1].g_on.u_pipe.product2_q[8]$_DFF_P_/SI; 1 of 23642 endpoints miss

Four of ``rpu``'s five worst hold paths and all five of ``rpu_fast``'s ran
from a spare flop's ``QN`` into the scan input of the next flop on its chain,
at -0.1 to +5.8 ps. The spare
flops are dont_touch from the clock tree stage on, so the repairs never pad
those paths, and their slack is what placement gives. The port hold stage, an
ECO on the routed layout that already pads the register inputs behind input
ports to 10 ps at FF, now does the same for register inputs behind spare flops.
It put 19 delay cells into ``rpu`` and 20 into ``rpu_fast``, and only the
stages from it on ran again. ``rpu_fast``'s first layout had passed sign-off
(hold +2.9 ps), and both were signed off again on the second layouts.

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu`` first
     - ``rpu`` second
     - ``rpu_fast`` first
     - ``rpu_fast`` second
   * - Setup at SS / hold at FF (flow)
     - +14.8 / +0.3 ps
     - +14.8 / +7.6 ps
     - +13.9 / +2.7 ps
     - +13.9 / +10.4 ps
   * - Hold at FF (sign-off)
     - -0.14 ps
     - +5.4 ps
     - +2.9 ps
     - +10.1 ps
   * - Synthesized cells
     - 58,133
     - 58,133
     - 59,690
     - 59,690
   * - DEF md5
     - ``557921be``
     - ``879e921a``
     - ``9795ec67``
     - ``139d0178``

``rpu``'s worst hold is now +5.4 ps, from a slot register of cache bank 2's
fill queue into the SRAM's inputs; the SRAM has a typical view only.

Sign-off
--------

``make -k signoff-grade GRADE=<grade> SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``
ran for both grades side by side and renewed their rows of
``runs/signoff.csv``::

   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu`` 3.2
     - ``rpu`` now
     - ``rpu_fast`` 3.2
     - ``rpu_fast`` now
   * - Setup at SS
     - +25.0 ps
     - +24.7 ps
     - +22.1 ps
     - +21.2 ps
   * - Hold at FF
     - +2.8 ps
     - +5.4 ps
     - +8.3 ps
     - +10.1 ps
   * - Scan shift, setup at SS
     - +6.98 ns
     - +7.02 ns
     - +7.08 ns
     - +7.07 ns
   * - Placed cells (goal)
     - 69,319 (70,522)
     - 69,166 (70,522)
     - 71,845 (75,770)
     - 69,692 (75,770)
   * - Standard-cell area (goal)
     - 9,645.4 um2
     - 9,667.3 um2 (10,853)
     - 9,810.9 um2
     - 9,653.2 um2 (10,537)
   * - Power on the workload (goal)
     - 64.70 mW
     - 64.03 mW (67.82)
     - 72.08 mW
     - 71.75 mW (78.2)
   * - IR drop, worst rail
     - 0.50%
     - 0.56%
     - 0.61%
     - 1.47%
   * - Mutants, all / control
     - 93.3% / 100%
     - 93.3% / 100%
     - 93.3% / 100%
     - 93.3% / 100%
   * - Coverage, lines / branches
     - 98.0% / 95.8%
     - 98.0% / 95.8%
     - 98.0% / 95.8%
     - 98.0% / 95.8%
   * - Bench
     - 999.3, 29,225 cycles
     - 999.3, 29,225 cycles
     - 999.3, 29,225 cycles
     - 999.3, 29,225 cycles

``rpu_fast``'s worst rail is VSS at 10.3 mV, at a clock tap next to the cache
SRAMs, within the 2% limit.

Own checks
----------

The same make calls ran every own check of both grades. All passed with their
bad cases except the comparison of the hand-off timing models with the block's
own timing, which failed on one arc in each grade and corner:

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu``
     - ``rpu_fast``
   * - ``pose_valid`` hold, model / block at SS
     - 229.99 / 225.28 ps (+4.71)
     - 216.59 / 211.95 ps (+4.64)
   * - The same at FF
     - 147.66 / 145.10 ps (+2.56)
     - 144.43 / 141.67 ps (+2.76)

Every other port arc agrees within 0.9 ps, and ``pose_valid``'s setup arc
within 0.15 ps. Of the compared inputs, ``pose_valid``'s shortest path has the
most wire in both grades. In ``rpu`` its input buffer at the west edge drives
the pose port's registers about 100 um away, with 10.0 ps of wire delay at SS,
where every other compared input has under 3 ps. In ``rpu_fast`` its port net
carries 2.0 fF against 0.4 to 0.6 fF on the others, and 5.2 ps of wire follows
the input buffer. In ``rpu`` at an input slew of 10 ps the block needs 225.5 ps
of hold and the model's table gives 230.3. As a trial, not kept, we wrote an
SDF from the same session and a model from a session that read it: that model
and the block's timing on the SDF both give 228.85 ps, 3.6 ps above the
block's timing on the parasitics. On the parasitics the wire's slew grows from
63.7 ps at the buffer to 69.8 ps at the OR gate. So the arc depends on how the
wire reaches the gate, and the model writer's reading of the parasitics gives
more than the block's timing. The model asks for more hold than the block
needs, so a top that meets it meets the block's. That the wire is the cause
is an inference from these paths; we did not change the layout to hide it.
The check stays as it is and fails.

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu``
     - ``rpu_fast``
   * - Scan shift
     - 16 chains, 11,517 flops
     - 16 chains, 11,517 flops
   * - Idle ratio, TT / SS
     - 5.43% / 7.77%
     - 6.63% / 11.67%
   * - SLVT share
     - 0% of 69,011
     - 22.8%, 15,870 of 69,537
   * - Leakage at SS
     - 273.8 uW
     - 761.9 uW
   * - Register skew at SS, ``core_clk`` / ``hclk``
     - 25.6 / 1.9 ps
     - 25.8 / 2.6 ps
   * - Hold buffers
     - 1,122
     - 1,561

The four-state reset check on the RTL and the netlist, the hand-off views and
their reads, the clock trim case, the hold classes and the spares check passed
for both grades. ``make handoff-pins handoff-pins-case`` found the two new
abstracts equal pin for pin and turned down the moved-pin copy.
``python3 scripts/lef_pins.py`` found each equal to its grade's 3.2 abstract
from the release run's build, whose ``rpu`` DEF was the recorded
``83498e18``::

   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 0 differences, antenna figures differ on 0 pins
   pass  the two abstracts have the same outline and the same pins

CI (``.ci/run`` with an empty HOME) passed its 20 steps on a clean clone of
``4f6c00d`` in 9.7 minutes, with ``make ports-bench`` among them.

What was not run or is open
---------------------------

- The hand-off model's ``pose_valid`` hold arc is 4.6 to 4.7 ps above the
  block's at SS, and 2.6 to 2.8 ps at FF, beyond the comparison's 2 ps.
- No release run from a clean checkout was made, and no tag was set.
- The new run tries the drop side only with ``ENABLE`` 1, with a decoy exactly
  one edge early, one reset phase and one frame, in RTL simulation.
- The other open items of release 3.2 stand, but for ``rpu``'s hold, which is
  now +5.4 ps.
