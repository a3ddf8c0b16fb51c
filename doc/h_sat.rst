Release 3.2: the homography saturation flag
===========================================

Release 3.2 is release 3.1 with one functional change, made in metal on the
spare cells of the routed 3.1 layouts of both grades. ``STATUS`` bit 3,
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
E5 gives such a tile: full, at 4 per metre, with slopes of 0.0399 per metre
per pixel, at tile (0, 0) under 8.5 mm of translation. The tile is still
warped, with clipped entries, so its pixels are deterministic but land far
from where its plane puts them.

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
for those operations, and a change of the ROM is not a change in metal. The
model's sweep gives how often this happens next to the condition of row E5
(``python3 -m model.h_sat_sweep 20000``, on the patched copy). It draws full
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
``h3`` in 140, so a tile raises at most four events. The configuration slave
keeps the flag:

- ``h_sat_q <= hrst ? 0 : (h_sat_q & ~(clear_status & hwdata[3])) | h_sat_event``
- ``STATUS`` reads ``{28'd0, h_sat_q, busy_seen, axi_err_q, pose_err_q}``

The top's ports do not change, and neither do the schedule, the ROM or any
existing register. Only ``rpu_solve``, ``rpu_status_cdc``, ``rpu_config`` and
the wiring in ``rpu`` change.

Size
----

Synthesis of the patched copy (``make eco2-synth``) keeps the twelve new
registers by name. We counted the logic in two ways. In the patched netlist,
the cells that drive only the new registers, found by walking back from their
``D`` pins and dropping every cell that also drives existing logic, are 14
(six of them inverters behind the ``QN`` outputs). These are the cells that
the change needs if every signal that it reads exists as a net of the 3.1
netlist. Synthesized alone from those signals, with only the cells of a spare
group allowed, the logic takes 24 gates. If the capture condition has no net
of its own in the 3.1 netlist, six more rebuild it from ``out_en``,
``out_stage`` and the stage valid bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers on ``core_clk``
     - Registers on ``hclk``
     - Spare gates
     - Spare groups there
   * - ``u_solve``
     - 3 (``result_saturated_q[1:0]``, ``h_sat``)
     - 0
     - 5, or 11 with the capture rebuilt
     - 10 (10 flops)
   * - ``u_cfg``
     - 5 (``event_last_q[3]``, ``h_sat_pending_q``, ``request_q[3]``, two
       stages of the acknowledge synchronizer)
     - 4 (two stages of the request synchronizer, ``ack_q[3]``,
       ``h_sat_q``)
     - 19
     - 12 (6 flops on each clock)

The gates are inverters, ``NAND2``, ``NOR2``, ``AND2``, ``AOI21``,
``OAI21`` and ``OAI22``. The 6 ``AOI21`` of ``u_cfg`` take one from each of
six groups, and the 8 inverters there come from 12 groups of two. A whole
synthesis of the copy has 670 more cells than one of 3.1 (58,476 against
57,806), but 431 of them are in ``u_warp``, which the change does not touch,
so that figure is the noise of a new synthesis and not the size of the
change.

The patched copy
----------------

Main's RTL, model, bench and cases stay those of 3.1, so ``make final``
rebuilds the 3.1 databases. The change is ``eco/eco2.patch``, one patch for
both grades, and ``make eco2-src`` applies it to a copy of ``rtl``,
``model``, ``tb``, ``tests`` and ``design.json`` in ``build/eco2/src``. It
writes the copy's description, ``build/eco2/design.json``, with its files
inside the copy and every bench run's case root moved there. Besides the RTL
the patch holds:

- the model: the saturated entries of a tile in ``oplist.py`` and
  ``solve.py``, the tiles of a frame and the sticky flag in ``frame.py``, the
  engine's capture flag in ``isim.py``, the sweep above, and their tests;
- the cases: ``h_sat.hex`` in every case, with each frame's count of tiles
  with a saturated entry, and the case ``h_sat`` of five frames (the E5 tile
  at (0, 0) and (0, 3), the same depth without saturation, the E5 tile alone,
  a tile that clips only inside its entries' sums, and a tile that clips
  ``h4`` and ``h0`` alone), all from ``python3 -m model.cases``;
- the bench: ``H_SAT`` in every flag check, and the ``h_sat`` checks in the
  ``+test=axi_err`` run, so that the bench keeps its twelve runs
  (Top-level testbench, section Runs).

``make rpu_eco2-signoff-bench``, which CI runs, gives the sign-off command's
lock, design and bench checks on the copy, with ``signoff/rpu_eco2.toml``.
``make rpu_eco2-signoff-mutants`` runs its coverage and mutant checks, and
``make eco2-mutants`` the directed mutants of the changed lines
(``eco/mutants``) on the copy's bench, with ``make eco2-mutants-case`` to
show that their report fails on a mutant that changes only a comment and on
a copy whose runs find no case files.

Sign-off configurations
-----------------------

``signoff/rpu_eco2.toml`` and ``signoff/rpu_fast_eco2.toml`` take the locked
limits and the common file, the copy's description, their grade's modes, and
the goals of their grade's 3.1 layout: at most 68,538 placed cells and
10,716.61 um2 of cells for ``rpu``, 73,786 and 10,400.61 um2 for
``rpu_fast``, with the power and die goals of 3.1. A fix in metal adds no
cell, so these stay. Their ``[frozen]`` table starts from the grade's routed
3.1 DEF and keeps its base layers, pins and outline, and M8, M9, V7 and V8,
which carry the power mesh. The layouts, the netlists and the exceptions of
the frozen table come from the ECO stage, which is not yet written.

Open
----

- Whether every signal that the change reads has a net in the routed 3.1
  databases is known only once the ECO stage looks, and the gate counts above
  assume it.
- A tile that clips only inside the sums of its entries does not set the
  flag (the table above).
- The flag says that some tile since the last clear saturated, not which.
- The bench does not place an ``H_SAT`` event in the two ``hclk`` cycles
  after a fabric reset ends, so a fabric side that took events there would
  pass it (Release 3.2: the H_SAT patch on the bench, section Directed
  mutants).
