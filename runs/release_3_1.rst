Release 3.1: spare cells
========================

Release 3.1 adds 3,770 spare cells to both grades and changes the moment
accumulator so that ``depth_tvalid`` no longer reaches its root clock gate's
enable in the same cycle (specification, Release 3.1: spare cells, and
section Moment accumulator). This record holds the layouts of both grades at
commit ``5df4582`` and their sign-off. The release run from a clean checkout
is in section "Release run".

The accumulator change
----------------------

The first form gated ``depth_tready`` with the gate's enable and let the gate
close whenever the unit was idle. The locked bench failed it in one run of
sixteen (``test=reset_sweep``, 6 errors such as "depth_tready low 13 cycles
into a frame's first tile, after 7 beats"): the interface keeps the port open
through a frame's first tiles, and a gap in the stream closed the gate and
with it the port. The gate now stays open from a frame's first beat to its
last. The accumulator's unit bench then found that a tile which ends before
the frame's snapshot has come made the frame look complete under the old
grid, so the frame now counts as open until the snapshot is loaded
(``61e5682``). The locked bench passes 16 of 16 at 999.3 pixels per 1,000
cycles, in 29,227 cycles against 29,225, and ``make moment-acc`` passes on
20 seeds and fails on each of its seven wrong accumulators.

``make workload-latency`` on the 3.1 RTL gave 999.3 pixels per 1,000 cycles
with a texel round trip of 64 cycles at 941 ps and of 76 cycles at 800 ps::

   pass latency 76 at 0.800 ns: 999.3 pixels per 1,000 cycles (round trip 77 to 77 cycles, 5376 bursts, at most 20 outstanding)

The spares
----------

The first form of the spares, 76 groups of 19 cells with more three-input
gates, was built by the flow in both grades (1,444 cells). The review of the
plan (rows H1 to H12 of the design review) then showed that a patch of the
1.1 kind mapped onto those functions needs about twice its gate count in
two-input gates, so the mix and count changed to 145 groups of 26 cells. The
stage's log on ``rpu``::

   spares: u_cfg              11 groups (6 on hclk),  286 cells,  22.29 um2, groups up to  30.4 um apart
   spares: u_hbuf             11 groups (0 on hclk),  286 cells,  22.29 um2, groups up to 221.7 um apart
   spares: u_cfg.status        4 groups (2 on hclk),  104 cells,   8.11 um2, groups up to   9.2 um apart
   spares: 145 groups, 3770 cells, 293.86 um2
   spares: legalization moved 2229 of 3770 spare cells, mean 0.18 um, largest 1.35 um

.. list-table:: Spares by place and type, in both grades
   :header-rows: 1

   * - Place
     - Groups
     - Flops on ``hclk``
     - Cells
   * - ``u_solve``, ``u_solve.u_pose``, ``u_cache``, ``u_warp``,
       ``u_solve.u_pipe0``, ``u_solve.u_pipe1``, ``u_solve.u_regfile``,
       ``u_acc``, ``u_hbuf``, ``u_foot``
     - 11 each
     - 0
     - 286 each
   * - ``u_cfg``
     - 11
     - 6
     - 286
   * - control logic: ``u_solve.u_seq``, ``u_solve.u_pose``,
       ``u_cfg.u_status``, ``u_cache.u_axi`` and ``g_tag``, ``u_warp.u_port``
     - 4 each
     - 2 at ``u_cfg.u_status``
     - 104 each
   * - glue at the top
     - 4
     - 0
     - 104
   * - Total
     - 145
     - 8
     - 3,770

By type: 1,015 each of ``NAND2xp5`` and ``NOR2xp33``, 290 ``INVx1``, 145 each of
``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``,
``XNOR2xp5``, ``BUFx2``, ``HB1xp67``, ``SDFHx1`` and ``TIELOx1``. Groups of one
unit lie up to 9 um apart at the status crossing and up to 222 um apart in
``u_hbuf``, whose cells line its three macro channels. ``runs/spares_layout.png``
(``make picture-spares`` on the ``rpu`` layout) shows where they stand: cells
in grey, SRAMs in blue and each place's spares in a colour of their own.

.. image:: spares_layout.png
   :alt: Spare groups over the rpu layout
   :width: 480

``make spares-report`` on each routed layout reads all of them free::

   spares report: 3770 spares, 0 used, 3770 free, 0 failed

Every scan chain of core_clk holds 750 or 751 flops and the hclk chain 249,
and no chain ends on a spare flop.

The layouts
-----------

``make final GRADE=rpu`` and ``GRADE=rpu_fast`` ran side by side at four
threads, about 5 minutes each. The flow's final report, against the 3.0
layouts:

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu`` 3.0
     - ``rpu`` 3.1
     - ``rpu_fast`` 3.0
     - ``rpu_fast`` 3.1
   * - Setup at SS (flow)
     - +22.7 ps
     - +17.1 ps
     - +13.7 ps
     - +16.3 ps
   * - Hold at FF (flow)
     - +7.5 ps
     - +7.2 ps
     - +10.0 ps
     - +8.6 ps
   * - DEF md5
     - ``d280769f``
     - ``2a6f8fa9``
     - ``020060b9``
     - ``4e67d8a9``

Sign-off
--------

``make -k signoff-grade GRADE=rpu SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``
and the same for ``rpu_fast`` with 6 cores ran side by side, about 46
minutes for the sign-off command and 25 more for the own checks. Both gave
SIGNOFF PASS with 28 checks (the record was written, not compared) and
renewed their rows of ``runs/signoff.csv``::

   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu`` 3.0
     - ``rpu`` 3.1
     - ``rpu_fast`` 3.0
     - ``rpu_fast`` 3.1
   * - Setup at SS
     - +30.8 ps
     - +25.7 ps
     - +10.6 ps
     - +22.4 ps
   * - Hold at FF
     - +5.2 ps
     - +6.4 ps
     - +9.4 ps
     - +9.3 ps
   * - Placed cells (goal)
     - 66,731 (66,752)
     - 68,615 (70,522)
     - 66,407 (72,000)
     - 69,418 (75,770)
   * - Standard-cell area (goal)
     - 9,441.7 um2
     - 9,621.9 um2 (10,852.86)
     - 9,427.2 um2
     - 9,643.4 um2 (10,536.86)
   * - Power on the workload (goal)
     - 63.90 mW
     - 64.43 mW (67.82)
     - 70.76 mW
     - 71.25 mW (78.2)
   * - IR drop, worst rail
     - 0.64%
     - 0.73%
     - 0.53%
     - 0.53%
   * - Idle ratio, TT / SS
     - 2.60% / 4.96%
     - 5.49% / 7.77%
     - 2.77% / 7.63%
     - 5.87% / 10.35%
   * - SLVT share
     - 0%
     - 0%
     - 17.6%
     - 16.2%
   * - Register skew at SS
     - 18.1 ps
     - 23.7 ps
     - 19.2 ps
     - 19.2 ps
   * - Hold buffers
     - 934
     - 1,006
     - 1,366
     - 1,744

Both grades' synthesized netlists came out smaller than in 3.0 (57,796 and
59,351 cells against 59,579 and 59,892), so the spares cost fewer placed cells
than their own 3,770: 1,884 more in ``rpu`` and 3,011 more in ``rpu_fast``.

