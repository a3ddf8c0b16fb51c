Release 1.1: the slope-limit ECO
================================

Release 1.1 marks a tile whose slope quotient leaves ``[-49152, 49152)`` or
whose slope numerators ``qb`` and ``qg`` overflow, and gives it the flat
plane of a singular tile (Release 1.1: the slope limit). The change was made
as an ECO on the routed 1.0 database of ``a6a9f1a``, which ``make final``
still rebuilds bit for bit (DEF md5 ``778d397d7e1913a7d9ab31003bd145dd``).
The patch is ``eco/rpu_eco1.patch``, and ``make eco`` applies it to a copy,
synthesizes the copy and runs the ECO stage.

The change
----------

The schedule is the same as in 1.0. The microcode word gains ``lim_en``,
``lim_clr`` and ``sat_en`` ahead of its other fields, and five loop words
gain bits in them. Each pipe gives a check of its quotient register and the
overflow of its last stage, and the engine keeps one mark register that the
predicate of the slope terms also reads. The first form of the patch checked
the slopes only. The design review found a half-filled flat tile at 50,000
whose ``qb.0`` saturates while its slope quotient is -27,778 (case E2), so
the numerators' overflow was added before the RTL landed.

Model figures
-------------

``python3 -m model.plane_sweep 100000`` on the patched copy (1 min 43 s):

.. list-table::
   :header-rows: 1

   * - Tiles
     - Drawn
     - Singular
     - Marked
     - Unmarked, changed
     - Plane saturated, 1.0
     - Plane saturated, 1.1
     - Any operation saturated, 1.1
     - Worst marked tile (texel)
   * - Accuracy envelope
     - 100,000
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 
   * - Near a line, 2 to 7 samples
     - 10,000
     - 2,650
     - 3,236
     - 0
     - 1,643
     - 0
     - 0
     - 0.0340
   * - Half filled, 8 to 16 per metre
     - 10,000
     - 0
     - 7,733
     - 0
     - 3,635
     - 0
     - 0
     - 0.0343
   * - Steep, far from the origin
     - 10,000
     - 0
     - 9,107
     - 0
     - 7,373
     - 0
     - 0
     - 0.0351

"Plane saturated" counts tiles whose plane used a saturated slope or
intermediate (the cofactors, determinant, numerators, slopes, mean,
centroid and offset). A marked tile's plane is its mean alone. The last
column is the largest distance of a marked tile's mapped coordinates from a
double-precision evaluation of its flat plane. The model tests also run
every existing case with the check turned off: every tile the rule does not
mark gives the homography of 1.0, and the marked tiles are listed in each
case's README (``seams`` has 30, ``pose_drop`` 11, ``booth`` 6).

The netlist change
------------------

``eco/netlist_diff.py`` compares the 1.0 synthesis with the patched one by
function: every register, port and macro output takes the same 1,024-bit
random word in both, and each net's word follows from the cells' Liberty
functions. It found 2 changed endpoints (the predicate register
``execute0_q`` of each pipe) and 6 new registers. The cone cells that 1.0 has
no net for are copied; a 1.0 net is reused only when its gate is still in the
routed netlist and its word has at least 64 ones and 64 zeros.

