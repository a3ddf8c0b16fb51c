Release 3.2: the homography saturation flag
===========================================

Release 3.2 adds one function to release 3.1, in the RTL and in new layouts
of both grades. ``STATUS`` bit 3,
``H_SAT``, is a sticky flag that the solve engine sets when it saturates an
entry of a tile's homography. It answers review row E5, where a tile inside
the accuracy envelope saturates its homography and nothing tells software
that the warp of that tile is not meaningful. The interface document gives
the flag's rules (section Status flags). Every pixel is the same as in 3.1.

Why
---

The engine forms ``H = s A T + b g^T`` with ``s = 1 - m.b`` and divides its
first two columns by ``H22``. When the camera passes within the translation
of a tile's plane, ``m.b`` is close to 1, so ``s`` and ``H22`` are close to 0
and the entries divided by ``H22`` leave 24 bits. The slope limit of 1.1 can't
catch this, because the plane itself is well inside the envelope. Review row
E5 gives such a tile: full, at 4 per metre, with slopes of -0.0399 per metre
per pixel in x and y, at tile (0, 0) with the principal point at (1,024,
1,024). The bench sends it under a pose with no rotation and a translation of
(-4.67, -4.67, -5.35) mm, 8.5 mm in all. The engine then clips ``h0``,
``h2``, ``h4`` and ``h5``. The exact homography is out of range in all eight
entries, but the other four clip inside their sums and end within 24 bits.
With slopes of +0.0399 nothing clips. The tile is still warped, with clipped
entries, so its pixels are deterministic but land far from where its plane
puts them.

The rule
--------

Each of the eight entries is formed by a last multiply-add of the tile
program (``h0`` to ``h7`` in the operation list), whose sum the pipe saturates
to 24 bits. ``H_SAT`` is set when that saturation clips any entry of any
tile. The rule is the same at every pipe count, because it names operations
of the list and not cycles of a schedule, and the reference model reports
it per tile (``solve_tile(..., saturated=...)``).

A tile can also saturate only inside the sums that lead to its entries
(``sy``, ``by0`` to ``by2`` and the partial sums ``h0.0`` and so on) and end
with every entry inside 24 bits. Its homography is clipped too, but the flag
stays clear. To report such a tile the engine would need a new microcode field
for those operations, and release 3.2 keeps the ROM of 3.1. The
model's sweep gives how often this happens next to the condition of row E5
(``python3 -m model.h_sat_sweep 20000``). It draws full
tiles at 4 per metre with slopes of up to 0.04 per metre per pixel anywhere in
a 256 x 256 frame, under up to 3 degrees, with a translation of up to 10 mm
that puts ``1 - m.b`` within 0.02 of 0.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Homography clipped
     - Setting ``H_SAT``
     - Clipped only inside the sums
   * - 20,000
     - 18,119
     - 16,648 (91.9%)
     - 1,471 (8.1%)

The hardware change
-------------------

A pipe already tells, in cycle ``t + 5`` of an operation issued in cycle
``t``, whether its sum saturates (``saturated``, added in 1.1 for the slope
numerators). The result reaches the bypass in cycle ``t + 6``, where the
sequencer captures an entry when the word's ``out_en`` is set and the stage
``out_stage`` holds a tile. We register each pipe's ``saturated`` so that it
stands beside that pipe's result, and pass it on with the capture:

- ``result_saturated_q[p] <= saturated[p]``
- ``h_sat <= out_en & stage_valid[out_stage] & result_saturated_q[out_src[1:0]]``,
  where source 3, the reciprocal, gives 0

These three registers in ``u_solve`` run on the free-running root of
``core_clk``, as the spare flops do. While the engine's gate is shut its own
registers hold, so they see the same values then. ``h_sat`` needs no reset,
since the reset clears the microcode word. A stage that holds no tile still
runs its operations on what the tile before it left in the register file,
and these can clip, so the stage term is needed (model test
``test_empty_stage_captures_clipped_values``).