Every own check of both grades passed in the same make calls, each with its
bad cases: scan shift through all 16 chains, the four-state reset check (523
core and 197 hclk cycles, no unknown control output), the idle ratio at TT
and SS, the targets, the hand-off views, reads and comparison, the clock trim
case, the hold classes and the spares check (every spare in place with its
master and ``dont_touch``, inputs on their tie nets, outputs open but the
flops' scan outputs). Equivalence in sign-off proved both layouts against the
RTL with the spare flops in them.

The idle ratio rose by about 3 points in both grades. In ``rpu`` at TT the
idle power went from 0.54 mW to 1.17 mW: 0.41 mW more in the clock network and
0.21 mW more in the flops, while leakage stayed at 0.04 mW. The spare flops
on free-running clocks cause most of it (a build of the 3.1 RTL without
spares had 2.98% at TT and 5.24% at SS in ``rpu``); the specification's first
estimate of 0.2 to 0.25 mW was low. Both grades stay well inside 15%.

Hold buffers rose too, by 72 in ``rpu`` and 378 in ``rpu_fast``. In a trial of
the first spare form, most of the increase stood at SRAM inputs, where two
cache banks came to be clocked 16 to 20 ps after their writers, and at scan
inputs and crossings; only about 20 stood at spare flops' scan inputs.

Abstracts against 3.0
---------------------

``python3 scripts/lef_pins.py`` compared each grade's 3.1 abstract with the
one that the 3.0 release run built from ``9808f6a``, and the two 3.1
abstracts with each other::

   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 0 differences, antenna figures differ on 0 pins
   pass  the two abstracts have the same outline and the same pins

All three comparisons read the same.

Release run
-----------

The release commit is ``5df4582``, tagged ``v3.1``. A clean clone of it, with
an empty build folder, ran both grades side by side, each with
``make -k GRADE=<grade> BUILD_DIR=build/<grade> signoff-grade
SIGNOFF_FLAGS=--release SIGNOFF_CORES=6 PNR_THREADS=4 ROUTE_THREADS=4``, and
then ``make handoff-pins handoff-pins-case``: the same targets that ``make -k
signoff SIGNOFF_FLAGS=--release`` runs one grade after the other. It took 1
hour 31 minutes, and every make call ended with exit 0. Both layouts were
rebuilt to the DEFs above (``2a6f8fa9`` and ``4e67d8a9``), and the sign-off
command matched every recorded figure::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of both grades passed again with the figures of the table
above, each with its bad cases, and the pin comparison read::

   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 0 differences, antenna figures differ on 0 pins
   pass  the two abstracts have the same outline and the same pins

with its moved-pin case turned down as it must be. CI (``.ci/run`` with an
empty HOME, on a clean clone of ``2f729a9``, which adds the 3.2 patch's
checks) passed its 20 steps in 31 minutes beside the release run.

What was not run or is open
---------------------------

- No script maps a patch onto one unit's spares and fails when it does not
  fit (review row H1): the count rests on the mapping in the specification.
- No bound is set on how far apart a unit's groups may lie (row H2).
- No wiring-only change was tried on the 3.1 layouts; the first is the 3.2
  ECO.
