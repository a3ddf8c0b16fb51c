Release 3.0: the two grades of the 3.0 RTL
==========================================

Release 3.0 adds the 800 ps grade ``rpu_fast`` of the 2.0 design (specification,
Release 3.0: the 1.25 GHz speed grade). This record holds the runs that
decided it, and the release run of both grades from a clean checkout of the
release commit ``9808f6a``, which is tagged ``v3.0``.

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
placed cells, setup +16.9 ps and hold +9.0 ps (flow). It was dropped.

The layout on main (``a4c09ff``, 2.0's pins) has 67,146 placed cells. By stage,
from its DEFs: 63,772 after detailed placement, 66,609 after the tree and
67,145 after global route, where the hold repair added most of the 536. The
hold classes of the earlier layout put 479 hold buffers on scan inputs whose
bare slack averages +5.0 ps, so most of them only bring ends that already
meet hold up to the repair's margin. Two more attempts were built from main's
tree stage or placement in folders of their own, four threads each:

Attempt 2: the router's setting that gives setup slack beyond the target to
area and power, in ``rpu`` from global placement on. Detailed placement ended
with 262 fewer cells (63,510), the final layout with 67,057, and setup fell
to +16.6 ps (hold +10.0 ps). It gave 89 cells for 6 ps of setup and was
dropped.

Attempt 3: the hold margin at global route from 14 to 10 ps in ``rpu``. The
14 ps came from the 2.0 hold work (``runs/hold_repair.rst``), where ends
within 20 ps at global route lost at most 6.3 ps by sign-off and one input
port path (``pose_data[10]``) lost 7.3 ps. Since then the port hold stage
(``5_4_port_hold``) gives every input port path its margin against
sign-off's own reference, so the ends left to global route are those that
lost at most 6.3 ps. Global route added 118 cells in place of 536, and the
layout ended at 66,731 placed cells with setup +22.7 ps and hold +7.5 ps in the
flow (worst hold ``u_solve.u_pose.g_ahead[6].ahead_q[11]`` to
``u_solve.u_seq.tile_mom_q[110]``). Attempts 2 and 3 together gave 66,632
cells at +15.3 ps and +6.2 ps. Attempt 3 alone meets the goal without giving
up setup, so main takes it from ``1d52e1d``: ``flow/global_route.tcl`` keeps
10 ps in ``rpu`` and 14 ps in ``rpu_fast``, whose signed-off layout stays as
it was (the rebuild gave the same DEF, ``020060b9``). ``make final GRADE=rpu``
at ``1d52e1d`` gave the DEF of the attempt's folder (md5 ``d280769f``). The
router's detailed route of that layout came out the same at four and at eight
threads.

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

Sign-off of main's ``rpu``
--------------------------

``make -k signoff-grade GRADE=rpu SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on
the layout of ``1d52e1d`` (DEF md5 ``d280769f``), 34 minutes for the sign-off
command and 35 for the own checks, renewed the grade's rows of
``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 424 s
   PASS  ir           2 of 2 items passed, 1563 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +30.8 ps at SS and hold +5.2 ps at FF, 63.90 mW on the workload (clock
5.20 mW, leakage 1.32 mW at the power corner), IR drop 0.64% (4.5 mV), clock
skew 14.4 ps, scan shift setup +6.99 ns, 66,731 placed cells and 9,441.7 um2.
Energy per pixel is 63.90 mW x 0.941 ns / 0.9993 = 60.2 pJ. Every own check
passed in the same make call, with every bad case turned down: scan shift
(16 chains, 11,356 flops), the reset check, idle ratio 4.96% at SS and 2.60%
at TT, the targets (SLVT 0%, LVT 39.9%, leakage at SS 64.5 uW RVT and
203.9 uW LVT, register skew 18.1 ps, 339.1 to 357.3 ps), the hand-off views,
reads and comparison (port arcs within 2 ps at both corners), the clock trim
case and the hold classes. The hold classes count 934 hold buffers, against
1,339 on the layout of ``aa599c0``:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers (tree, route)
     - Bare slack, mean
     - Worst slack
   * - SRAM inputs
     - 198 (197, 1)
     - -11.8 ps
     - 25.3 ps
   * - Scan inputs
     - 369 (294, 75)
     - +3.3 ps
     - 10.7 ps
   * - Ports, ``core_clk``
     - 300 (272, 28)
     - -20.8 ps
     - 11.1 ps
   * - Ports, ``hclk``
     - 18 (14, 4)
     - +6.4 ps
     - 15.7 ps
   * - Inside a unit
     - 1 (0, 1)
     - +10.3 ps
     - 23.0 ps
   * - Between units
     - 48 (45, 3)
     - +7.0 ps
     - 17.5 ps

Hold at FF fell from +6.4 ps (layout of ``aa599c0``) to +5.2 ps, which the
10 ps margin at global route allows for.

Setup paths of ``rpu_fast`` by class
------------------------------------

``make setup-classes GRADE=rpu_fast`` on the routed layout of ``a4c09ff``
(extracted wires at SS, 800 ps) sorts the ends under 50 ps of slack by
class and by the units that a path joins. No end misses. The port paths and
the warp mapper come first, as the plan expected, and the register file and
pipeline paths of the solve engine follow within 22 ps::

   class                                            ends   missed   worst ps  worst path
   port                                                9        0       14.2  tex_arready -> u_cache.u_axi.araddr_q[26]$_DFFE_PP_/D
   logic u_warp->u_warp                              366        0       16.7  u_warp.u_primary_mapper.first_column_q[48]$_DFF_P_/QN -> u_warp.u_primary_mapper.offset_q[55]$_SDFF_PP0_/D
   pipe u_solve->u_solve.u_pipe0                      26        0       19.0  u_solve.u_seq.address_q[0]$_SDFF_PP0_/QN -> u_solve.g_pipe[0].g_on.u_pipe.b_q[21]$_SDFF_PP0_/D
   regfile u_solve->u_solve.u_regfile                175        0       21.6  u_solve.u_seq.address_q[4]$_SDFF_PP0_/QN -> u_solve.u_file.g_entry[21].value_q[4]$_DFF_P_/D
   logic u_foot->u_foot                                7        0       22.7  u_foot.cut_h1_q[1]$_DFF_P_/QN -> u_foot.row_x_q[13]$_DFF_P_/D
   logic u_cache->u_cache                             19        0       25.1  u_cache.head_row_q[0]$_SDFFE_PP0P_/QN -> u_cache.s2_hit_q[0]$_DFF_P_/D
   pipe u_solve->u_solve.u_pipe1                      47        0       26.9  u_solve.u_seq.address_q[0]$_SDFF_PP0_/QN -> u_solve.g_pipe[1].g_on.u_pipe.a_q[21]$_SDFF_PP0_/D
   logic u_solve.u_recip->u_solve.u_recip             42        0       28.0  u_solve.u_recip.normal1_q[18]$_DFF_P_/QN -> u_solve.u_recip.u_first.g_row[0].g_bit[33].g_register.bit_q$_DFF_P_/D
   logic u_acc->u_acc                                 13        0       32.2  u_acc.pin_q[52]$_DFF_P_/QN -> u_acc.beat_q[18]$_DFF_P_/D
   logic u_warp->u_cache                               2        0       32.4  u_warp.request_head$_SDFFE_PP0P_/QN -> u_cache.s1_req_q[11]$_DFFE_PP_/D
   fill u_cache->u_warp                               13        0       36.1  u_cache.rsp_q[2]$_DFF_P_/QN -> u_warp.u_bilinear.top_1[11]$_DFF_P_/D
   pipe u_solve.u_pipe1->u_solve.u_pipe1               3        0       39.6  u_solve.g_pipe[1].g_on.u_pipe.b_q[20]$_SDFF_PP0_/QN -> u_solve.g_pipe[1].g_on.u_pipe.u_mul.g_row[2].g_bit[22].g_register.bit_q$_DFF_P_/D
   logic u_solve->u_solve.u_pose                       1        0       39.8  u_solve.u_seq.position_q[5]$_SDFFE_PP0P_/QN -> u_solve.u_pose.ready_q$_SDFFE_PP0P_/D
   sram_write u_cache->u_cache                         6        0       41.1  u_cache.s2_req_q[24]$_DFF_P_/QN -> u_cache.u_bank2.u_macro/addr_in[6]
   pipe u_solve.u_pipe0->u_solve.u_pipe0               4        0       44.3  u_solve.g_pipe[0].g_on.u_pipe.b_q[9]$_SDFF_PP0_/QN -> u_solve.g_pipe[0].g_on.u_pipe.u_mul.g_row[0].g_bit[23].g_register.bit_q$_DFF_P_/D
   logic u_solve->u_solve                              1        0       49.3  u_solve.u_seq.address_q[4]$_SDFF_PP0_/QN -> u_solve.u_seq.queue_h_q[83]$_DFFE_PP_/D

The path of review row G7, ``depth_tvalid`` into the enable of
``u_cg_acc``, met by 52.3 ps on this layout, so it lies outside the report's
50 ps window and the report does not list it. A ``report_checks`` from the
port on the same database and wires gave that figure, and from
``pose_valid`` 49.1 ps into the pose port's own pin gate.

Release run
-----------

A clean clone of ``9808f6a`` with an empty build folder, ``make -k signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``, 2 hours 50 minutes for both
grades one after the other (CI ran beside the first 44 minutes)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 0 differences, antenna figures differ on 0 pins
   pass  the two abstracts have the same outline and the same pins

The rebuilds gave the DEFs of main's layouts (md5 ``d280769f`` and
``020060b9``), so every figure is the one given above for each grade: ``rpu``
setup +30.8 ps, hold +5.2 ps, 63.90 mW, 66,731 placed cells; ``rpu_fast``
setup +10.6 ps, hold +9.4 ps, 70.76 mW, 66,407 placed cells. Every own check
of both grades passed with its bad cases (make exit 0), and the moved-pin
case of ``make handoff-pins`` failed as it must.

Not run
-------

- Throughput at 76 cycles on the netlist; it was measured on the RTL only
  (``make workload-latency``).
