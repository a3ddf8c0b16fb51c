Sign-off on the fixed outline
=============================

This layout missed the project's own register skew target. The next layout,
which meets it, and its sign-off are in ``runs/release_signoff.rst``.

After the hold repair at its causes (``runs/hold_repair.rst``) and the RTL
changes after freeze (``runs/rtl_after_freeze.rst``), the block was built
again from a clean checkout of ``7f276b6``, in an empty build folder, with
``make final`` and then ``make -k signoff SIGNOFF_FLAGS=--record``. The layout
now sits in the frozen die and core boxes of the layout settings, and the
specification's limits carry the outline as a goal (die area at most
34,423 um2). The flow took 4 minutes and the sign-off command 36 minutes at
``-j 4``::

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=67228 die_area_um2=34423 core_area_um2=32805 cell_area_um2=11747
            wire_length_um=5.0413e+05 power_mw=67.838 period_ns=0.941 setup_slack_ns=0.023982
            hold_slack_ns=0.010022 ...

From its ``report.json``: 74,154 placed cells, routed utilization 57.6%, IR
drop 0.66%, clock skew 35.6 ps, insertion 362 ps, clock slew 30.9 ps, port
skew 9.5 ps, shift-mode setup 7.04 ns and hold 10.0 ps at FF, coverage 98.0%
of lines and 95.8% of branches, mutants 96.7% and 100% in control logic, DRC
and router violations 0.

The record check is not applicable because this run wrote
``runs/signoff.csv``.

Own checks
----------

The project's own checks of the same layout ran in the same make. All but one
passed, and each of their bad cases was turned down::

   scan shift: 16 chains, 13702 flops, pass
   xprop rtl: pass
   xprop netlist: pass
   idle_ratio_pct 2.89 (idle 0.7210 mW over full load 24.9670 mW, standard cells only, TT)
   idle_ratio_pct 5.25 (idle 1.0615 mW over full load 20.2191 mW, standard cells only, SS)
   pass  SLVT 0.0% of cells, 0 of 74134 (at most 35%)
   FAIL  core_clk at SS: skew 36.8 ps over 13463 registers, 368.4 to 405.1 ps (at most 30 ps)
   pass  hclk at SS: skew 2.1 ps over 243 registers, 91.6 to 93.7 ps (at most 30 ps)
   floorplan check: 0 failed
   handoff compare slow: 0 failed (port arcs within 2 ps)
   handoff compare fast: 0 failed (port arcs within 2 ps)

The register skew is the miss. The latest registers are the cache's
fill-queue slots and AXI read registers, behind their own clock gates two
levels below the fetch gate (``u_cg_fetch``), at up to 405 ps, and the
earliest are at 368 ps. The same flow without the SRAM clock buffers hung
higher in the tree gave 31.0 ps (a layout built in a scratch folder from the
same commit with that step left out), and a tree bound of 20 ps in place of
30 gave the same layout. The tree builder balances gated branches coarsely,
so the next step is to build the gated cache branches as their own clock nets
and balance them against the rest, which needs a new layout and a new
sign-off run.

The hand-off netlist and SPEF timed flat in ``handoff-read`` give 0.86 ps of
hold at FF, against sign-off's 10.0 ps. That read uses the layout tool's own
extraction, which is the SPEF handed off, and sign-off extracts with its own
rules. A top that times the block flat with that SPEF sees that margin.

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
     - 24.0
     - warp lane, primary reciprocal
     - the same
   * - setup
     - 29.5
     - warp lane, secondary reciprocal
     - the same
   * - setup
     - 29.9
     - warp lane, primary reciprocal
     - the same
   * - setup
     - 36.2
     - warp lane, secondary reciprocal
     - the same
   * - setup
     - 36.4
     - warp lane, primary reciprocal
     - the same
   * - hold
     - 10.0
     - warp lane, primary projection
     - warp lane, seam blend
   * - hold
     - 10.5
     - footprint stage
     - footprint stage
   * - hold
     - 10.6
     - texel cache, bank 1 fill queue
     - texel cache, bank 0 fill queue
   * - hold
     - 11.0
     - warp lane, stage 2 control
     - warp lane, secondary projection
   * - hold
     - 11.4
     - warp lane, primary reciprocal
     - texel cache, tag 4

Every setup path in the list is the reciprocal's Newton step in the warp
lane (``dd_delta_3`` to ``yd_4`` and ``y0_1`` to ``wy_low_2``): a product of
full-adder compressors and a carry-propagate add in one stage, launched from
a register two clock gates deep. The stage is what limits the clock, and the
next thing to move is a compressor level into the stage before it. The hold
paths are register to register between neighbouring stages, each padded by
the repair to its 14 ps margin at global route and left at 10 to 11 ps by
detailed routing and extraction. The worst ``hclk`` hold paths are the AHB
inputs (``haddr``, ``hwdata``) at 14.4 to 15.1 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (``runs/final_signoff.rst``)
     - This run
   * - Hold buffers (tree and global route)
     - 7,052
     - 1,904
   * - Placed cells
     - 79,287
     - 74,154
   * - Routed utilization
     - 58.9%
     - 57.6%
   * - Setup at SS
     - +29.6 ps
     - +24.0 ps
   * - Hold at FF
     - +7.5 ps
     - +10.0 ps
   * - Power on the workload
     - 68.3 mW
     - 67.8 mW
   * - Idle ratio at TT / SS
     - 3.11% / not run
     - 2.89% / 5.25%
   * - Register skew of ``core_clk`` at SS
     - 23.1 ps
     - 36.8 ps

Setup lost 5.6 ps against the frozen layout. The worst path is the same
reciprocal stage, and the placement changed with the RTL and the smaller hold
repair, so we have not split the difference between them.

Misses by class
---------------

Setup, hold, electrical, routing, DRC, LVS, IR, power, idle, SLVT and the
outline goal all pass. The one miss is a target of the project's own: the
register skew of ``core_clk`` at SS (36.8 ps against 30 ps), which stands in
``signoff/pending`` with its cause.

Release run
-----------

The release commit ``acaf261`` (tag ``v1.0``) was built again from a clean
checkout with ``make final``, which gave the same DEF as the run above, and
judged with ``make signoff-command SIGNOFF_FLAGS=--release`` while ``make -k
own-checks`` ran beside it::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.023982 hold_slack_ns=0.010022 power_mw=67.838 ...

At the release the second bench does not count, so the accumulator's clock
gate mutant survives there with the equivalent alpha bit, and both bars are
still met. The own checks gave the same lines as above: all pass but the
register skew, and every bad case, those of the hand-off views included, was
turned down. ``.ci/run`` with an empty home folder, from a clean checkout of
``17c6982``, passed its eight steps.

What was not checked in full
----------------------------

* DRC ran on a sample of the die's windows, and the SRAM is a black box in
  DRC and LVS. Every slack and power figure through the SRAM rests on its
  typical view.
* The sign-off command's ``rtl`` check leaves 799 of 41,984 register bits to
  random simulation (``runs/equivalence.rst``).
* IR drop is fed at the M9 pin shapes, and glitch power is not counted.