The first run of the whole sign-off on the ECO layout failed ``equiv``:
``word[142]`` (``lim_clr``, a decode of the microcode address) had taken a
net of the warp lane whose word was equal to it, because both are nearly
always 0 on random words. The second rule above came from that, and the
routed ECO netlist is now proved equal to the patched RTL (``make
eco-equiv``, 1,327 of 1,327 points, 39 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
   * - Cells added
     - 100 (94 copied cells and 6 ``SDFHx1``)
   * - Cells removed
     - 10, the old predicate gates of the two pipes
   * - 1.0 cells moved or resized
     - 0
   * - Nets rerouted
     - 212
   * - Routing violations after the stage
     - 0
   * - Setup and hold at the ECO's endpoints
     - 35.3 to 262.3 ps at SS, 31.8 to 118.9 ps at FF
   * - Whole block after the stage
     - setup 19.3 ps at SS, hold 10.1 ps at FF
   * - Run time of the stage
     - 0.4 min

The six new flops are scan flops inserted into chains 8 and 9 after a
neighbour on the same synthesized clock, each on that neighbour's clock
leaf, and the ECO writes its own chain list.

The port step
-------------

The first run of ``make -k signoff`` from a clean checkout (``503f62b``)
passed every check of the sign-off command on both configurations, and every
own check of 1.0, but one own check of the ECO layout failed. Timed flat from
the hand-off's netlist, parasitics and constraints at FF, hold missed by 0.34
ps::

   FAIL  worst hold slack -0.34 ps at fast
   handoff flat fast: 1 failed

The path runs from ``pose_data[5]`` to ``u_solve.u_pose.pin_word_q[5]``, a
1.0 path that the ECO did not touch. The hand-off constraints leave out the
driving cells and take as each port's reference the register nearest the mean
clock arrival, chosen in a session with the slow corner alone. The six new
flops moved that mean, and the reference of ``core_clk``'s inputs went from
``u_foot.point_y_q[5]`` to ``u_foot.window_self_q[3]``, which arrives 1.7 ps
earlier at FF. The same path had 1.39 ps in the 1.0 hand-off. Sign-off,
which keeps the driving cells, gave the whole block 8.8 ps of hold at FF.

The ECO stage now ends with a port step (``eco/eco1_ports.tcl``). It times the
inputs at FF under the hand-off constraints, with both corners loaded, and
gives each register input behind a data port with less than 5 ps a
``BUFx2`` beside its register. The 5 ps cover another reference near the mean:
the registers within 0.5 ps of the mean at SS arrive at FF between 2.9 ps
before and 3.5 ps after the mean there. On the ECO layout it buffered six
pose-port paths and routed 12 nets::

   eco ports: 6 register inputs behind data ports under 5.0 ps of hold at FF
   eco ports:   u_solve.u_pose.pin_word_q[5]$_DFFE_PP_/D              0.06 ps from pose_data[5]
   eco ports: 6 buffers added, 12 nets to route
   eco ports, hand-off constraints: hold at fast, worst 5.1 ps, total 0.0 ps

The step touches 1.0 logic outside the change, so repair on the touched
logic only (Release 1.1: the slope limit, The ECO) does not hold for these six
paths. We chose that over a hand-off whose flat timing misses. ``make eco-case`` runs the
step with a floor that no port path meets, and it stops as it must.

Sign-off
--------

``make rpu_eco1-signoff-command SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` on
the ECO layout of ``4d8690e`` gave SIGNOFF PASS (29 checks passed; antenna,
rebuilt, levels and faults had nothing to judge, and the record was written)
in 31 minutes, and wrote the ``rpu_eco1`` rows of ``runs/signoff.csv``. ``make
-k rpu_eco1-own-checks`` on the same layout passed every own check and every
bad case: scan shift through 16 chains (13,708 flops), the four-state reset
check on the RTL and the netlist, idle ratio, targets, and the hand-off views
read back and compared (port arcs within 2 ps of the block's). The 1.0 figures
are those of its release run (``runs/release_signoff.rst``) on the same 1.0
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack at SS
     - 25.9 ps
     - 25.9 ps
   * - Hold slack at FF
     - 8.8 ps
     - 8.8 ps
   * - Hold buffers
     - 1,869
     - 1,869 (the ECO added none)
   * - Register skew of ``core_clk`` at SS (own target, 30 ps)
     - 25.3 ps
     - 25.4 ps (374.6 to 400.0 ps)
   * - Power
     - 67.8 mW
     - 67.8 mW
   * - Idle ratio at SS and TT
     - 5.18%, 2.90%
     - 5.18%, 2.89%
   * - Synthesized cells
     - 67,228
     - 66,418 (the patched copy's own synthesis)
   * - Placed cells
     - 74,073
     - 74,163
   * - Cells added, removed, resized, moved (``frozen``)
     - 
     - 100, 10, 0, 0 (goals: at most 150, 100 and 0)
   * - Nets rerouted (``frozen``)
     - 
     - 243 (goal: at most 300)
   * - Coverage of lines and branches
     - 98.0%, 95.8%
     - 97.2%, 94.7%
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%

``frozen`` passed on ports, pins, pin order, outline, clock tree and
placement, with the six added flops and the ten removed gates named under
its exceptions. ``equiv`` and ``rtl`` compare the final netlist with the
patched synthesis and the patched RTL.

The first whole run, on an earlier ECO layout, failed ``equiv`` on
``word[142]`` (see above) and ``frozen`` before its exceptions were written,
and was stopped. A second was stopped when the layout under it was rebuilt.

Directed mutants
----------------

The sign-off command's draw of mutants reached none of the changed lines, so
``make -j4 eco-mutants`` runs twelve mutants of exactly those lines
(``tests/cases/eco/mutants/``), each on a copy of the patched design with
the bench built by Verilator, and requires the bench to fail. The unmutated
copy passes all twelve runs. On ``d701cad`` (15 minutes at four jobs) it
caught 9 of 12:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
   * - The limit's high bits, 32,768 for 49,152, no ones' complement
     - caught by ``test=holes`` (``plane_limits``)
   * - The fold of pipe 1's check, the fold of the numerators' overflow, the
       clear of the mark, the predicate's OR with the mark
     - caught
   * - Either side of the numerators' overflow
     - caught; the downward side only since ``plane_limits`` gained tile
       (13, 1), filled on the other side of the tile at (7, 1)
   * - ``large3_q`` left out of the limit
     - survives, and is equivalent on every tile that 16-bit samples can
       make (see below). No test can catch it.
   * - The overflow not gated by ``execute4_q``
     - survives, and no test can catch it with this microcode: the six
       numerator operations are never predicated
   * - No reset of the mark register
     - survives. After a core reset no slope term of a valid tile issues
       before that tile's first check clears the mark, so no port can show it.

``large3_q`` flags a quotient that doesn't fit 26 bits. Without it, such a
tile would be marked only if its low 26 bits left the limit. We show with a
bound that this never decides a tile, in ``eco/large_flag/large_bound.py``
(``make eco-large-bound``, 9 s). With 32 samples or more the shift of the
``m0`` and ``m1`` operations is at least 21, so no 24-bit numerator and
reciprocal give a quotient beyond 26 bits. A tile of 2 samples or fewer, or
with every sample on one line, is singular, and the mark has no effect. For 3
to 31 samples, a tile that the flag alone marks would need both slopes within
192 per pixel of a nonzero multiple of 2^18. Least squares can't fit such a
plane to samples that differ by at most 65,534, because the plane's residuals
would then exceed those of the flat plane at the mean. The margin is smallest
at 31 samples (a residual gap of 193,470 against the 185,455 needed). The
bound rests on the reciprocal's relative error, taken over all 2^23 inputs
(-1.514e-5 to +1.723e-7), and on the determinant being at least 16 times the
fewest non-degenerate sample triples. The same script stops for 18-bit
samples, which is its bad case.

``make eco-large-search`` backs the bound in the model's own arithmetic. The
screen of every set of 3 and of 4 sample positions finds none that can put
both quotients near a multiple of 2^26 (0 of 4,648 and 0 of 112,672). A
targeted search runs the tile program with and without the flag on 274,640
tiles, near-line, banded and steered toward those multiples. 7,050 of them
have the flag set without a numerator overflow, and the mark differs on none.
Run with ``--depth-bits 19``, the same search finds 6,549 tiles that differ,
so it can see the mutant where the samples allow one. The RTL was
not simulated on these tiles. The step from ``large3_q`` to the model's
quotient was read from ``rtl/rpu_solve_pipe.sv``.

The booth case of 1.0 no longer reaches pipe 1's top Booth digit in a tile
that changes a pixel, because 6 of its 8 tiles are now marked. Tile (12, 1) of
``plane_limits`` does, and a wrong partial product there changes 82 pixels.

Release run
-----------

Two runs of ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` were
made, each from a clean checkout in an empty build folder. Each rebuilt 1.0
and the ECO, ran the sign-off command on both configurations, and ran every
own check on both layouts. 1.0 rebuilt with the same DEF (md5
``778d397d7e1913a7d9ab31003bd145dd``) both times.

- ``503f62b``, 81 minutes: SIGNOFF PASS on ``rpu`` (29 checks) and
  ``rpu_eco1`` (30 checks), every own check of 1.0, and every own check of
  the ECO but the flat hand-off hold (-0.34 ps, see The port step).
- ``8faf511``, with the port step, 87 minutes: SIGNOFF PASS on both, and every
  own check and bad case passed on both layouts. This commit is release 1.1
  and is tagged ``v1.1``.

::

   SIGNOFF PASS rpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: 16 chains, 13708 flops, pass
   pass  core_clk at SS: skew 25.4 ps over 13469 registers, 374.6 to 400.0 ps (at most 30 ps)
   pass  worst hold slack 4.72 ps at fast
   handoff compare fast: 0 failed (port arcs within 2 ps)

.. list-table::
   :header-rows: 1

   * - Figure (release run of ``8faf511``)
     - 1.0
     - 1.1
   * - Setup slack at SS
     - 25.9 ps
     - 25.9 ps
   * - Hold slack at FF
     - 8.8 ps
     - 8.8 ps
   * - Register skew of ``core_clk`` at SS (own target, 30 ps)
     - 25.3 ps
     - 25.4 ps
   * - Power
     - 67.80 mW
     - 67.82 mW
   * - Idle ratio at SS and TT
     - 5.18%, 2.90%
     - 5.19%, 2.90%
   * - Placed cells
     - 74,073
     - 74,169
   * - Cells added, removed, resized, moved (``frozen``)
     - 
     - 106, 10, 0, 0 (goals: at most 150, 100 and 0)
   * - Nets rerouted (``frozen``)
     - 
     - 255 (goal: at most 300)
   * - Flat hand-off hold at FF (own check)
     - 1.39 ps
     - 4.72 ps
   * - Coverage of lines and branches (release bars)
     - 97.0%, 94.0%
     - 96.2%, 92.9%
   * - Mutants caught, all and control (release bars)
     - 96.7%, 95%
     - 96.7%, 95%

A release run counts only the benches of the design, so its coverage and
control mutants are lower than those of the record run above. The control
survivor is the same in both configurations, mutant 96, the accumulator's
activity term that keeps its root clock gate open while idle. The extra bench
``rpu_gate_tb`` catches it, and a release run doesn't count that bench
(``runs/mutants.rst``). The record in ``runs/signoff.csv`` is that of the
``4d8690e`` layout, and the release run's ``record`` check found every
recorded figure within its bounds. The ``v1.0`` commit was also checked out
clean, and ``make final`` gave the 1.0 DEF with the same md5 in 4 minutes.

What was not run
----------------

- The record run (``--record``) was not repeated on the layout with the port
  step. Its cell and net counts moved by 6 and 12, which ``record`` does not
  hold, and every recorded figure stayed within 2%.
- Coverage fell by 0.8 and 1.1 points, since ``plane_limits`` joined the
  holes run and the cases changed; both stay above the 90% bar.
- ``make eco-mutants`` was not rerun after the port step, which changed no
  RTL.
