Release 3.0: the two grades of the 3.0 RTL
==========================================

Release 3.0 adds the 800 ps grade ``rpu_fast`` of the 2.0 design (specification,
Release 3.0: the 1.25 GHz speed grade). This record holds the runs that
decided it so far. The release run of both grades from a clean checkout has
not been made, and ``v3.0`` is not tagged.

The trials
----------

The specification's section gives the first two trials in full: the 2.0 RTL
and flow at 800 ps (setup -40.1 ps on ``pose_valid`` into the solve engine's
root clock gate and -8.3 ps on 17 ends of the warp reciprocal, hold +8.7 ps),
and the second trial with SLVT in repair and the leakage recovery (only the
pose path missed, -18.6 ps). The pose port change and the 20 bursts followed,
and both grades were then built from one commit.

The layouts of the 3.0 RTL
--------------------------

``make final GRADE=rpu`` and ``make final GRADE=rpu_fast`` ran side by side at
commit ``aa599c0``, four threads each, about 7 minutes each from an empty build
folder. The flow's own final report read:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup at SS (flow)
     - Hold at FF (flow)
   * - ``rpu``
     - +17.3 ps
     - +7.5 ps
   * - ``rpu_fast``
     - +13.7 ps
     - +10.0 ps

In ``rpu_fast`` the leakage recovery (``5_5_vt_recover``) started from 15,920
SLVT, 16,355 LVT and 34,114 RVT cells, with setup at 13.7 ps, so its floor was
13.2 ps. It kept 1,086 and 2,220 SLVT swaps at the 120 and 80 ps steps and 694
LVT swaps at 150 ps; at every lower step all swaps were taken back (5,838,
2,106 and 7,051), since paths with several swapped cells fell under the floor.
It left 12,614 SLVT cells (19.0%), against 4,440 in the second trial, whose
floor was -0.5 ps because its setup was negative. Setup and hold did not move.

Sign-off of ``rpu``
-------------------

``make -k signoff-grade GRADE=rpu SIGNOFF_CORES=8`` on that layout, 37 minutes
for the sign-off command::

   FAIL  goals        5 of 6 items passed
           fail placed_cells: 67121 (at most 66752)
   FAIL  record       13 of 19 items passed
           fail bench_pixels_per_kcycle: 999.3, recorded as 961.8 (within 19.2)
   SIGNOFF FAIL rpu (not signed off): 27 passed; failed: goals, record

Setup +28.0 ps at SS and hold +6.4 ps at FF, power 63.81 mW on the workload,
IR drop 1.16%, 9,410.2 um2 of standard cells. The record's misses are the
bench figures that the 20 bursts moved (cycles, idle window, rate), 6 more
excepted ends (3,806 against 3,800) and 3.2% more wire. Every own check and
bad case passed: 16 scan chains, the four-state reset check, idle ratio 5.02%
at SS and 2.81% at TT, the targets (register skew 21.8 ps), hold buffers by
class (1,339), and the hand-off reads and comparison.

Placed cells of ``rpu``
~~~~~~~~~~~~~~~~~~~~~~~

