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

No tool computes a functional patch, so the ECO stage (``eco/eco2.mk``, run by
``make GRADE=rpu_eco2 final`` and ``GRADE=rpu_fast_eco2``) finds it. Synthesis
builds the patched copy with the grade's script and constraints
(``build/<grade>_eco2/1_synth.v``), and ``eco/find_patch.py`` compares that
netlist with the routed 3.1 one. Registers keep their names in both, so each
register's next state is compared on 4,096 random states, and one whose cone
reads an added register is taken as changed too. A SAT miter (ABC) settles
every candidate, so a register whose function only looks changed is dropped.
Both grades give the same points: the 12 added registers, and
``u_cfg.rdata_q[3]``, whose ``D`` gains the ``STATUS`` term of bit 3 (review
row I2). No port differs.

For each point the stage walks the new netlist back from ``D`` and stops at a
net that the routed layout already has, with the same function or its
complement over the same registers and ports, again proved by a miter. Nets
routed above M4 are passed over where the logic behind them can be rebuilt,
because a branch would change a mask above M4. The cones that remain are
small:

.. list-table::
   :header-rows: 1

   * - Grade
     - Gates of the new netlist
     - Nets of the layout read
     - Spare gates
     - Spare flops
   * - ``rpu``
     - 26
     - 41
     - 49 (``NAND2xp5`` 16, ``INVx1`` 10, ``NOR2xp33`` 9, ``OAI21xp5`` 5,
       ``AOI21xp5`` 4, ``OAI22xp5`` 3, ``HB1xp67`` 2)
     - 12 (8 on ``core_clk``, 4 on ``hclk``)
   * - ``rpu_fast``
     - 24
     - 40
     - 47 (``INVx1`` 13, ``NOR2xp33`` 12, ``NAND2xp5`` 10, ``OAI21xp5`` 6,
       ``AOI21xp5`` 3, ``OAI22xp5`` 2, ``AOI22xp5`` 1)
     - 12 (8 on ``core_clk``, 4 on ``hclk``)

Synthesis maps the cones onto the spare masters alone (``tools/``), timed by
an SDC in which each input arrives when its layout net does
(``eco/patch_sdc.py``), so the late inputs, such as a pipe's overflow and the
capture condition, stand next to the outputs. ``eco/assign_spares.py`` then
puts each gate on the nearest free spare of its master: beside its latest
input when that arrives late, beside an input with less than 80 ps of setup
slack, else among its inputs, so that a chain stays in one place. Each added
register takes a spare flop of its clock in its own unit, next to what drives
its ``D`` when that is late. Of the equal nets of the layout, a gate reads the
nearest with slack enough, and a net with less than 40 ps of slack is read
through a spare delay cell beside its driver when the first reader is further
than 3 um away: ``HB1xp67`` has the smallest input of the spares (0.30 fF
against 0.51 fF for ``BUFx2``), which took rpu's worst setup at SS from -0.7
to +0.7 ps in the layout's own timing, and ``BUFx2`` serves where the net is
late for the fix as well. Spare flops have only ``QN`` and no reset, so the mapping
keeps each register's polarity through its ``QN`` and the resets stay in
``D``, as synthesis wrote them. The old net into ``rdata_q[3]`` is cut, and
its driver stays in place without a load.

``flow/eco.tcl`` makes the connections on the routed 3.1 database and strips
the wires of the nets that lost a pin (tie nets of used spares, the cut net).
The router moves neighbours and clock trunks on its own, so
``flow/eco_route.tcl`` routes the 125 touched nets (``rpu``; 123 in
``rpu_fast``) in a scratch design read from DEF, in which every other net is
a special net with its wires as fixed shapes, on M2 to M4 alone.
``eco/route_splice.py`` puts their routes into the edited DEF, and
``flow/eco_finish.tcl`` reads it, gives the spares their ``dont_touch`` again
and writes the final views. ``eco/layer_diff.py`` compares the result with the
base layer by layer: only M1 to M4 and V1 to V3 change, on about 120 nets
(M1 for the pin access), and V4 to M9 are as they were. A fix in metal needs
only those seven masks.

The spares used and the ones left are in ``build/<grade>_eco2/spares_used.txt``
and ``make spares-report`` (by unit and type), and the run record gives them.
The sign-off command's crossing list names registers, and a spare flop keeps
its own name, so the two crossings that start on spare flops (the request and
the acknowledge of channel 3) have an entry of their own, which the stage
writes and compares with ``signoff/<grade>_eco2_crossings.toml``.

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
limits, the common file and their crossing entry, the copy's description, their
grade's modes, and goals of their own: placed cells and cell area equal to the
3.1 layout's (68,615 cells and 9,621.9 um2 for ``rpu``, 69,418 and 9,643.4 um2
for ``rpu_fast``), with the power and die goals of 3.1. Their ``[frozen]``
table starts from the grade's routed 3.1 DEF and keeps its base layers, pins and
outline, and every layer from V4 to M9. No entry under ``except`` is needed: the
used spare flops were clock sinks of the base already, and no cell is added,
removed or moved.

Open
----

- A tile that clips only inside the sums of its entries does not set the
  flag (the table above).
- The flag says that some tile since the last clear saturated, not which.
- The patch is found by random simulation and SAT proofs of the nets it
  reads. The sign-off command's equivalence check of the ECO layout with the
  patched copy's synthesis is what proves the whole.