``h_sat`` enters the status crossing as a fourth event channel, index 3, beside
``POSE_ERR`` and ``AXI_ERR``, with the same edge detect, pending flag,
four-phase request and acknowledge, reset by the core reset on the core side
and quiet during and just after either reset on the fabric side. The edge
detect makes entries clipped in consecutive cycles one event, and with two
pipes the engine captures ``h5`` and ``h2`` in cycles 118 and 119 of a tile,
``h7`` and ``h6`` in 132 and 133, ``h1``, ``h4`` and ``h0`` in 135 to 137 and
``h3`` in 140. A tile therefore raises at most five events, for example with
``h1`` and ``h0`` clipped and ``h4`` not. The channel carries one event at a
time, so an event that comes while an earlier one is crossing waits and
reaches the flag within 6 core and 6 ``hclk`` cycles after it. The fabric
side takes events from the fifth ``hclk`` edge after ``hresetn`` rises, after
the two edges of the reset synchronizer and two quiet cycles. The
configuration slave keeps the flag:

- ``h_sat_q <= hrst ? 0 : (h_sat_q & ~(clear_status & hwdata[3])) | h_sat_event``
- ``STATUS`` reads ``{28'd0, h_sat_q, busy_seen, axi_err_q, pose_err_q}``

The top's ports do not change, and neither do the schedule, the ROM or any
existing register. Only ``rpu_solve``, ``rpu_status_cdc``, ``rpu_config`` and
the wiring in ``rpu`` change.

The fix in metal
----------------

The same change was first made in metal alone, on the spare cells of the
routed 3.1 layouts, and both such layouts gave SIGNOFF PASS (run record
"Release 3.2: the H_SAT fix in metal"). Its ECO stage, which finds the changed
registers and their logic, maps them onto the spare masters, places them on
free spares and routes the touched nets on M2 to M4 with every other net held,
stays in the tree outside the build and CI: ``eco/``, ``flow/eco*.tcl``,
``signoff/*_eco2*.toml`` and ``eco/eco2.patch``, the change as a patch on the
3.1 tree. They run at commit ``c812ca3``, where ``make GRADE=rpu_eco2 final``
and ``GRADE=rpu_fast_eco2`` build the two ECO layouts. The layouts of this
release are made from the RTL instead, with the port mends of the run record
"Release 3.2: new layouts with the port mends", which a fix in metal could
not all take.

The bench copy
--------------

The RTL, model and own cases carry the change. ``h_sat.hex`` in every case
gives each frame's count of tiles with a saturated entry, and the case
``h_sat`` has five frames: the E5 tile at (0, 0) and (0, 3), the same depth
without saturation, the E5 tile alone, a tile that clips only inside its
entries' sums, and a tile that clips ``h4`` and ``h0`` alone, all from
``python3 -m model.cases``.

The bench's ``H_SAT`` checks are changes to the locked bench and to the
notes of the locked cases, so they are kept as ``tb/h_sat_checks.patch``.
``make bench-copy`` (``tb/h_sat.mk``) applies it to a copy of ``tb`` and
``tests/cases`` in ``build/bench/src`` and writes the copy's description,
``build/bench/design.json``, with the bench files and every run's case root
inside the copy and the RTL in place. Both grades' sign-off configurations
read that description, so the sign-off command's bench, coverage, mutant and
gate-level runs check ``H_SAT`` in every flag check, and the ``h_sat`` checks
in the ``+test=axi_err`` run, while the bench keeps its twelve runs
(Top-level testbench, section Runs). ``make h-sat-mutants`` runs the
directed mutants of the flag's lines (``tests/cases/h_sat_mutants``) on the
copy's bench, and ``make h-sat-mutants-case`` shows that their report fails
on a mutant that changes only a comment and on a copy whose runs find no
case files.

Open
----

- A tile that clips only inside the sums of its entries does not set the
  flag (the table above).
- The flag says that some tile since the last clear saturated, not which.
- The directed mutant ``channel_without_core_reset`` survives: an event at a
  core reset may be lost or kept by the interface's rules, so no run can fail
  on its loss.