``make area-report`` on the 3.0 layout and on a rebuild of ``v2.0`` (the same
DEF as 2.0's release, md5 ``ccab5626``):

.. list-table::
   :header-rows: 1

   * - Cells
     - 2.0
     - 3.0 ``rpu``
   * - Synthesized
     - 59,053
     - 59,579
   * - Logic rebuilt by timing repair
     - 484
     - 1,864
   * - Repair buffers and inverters
     - 3,940
     - 4,189
   * - Hold buffers
     - 1,272
     - 1,339
   * - Clock tree buffers and inverters
     - 947
     - 1,017
   * - Placed, with the macros
     - 65,455
     - 67,121

Synthesis grew by 526 cells, mostly in the texel cache (+289) and the solve
engine. The rest is repair: the placement's setup repair started from -283 ps
(TNS -253 ns) where 2.0's started from -231 ps (TNS -126 ns), on the same warp
mapper paths, and kept two rounds of rebuilt logic that 2.0 had taken back.

Attempt 1: setup repair at placement without rebuilt logic in ``rpu`` (the
repair's pin-swap and rebuild moves off), built in a folder of its own.
Placement closed with buffers and sizing (+12.4 ps, 3,058 buffers net against
2,371), but the tree and global route then
needed 1,535 buffers and 1,496 hold buffers, and the layout ended at 69,191
placed cells, setup +16.9 ps and hold +9.0 ps (flow). It was dropped and the
flow left as it was. The goal stands in ``signoff/pending`` with the best
figure, 67,121; two more attempts are not made.

Sign-off of ``rpu_fast``
------------------------

``make -k signoff-grade GRADE=rpu_fast SIGNOFF_CORES=8``, 36 minutes for the
sign-off command::

   FAIL  power        3 of 4 items passed
           fail period/core_clk: the workload test=workload runs core_clk at 0.941 ns, and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed
   ERROR goals        6 of 7 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rpu_fast: run once with --record, and commit it
   SIGNOFF FAIL rpu_fast (not signed off): 25 passed; failed: power, ir, goals, record

Setup +21.6 ps at SS and hold +8.1 ps at FF at 800 ps, 9,418.5 um2 of standard
cells, 59,892 synthesized cells. The configuration had not passed the bench
the grade's period, so power and with it IR and the power goal could not be
judged. ``signoff/rpu_fast.toml`` now runs the workload with
``+period_ns=0.8``, and ``signoff run signoff/rpu_fast.toml --only power`` on
the same layout gave 71.28 mW against the goal of 78.2 mW.

The project's idle-ratio check ran its simulation at the bench's default
941 ps in both grades: ``make idle-ratio GRADE=rpu_fast`` read 8.79% at SS
(1.597 of 18.166 mW) and 3.28% at TT with activity at 941 ps. The check now
passes the grade's period to the bench, and in the own checks of the
grade's sign-off it read 7.61% at SS (1.612 of 21.166 mW) and 2.87% at TT
(0.726 of 25.263 mW) at 800 ps. ``rpu``'s figures come from the check before
that change, whose bench ran at its default of 0.941 ns, the grade's period.

With that configuration, ``make signoff-command GRADE=rpu_fast
SIGNOFF_FLAGS=--record`` on the same layout, 38 minutes::

   PASS  power        4 of 4 items passed, 1508 s
   PASS  ir           2 of 2 items passed, 1924 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rpu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the ``rpu_fast`` rows of ``runs/signoff.csv``. Power 71.28 mW on the
workload (1,692 nJ over 23.75 us; clock 6.34 mW, leakage 1.40 mW at the power
corner), IR drop 0.73% (5.1 mV), clock skew 16.4 ps and insertion 324 ps
(sign-off), scan shift setup +7.10 ns, 66,389 placed cells. Energy per pixel is
71.28 mW x 0.8 ns / 0.9993 = 57.1 pJ, against 61.9 pJ in 2.0 and 60.1 pJ in
the 3.0 ``rpu`` (63.81 mW x 0.941 ns / 0.9993), since the 20 bursts raise the
rate.

The grade's own checks ran after the first sign-off run. Scan shift, its
cases and the reset check of the netlist failed: their simulated copy of the
netlist renamed LVT cells to their RVT twins but not SLVT cells, which have
no model, so the simulator stopped on the first SLVT cell name. Both scripts
now rename SLVT cells too, and ``make -k scan-shift scan-shift-cases xprop
xprop-cases GRADE=rpu_fast`` then passed::

   scan shift: 16 chains, 11356 flops, pass
   scan shift cases: both broken chains fail
   xprop netlist: 523 core_clk and 197 hclk cycles checked after reset, 0 unknown control outputs, 0 of 3 reads wrong
   xprop cases: pix_tvalid without reset fails in the RTL and the netlist

Every other own check passed in the first run: idle ratio, its cases, the
targets and their cases, the hand-off views, reads, comparison and their
cases, the clock trim case and the hold classes with their cases.

``make targets GRADE=rpu_fast``: SLVT 19.0% (12,614 of 66,389 standard cells
with ties), LVT 28.6%, RVT 52.4%; leakage at SS 59.0 uW RVT, 161.5 uW LVT,
450.6 uW SLVT; register skew at SS 19.0 ps (344.2 to 363.2 ps).

Pins
----

``make handoff-pins`` on the two layouts of ``aa599c0`` failed::

   FAIL  pin tex_rresp[1] shapes [('M5', 182.016, 142.476, 182.04, 142.56)] against [('M5', 180.288, 142.476, 180.312, 142.56)]
   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 391 differences, antenna figures differ on 0 pins

The pins stage placed the pins anew by the edge rules, and the pin placer
follows the netlist: against the 2.0 layout (a rebuild of ``v2.0``, DEF md5
``ccab5626``), 406 of the 451 signal pins had moved in ``rpu`` and 394 in
``rpu_fast``, each along its own edge. From ``a4c09ff`` the pins stage places
each signal pin where the 2.0 layout has it (``constraints/pins.tcl``, written
by ``scripts/pin_file.py`` from that DEF). Both grades were laid out again
with 2.0's pins, in folders of their own, and every signal pin of both final
DEFs then stands at its 2.0 place, on its 2.0 layer and with its 2.0 shape.
The flow's final report:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup at SS (flow)
     - Hold at FF (flow)
     - Placed cells (from the DEF, about)
   * - ``rpu``
     - +22.4 ps
     - +9.6 ps
     - 67,150
   * - ``rpu_fast``
     - +14.2 ps
     - +10.7 ps
     - 66,410

The folders' layouts were then rebuilt in ``build/rpu`` and ``build/rpu_fast``
at ``a4c09ff``, to the same DEFs (md5 ``d001e51a`` and ``020060b9``).
``scripts/lef_pins.py`` on the 2.0 abstract (``make handoff`` of the ``v2.0``
rebuild) and on ``rpu``'s new one::

   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 0 differences, antenna figures differ on 0 pins
   pass  the two abstracts have the same outline and the same pins

Sign-off of main's ``rpu_fast``
-------------------------------

``make signoff-command GRADE=rpu_fast SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
on the layout of ``a4c09ff`` (2.0's pins), 39 minutes, renewed the grade's
rows of ``runs/signoff.csv``::

   PASS  ir           2 of 2 items passed, 2215 s
   PASS  mutants      2 of 2 items passed, 2338 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rpu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +10.6 ps at SS and hold +9.4 ps at FF, 70.76 mW on the workload, IR
drop 0.53%, clock skew 16.8 ps, scan shift setup +7.09 ns, 66,407 placed
cells and 9,427.2 um2. ``make -k own-checks GRADE=rpu_fast`` ran beside it:
scan shift (16 chains, 11,356 flops) and the reset check passed with their
cases, the idle ratio read 7.63% at SS (1.576 of 20.642 mW) and 2.77% at TT
(0.683 of 24.648 mW), and ``make targets`` read SLVT 17.6% (11,705 of
66,397), LVT 30.8%, leakage at SS 58.6, 165.4 and 443.7 uW, register skew
19.2 ps (346.2 to 365.4 ps). ``make handoff-pins`` then passed on the two
grades' new abstracts (0 differences in 453 pins) and its case failed as it
must (``FAIL  pin pose_ready shapes``). The rest of the own checks passed
as well, with every bad case turned down: the hand-off views, their reads and
the ten read cases, the comparison of the models' port arcs (within 2 ps at
both corners) and its case, the clock trim case, and the hold classes (1,366
hold buffers) with their cases.

Not run
-------

- The release run of both grades with ``--release`` from a clean checkout.
- Two more attempts at ``rpu``'s placed-cell goal.
- ``make setup-classes`` on the 3.0 layouts of ``rpu_fast``, so the worst
  paths by unit of the 3.0 grade are not in this record.
- The whole sign-off of ``rpu`` on main's layout (2.0's pins).
- Throughput at 76 cycles on the netlist; it was measured on the RTL only
  (``make workload-latency``).
