Surviving mutants answered
==========================

The last whole sign-off run of the frozen RTL (``6b2cb45``) left four of the
sign-off command's mutants alive: 28 of 30 caught over all modules and 18 of
20 in control logic. We gave three of them a test and found that no output
depends on the fourth. Then we drew the mutants again, first on the RTL with
the three changes after freeze (``bb244e2``) and the new bench (``71c20d1``),
and once more after the slave's fix of the reset's last edges (RTL
``703a25e``, bench ``8c0bbed``)::

    signoff run signoff/rpu.toml --only lock,design,bench,coverage,mutants \
        --out build/tb/signoff_mutants2 -j 4

The draw is the command's default one. Both times it picked the same 50 sites
as the whole run, with line numbers moved by the RTL changes, and gave the
same verdicts. The figures below are from the second draw.

Survivors and their tests
-------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Answer
     - Caught by
   * - 3, ``rpu_booth_mul.sv:77`` in pipe 1, ``~bits[0]`` stuck at 1 in the
       ``two`` term
     - The top Booth digit -1 (multiplier bits 23:21 at 101) also adds 2a.
       No case gave pipe 1 a multiplier from -0.75 to -0.5 of full scale.
     - The ``booth`` case from ``python3 -m model.directed_booth``, which
       takes the first seeded frame of steep and sparse tiles whose pipe-1
       operands reach that digit and whose pixels change when its partial
       product is wrong (27 of 512). It runs after ``holes``.
     - ``test=holes``
   * - 106, ``rpu_moment_acc.sv:227``, ``ready_q && next_beat == 4'd15``
       stuck at 1
     - While a frame's snapshot is taken, the depth port closes after every
       beat instead of at the end of each tile, for about 20 cycles at a
       frame start. The pixels stay the same.
     - The interface document now says when ``depth_tready`` may be low at a
       frame start, and the bench checks every frame that starts on an idle
       unit.
     - ``test=backpressure``
   * - 96, ``rpu_moment_acc.sv:456``, ``skid_count_q != 2'd0`` inverted in
       ``active_q``
     - The accumulator reports work whenever its skid buffer is empty, so
       ``u_cg_acc`` stays open while the unit is idle. Only power changes.
     - The plan now says when each root gate is closed, and the extra bench
       ``rpu_gate_tb`` watches the four root gates.
     - ``rpu_gate_tb``, ``test=grid_limits``
   * - 28, ``head_data[29]`` of bank 2's fill queue stuck at 0 at the SRAM's
       write data
     - Bit 5 of the even texel's alpha byte. The filter takes R, G and B
       only, so no output reads it.
     - Equivalent, listed in ``tb/README.rst``
     - survives

Each new check was first seen to fail on its bad input. We built the bench
against the mutated netlist of the whole run, where each mutant is switched
on by number, and ran the other checks on the RTL from before their fixes:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - First message
   * - ``booth`` case
     - mutant 3
     - ``MISMATCH ... frame 0 pixel 7 (tile 0, x 7, y 0)``
   * - ``depth_tready`` at a frame start
     - mutant 106
     - ``depth_tready low 4 cycles into a frame's first tile, after 4 beats``
   * - root gates
     - mutant 96
     - ``u_cg_acc open with the streams quiet and STATUS.BUSY at 0``
   * - ``test=frame_count``
     - RTL of ``6b2cb45``
     - ``FRAMES went from 2 to 2 over a core reset at edge -2 from a last
       pixel that was transferred`` (5 of 6 transferred frames lost)
   * - write captured at the release of ``hresetn``, now of a value other
       than ``FX``'s reset value
     - RTL of ``bb244e2``
     - ``write in the first cycle after hresetn: register 014 reads
       0005dc00, expected 0005dd00``

Result
------

From the draw's report::

    PASS  coverage     3 of 3 items passed, 189 s
    PASS  mutants      2 of 2 items passed, 476 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 28 (all): rtl/rpu_sram_256x64.sv:12: u_cache.g_bank[2].u_queue.head_data[29] stuck at 0 at pin wd_in of u_cache.u_bank2.u_macro
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run, ``6b2cb45``
     - This draw
   * - Mutants caught over all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants caught in control logic
     - 18 of 20 (90%)
     - 20 of 20 (100%), 19 by the design's own bench
   * - Lines covered
     - 96.1%
     - 98.0% (97.0% by the design's own bench)
   * - Branches covered
     - 92.3%
     - 95.8% (94.0% by the design's own bench)
   * - Time of all bench runs
     - 22.1 s
     - 30.9 s

The bench of ``8c0bbed`` also passes the gate-level check on the synthesized
and the detail-placed netlist of ``703a25e`` (``gatesim 24 of 24 items
passed``, from three random starts and from all ones), run from a copy of
the configuration that points at ``build/tb/rpu``. The routed netlist of that
RTL did not exist yet and was not simulated.

Open
----

The extra bench counts for coverage and mutants but not at a release, where
mutant 96 would survive and the control draw would be 19 of 20. The
sign-off command does not let the design's own bench see inside the design,
so the root gates can't be checked there. No other seed was drawn. The two
bench times were measured on a shared machine under different loads, so
their difference is only a rough guide.
