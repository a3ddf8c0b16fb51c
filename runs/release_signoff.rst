Sign-off with the register skew met
===================================

The layout of ``7f276b6`` signed off but missed one target of the project's
own, 30 ps of register skew at SS (36.8 ps). Commit ``9c3cba1`` fixes that in
the tree stage and with a clock trim after detailed routing. The block was
built again from a clean checkout of ``9c3cba1``, in an empty build folder,
with ``make final`` and then ``make -k signoff SIGNOFF_FLAGS=--record``. The
flow took 2 minutes and the sign-off command 35 minutes at ``-j 4``.

Register skew
-------------

The project holds the registers of each clock to 30 ps of skew at SS, a
target of its own beside the sign-off command's clock checks. The layout of
``7f276b6`` missed it with 36.8 ps over the 13,463 registers of ``core_clk``
(368.4 to 405.1 ps). We traced the arrivals through the tree stage with a
copy of ``flow/cts.tcl`` that prints the registers' spread after each step, on
placed wire estimates at SS (the copy is not kept):

.. list-table::
   :header-rows: 1

   * - After
     - ``7f276b6``
     - ``9c3cba1``
   * - The tree builder
     - 24.7 ps
     - 24.7 ps
   * - A clock buffer of its own beside each SRAM
     - 34.8 ps
     - 24.7 ps
   * - Those buffers moved up the tree, nearer their writers
     - 39.5 ps
     - 25.2 ps
   * - Repair
     - 40.0 ps
     - 25.6 ps

The tree was balanced to begin with. The SRAM clock buffers were wired
straight onto tree nets, and the wire out to each SRAM with the buffer's
input made the registers below those nets later: the latest register went
from 425.0 to 439.8 ps in the placed estimate. Each SRAM buffer now hangs
on a tap, a BUFx4 placed beside the driver of the net that feeds it, so that
the net sees one small input. The re-level moves the tap, and may now go four
levels up to make up for the tap's own delay. The SRAMs still come within
-3.9 to +8.7 ps of the mean of the registers that write them (the tree
stage's log, before: -15.1 to +10.6 ps), and the hold buffers went from
1,904 to 1,869 (``make hold-classes``).

Routing then spread the registers to 31.2 ps (368.8 to 399.9 ps in the
flow's own extraction). Per register, the routed arrival differed from the
placed estimate by 2.8 ps (one standard deviation) and by up to 11 ps, so
the last few picoseconds can only be judged on the routed layout. A new stage
after detailed routing, ``5_3_clock_trim`` (``flow/clock_trim.tcl``), times
the routed layout on extracted wires and gives the leaf buffers of registers
more than 26 ps ahead of the latest the RVT twin of the same cell. The two
share outline, pins and obstructions, so no wire changes. A swap that would
make a register later than the latest is taken back, and the stage stops if
setup or hold is left missed (its bad case, ``make clock-trim-case``, runs a
floor of 1,000 ps). On this layout it swapped 17 BUFx8 leaf buffers and
took none back. They clock 336 registers, 264 below the fetch gate (texel
cache, homography buffer, footprint stage) and 72 below the warp gate::

   clock trim: core_clk at SS, 13463 registers at 368.8 to 400.0 ps, skew 31.2 ps
   clock trim, round 1: 17 buffers tried, registers at 374.6 to 400.0 ps, skew 25.3 ps
   clock trim: setup at slow, worst 19.3 ps, total 0.0 ps
   clock trim: hold at fast, worst 10.1 ps, total 0.0 ps

The layout tool's own repair of a routed tree was tried first on the routed
layout of ``7f276b6``. It reached 35.0 ps, while setup fell to 14.9 ps and
hold to 2.8 ps, so it is not used.

Sign-off
--------

::

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=67228 die_area_um2=34423 core_area_um2=32805 cell_area_um2=11722
            wire_length_um=4.9682e+05 power_mw=67.802 period_ns=0.941 setup_slack_ns=0.025888
            hold_slack_ns=0.008768 ...

From its ``report.json``: 74,073 placed cells, routed utilization 57.5%, IR
drop 0.74% (5.2 mV), clock skew 28.8 ps, insertion 360 ps, clock slew
31.4 ps, port skew 8.7 ps, shift-mode setup 7.04 ns and hold 8.8 ps at FF,
coverage 98.0% of lines and 95.8% of branches, mutants 96.7% and 100% in
control logic, DRC and router violations 0. The ``rtl`` check left 804 of
41,987 register bits to random simulation. The record check is not
applicable because this run wrote ``runs/signoff.csv``. The project's own
equivalence proof of the final netlist (``make equiv-final``, on the same
layout built in a scratch folder) proved 1,327 of 1,327 compare points.

Own checks
----------

Every own check passed in the same make, and each bad case was turned down
(the trim's among them)::

   scan shift: 16 chains, 13702 flops, pass
   xprop rtl: pass
   xprop netlist: pass
   idle_ratio_pct 2.90 (idle 0.7217 mW over full load 24.9269 mW, standard cells only, TT)
   idle_ratio_pct 5.18 (idle 1.0445 mW over full load 20.1671 mW, standard cells only, SS)
   floorplan check: 0 failed
   pass  SLVT 0.0% of cells, 0 of 74053 (at most 35%)
   pass  core_clk at SS: skew 25.3 ps over 13463 registers, 374.6 to 399.9 ps (at most 30 ps)
   pass  hclk at SS: skew 2.1 ps over 243 registers, 91.8 to 93.9 ps (at most 30 ps)
   Error: clock_trim.tcl, 141 clock trim leaves setup at slow at 19.3 ps, under 1000.0 ps
   handoff compare slow: 0 failed (port arcs within 2 ps)
   handoff compare fast: 0 failed (port arcs within 2 ps)

The hand-off netlist and SPEF timed flat (``handoff-read``) give 19.29 ps of
setup at SS and 1.39 ps of hold at FF, against sign-off's 25.9 and 8.8 ps.
That read uses the layout tool's own extraction, which is the SPEF handed
off, so a top that times the block flat with it sees the smaller margin.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of ``core_clk``, from
the sign-off command's reports, listed by ``scripts/worst_paths.py``:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start unit
     - End unit
   * - setup
     - 25.9
     - warp lane, stage 7 control
     - warp lane, seam blend
   * - setup
     - 26.6
     - solve engine, reciprocal
     - the same
   * - setup
     - 27.2
     - solve engine, pipe 1 multiplier
     - the same
   * - setup
     - 27.3
     - warp lane, bilinear filter
     - the same
   * - setup
     - 29.7
     - solve engine, reciprocal
     - the same
   * - hold
     - 8.8
     - warp lane, primary projection
     - footprint stage (scan input)
   * - hold
     - 9.6
     - port ``tex_arready``
     - texel cache, AXI read
   * - hold
     - 9.7
     - texel cache
     - warp lane, secondary projection
   * - hold
     - 10.5
     - port ``tex_arready``
     - texel cache, AXI read
   * - hold
     - 10.7
     - texel cache
     - warp lane, seam blend

The setup paths now sit within 4 ps of each other in four units, each a
one-cycle product or sum. The warp lane's reciprocal step, which limited the
layout of ``7f276b6`` at 24.0 ps, is no longer among the five. The worst hold
path ends on the scan input of ``u_foot.prefetch_base_q[15]``, one of the
registers whose leaf the trim made later. The worst ``hclk`` hold paths are
the AHB inputs (``haddr``, ``hwdata``) at 14.4 to 15.4 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``7f276b6`` (``runs/outline_signoff.rst``)
     - ``9c3cba1``
   * - Register skew of ``core_clk`` at SS (own check)
     - 36.8 ps
     - 25.3 ps
   * - Clock skew, insertion, slew (sign-off)
     - 35.6 ps, 362 ps, 30.9 ps
     - 28.8 ps, 360 ps, 31.4 ps
   * - Setup at SS
     - +24.0 ps
     - +25.9 ps
   * - Hold at FF
     - +10.0 ps
     - +8.8 ps
   * - Hold buffers
     - 1,904
     - 1,869
   * - Placed cells
     - 74,154
     - 74,073
   * - Routed utilization
     - 57.6%
     - 57.5%
   * - Power on the workload
     - 67.8 mW
     - 67.8 mW
   * - IR drop
     - 0.66%
     - 0.74%
   * - Idle ratio at TT / SS
     - 2.89% / 5.25%
     - 2.90% / 5.18%

Release run
-----------

The release commit ``a6a9f1a`` (tag ``v1.0``), which changes no design, flow
or constraint file after ``9c3cba1``, was built again from a clean checkout
with ``make final``, which gave the same DEF, and judged with ``make -k
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.025888 hold_slack_ns=0.008768 power_mw=67.802 ...

The own checks gave the same lines as above, every bad case was turned down,
and both make calls ended with status 0. At the release the second bench does
not count, so the accumulator's clock gate mutant survives there with the
equivalent alpha bit, and both bars are still met. ``.ci/run`` with an empty
home folder, from a clean checkout of ``fb87f83``, passed its eight steps.

Misses by class
---------------

Setup, hold, electrical, routing, DRC, LVS, IR, power, idle, SLVT, the
outline goal and the project's own targets all pass. ``signoff/pending`` is
empty.

What was not checked in full
----------------------------

* DRC ran on a sample of the die's windows, and the SRAM is a black box in
  DRC and LVS. Every slack and power figure through the SRAM rests on its
  typical view, so those figures are estimates.
* The sign-off command's ``rtl`` check leaves 804 of 41,987 register bits to
  random simulation (``runs/equivalence.rst`` groups those of an earlier run
  by unit).
* IR drop is fed at the M9 pin shapes, and glitch power is not counted.
