Runs
====

One row for each run of the flow that we kept, newest last, named after its record where it has one. Slack is setup in
mode ``func`` at SS, with scan flops, clock gates, 5% derates and the clock
uncertainty in. Up to detailed placement it is against the ideal clock and
hold is not judged. Runs that reach the clock tree give sign-off's slack on
extracted wires, and hold at FF. Overflow is that of a trial global route
after detailed placement, or of the flow's own global route once it has one. Area is the core area at the utilization of the
synthesized cells and macros (52%), and the cell area after placement. The
SRAM has a typical view only, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis, ``PIPE_COUNT`` 2
     - before ``eba1adf``
     - synthesis
     - -7 (estimate)
     - 
     - 
     - 
     - 
     - 70,770 cells, 10,228 of cells
   * - First synthesis, ``PIPE_COUNT`` 3
     - before ``eba1adf``
     - synthesis
     - -2 (estimate)
     - 
     - 
     - 
     - 
     - 74,407 cells, 10,707 of cells
   * - Unit regions at placement, regions as fences
     - before ``eba1adf``
     - detailed placement
     - -182.6
     - -13,886
     - not judged
     - 0
     - not routed
     - 33,448 core
   * - Unit regions at placement, regions lifted after the units spread
     - before ``eba1adf``
     - detailed placement
     - -42.2
     - -479
     - not judged
     - 0
     - not routed
     - 33,448 core, 11,761 cells
   * - first CI run, no setup repair at placement
     - ``cd5aedf``
     - detailed placement
     - -46.2
     - -876
     - not judged
     - 0
     - not routed
     - 32,369 core
   * - setup repair before legalization
     - ``cd5aedf``
     - detailed placement
     - 0.09
     - 0
     - not judged
     - 0
     - not routed
     - 32,369 core
   * - Reset pins in the crossing check
     - ``cbaee1e``
     - detailed placement
     - 23.4
     - 0
     - not judged
     - 0
     - not routed
     - 33,014 core, 11,480 cells
   * - ``PIPE_COUNT`` 3
     - ``cbaee1e``
     - detailed placement
     - 16.0
     - 0
     - not judged
     - 0
     - not routed
     - 34,072 core, 12,131 cells
   * - Sign-off checks on the placed layout
     - ``21d3007`` and edits
     - detailed placement
     - 17.8
     - 0
     - not judged
     - 0
     - V5 to V8 spacing clean on the grid
     - 32,805 core, 11,426 cells
   * - SRAM clocks on their nearest register's leaf
     - ``061dcda``
     - GDS
     - 28.5
     - 0
     - 5.3
     - 0
     - not run
     - 32,805 core
   * - First routed layout
     - ``061dcda``
     - GDS and a whole sign-off run
     - 28.2
     - 0
     - 8.5
     - 0
     - 336 markers of two rules at the grid's M5 to M8 vias
     - 32,805 core, 12,069 cells
   * - CI from a clean checkout, all seven steps passed in 5 min 48 s
     - ``061dcda``
     - detailed placement
     - 31.3 (2.5 at global placement)
     - 0
     - not judged
     - 0
     - not routed
     - 32,805 core, 11,426 cells
   * - Grid with M7 straps in place of stacked vias, to GDS
     - ``061dcda``
     - GDS
     - 19.9 (routed, SS)
     - 0
     - 4.6 (FF)
     - 0
     - 0 (drc 3 of 3 items, 74 of 368 windows; routing 6 of 6)
     - 
   * - First routed layout, grid tied through M7 straps, hold repaired to 15 ps at global route
     - ``b581466``
     - GDS and a whole sign-off run, which passes
     - 25.0
     - 0
     - 10.5
     - 0
     - clean
     - 32,797 core, 12,327 cells
   * - `Frozen RTL <final_signoff.rst>`_, warp lane's gate fix in
     - ``6b2cb45``
     - GDS and a whole sign-off run with ``--record``, which passes
     - 29.6
     - 0
     - 7.5
     - 0
     - clean
     - 32,805 core, 12,175 cells
   * - `Hold repair by endpoint class <hold_repair.rst>`_, 1,933 hold buffers where
       there were 6,901
     - ``f064642``
     - GDS, sign-off's slack, electrical and clocks, which pass
     - 29.1
     - 0
     - 9.2
     - 2 tracks on 2 edges
     - not run
     - 32,805 core, 11,785 cells
   * - `Hold repair by endpoint class <hold_repair.rst>`_ on the latest RTL,
       chains traced through inverters
     - ``bb244e2``
     - GDS, sign-off's slack, electrical and clocks, which pass
     - 24.0
     - 0
     - 10.0
     - 5 tracks on 5 edges
     - not run
     - 32,805 core, 11,747 cells
   * - `Sign-off on the fixed outline <outline_signoff.rst>`_, whole run from a
       clean checkout, SIGNOFF PASS with the outline goal
     - ``7f276b6``
     - GDS, whole sign-off and own checks
     - 24.0
     - 0
     - 10.0
     - 5 tracks on 5 edges
     - clean
     - 32,805 core, 11,747 cells
   * - `Register skew met <release_signoff.rst>`_, SRAM clock buffers on taps
       and a clock trim after routing, whole run from a clean checkout,
       SIGNOFF PASS and every own check
     - ``9c3cba1``
     - GDS, whole sign-off and own checks
     - 25.9
     - 0
     - 8.8
     - 7 tracks on 6 edges
     - clean
     - 32,805 core, 11,722 cells
   * - `Release 1.1 ECO <eco1.rst>`_, the slope limit on the routed 1.0
       layout, sign-off of the ECO configuration with the record and every
       own check on its layout, in the working folder
     - ``4d8690e`` (patched copy)
     - ECO stage, GDS, whole sign-off of ``rpu_eco1`` and own checks
     - 25.9
     - 0
     - 8.8
     - 
     - clean
     - 32,805 core, 11,732 cells
   * - `Release 1.1 <eco1.rst>`_, the ECO with its port step, whole release
       run of both configurations from a clean checkout, SIGNOFF PASS on both
       and every own check
     - ``8faf511`` (patched copy)
     - ECO stage and port step, GDS, whole sign-off of ``rpu`` and
       ``rpu_eco1`` and own checks
     - 25.9
     - 0
     - 8.8
     - 
     - clean
     - 32,805 core, 11,733 cells
   * - `Release 2.0: trial layouts <recovery_layouts.rst>`_, cell set,
       synthesis effort, virtual repair and each RTL round, one layout each
     - ``dc27508`` to ``54c18bc``
     - GDS; sign-off of ``m4`` and of DRC, LVS and routing on ``xp5``
     - 17.6 to 32.2 (flow)
     - 0
     - 1.8 to 8.5 (flow); 0.5 (``m4``, sign-off)
     - 1 to 60 tracks after repair
     - clean
     - 28,845 core, 9,311.8 to 10,902.5 cells
   * - `Release 2.0 <release_2_0.rst>`_, the frozen RTL on the 2.0 outline,
       whole sign-off with the record and every own check
     - ``8e2284a``
     - GDS, whole sign-off of ``rpu`` and own checks
     - 36.5
     - 0
     - 8.1
     - 60 tracks on 60 edges
     - clean
     - 28,845 core, 9,312 cells
   * - `Release 2.0 <release_2_0.rst>`_, whole release run from a clean
       checkout of the release commit, SIGNOFF PASS and every own check
     - ``729ab38``
     - GDS, whole sign-off of ``rpu`` with ``--release`` and own checks
     - 36.5
     - 0
     - 8.1
     - 60 tracks on 60 edges
     - clean
     - 28,845 core, 9,312 cells
   * - `Release 3.0 <release_3_0.rst>`_, both grades of the 3.0 RTL, whole
       sign-off of each and own checks; ``rpu`` without rebuilt logic at
       placement (attempt 1 at its placed-cell goal)
     - ``aa599c0``
     - GDS, whole sign-off of ``rpu`` and of ``rpu_fast``
     - ``rpu`` 28.0, ``rpu_fast`` 21.6; attempt 1 16.9 (flow)
     - 0
     - 6.4, 8.1; attempt 1 9.0 (flow)
     - not judged
     - clean
     - 28,845 core; 9,410.2 and 9,418.5 cells; attempt 1 69,191 placed
   * - `Release 3.0 <release_3_0.rst>`_, main's layouts with 2.0's pins,
       whole sign-off of each grade with its record and own checks; the hold
       margin at global route at 10 ps in ``rpu`` (attempt 3 at its
       placed-cell goal), attempts 2 and 3 in folders of their own
     - ``1d52e1d`` (``rpu``), ``a4c09ff`` (``rpu_fast``)
     - GDS, whole sign-off of ``rpu`` and of ``rpu_fast``
     - ``rpu`` 30.8, ``rpu_fast`` 10.6; attempt 2 16.6 (flow)
     - 0
     - 5.2, 9.4; attempt 2 10.0 (flow)
     - not judged
     - clean
     - 28,845 core; 9,441.7 and 9,427.2 cells; 66,731 and 66,407 placed;
       attempt 2 67,057 placed
   * - `Release 3.0 <release_3_0.rst>`_, release run of both grades from a
       clean checkout of the release commit, SIGNOFF PASS and every own check
     - ``9808f6a``
     - GDS, whole sign-off of ``rpu`` and ``rpu_fast`` with ``--release``,
       own checks and the pin comparison
     - ``rpu`` 30.8, ``rpu_fast`` 10.6
     - 0
     - 5.2, 9.4
     - not judged
     - clean
     - 28,845 core; 9,441.7 and 9,427.2 cells; 66,731 and 66,407 placed
   * - `Release 3.1 <release_3_1.rst>`_, both grades of the 3.1 RTL with
       145 groups of spare cells, whole sign-off of each with its record and
       own checks
     - ``5df4582``
     - GDS, whole sign-off of ``rpu`` and of ``rpu_fast``
     - ``rpu`` 25.7, ``rpu_fast`` 22.4
     - 0
     - 6.4, 9.3
     - not judged
     - clean
     - 28,845 core; 9,621.9 and 9,643.4 cells; 68,615 and 69,418 placed
   * - `Release 3.1 <release_3_1.rst>`_, release run of both grades side by
       side from a clean checkout of the release commit, SIGNOFF PASS and
       every own check
     - ``5df4582``
     - GDS, whole sign-off of ``rpu`` and ``rpu_fast`` with ``--release``,
       own checks and the pin comparison
     - ``rpu`` 25.7, ``rpu_fast`` 22.4
     - 0
     - 6.4, 9.3
     - not judged
     - clean
     - 28,845 core; 9,621.9 and 9,643.4 cells; 68,615 and 69,418 placed
   * - `Release 3.2: the H_SAT fix in metal <eco2.rst>`_, the ECO stage on
       main's 3.1 layouts, sign-off of both ECO configurations and their own
       checks
     - ``fd79340``
     - GDS, whole sign-off of ``rpu_eco2`` and ``rpu_fast_eco2`` with
       ``--record``, own checks
     - ``rpu_eco2`` 19.9, ``rpu_fast_eco2`` 22.4
     - 0
     - 6.4, 8.0
     - not judged
     - clean
     - 28,845 core; 9,621.9 and 9,643.4 cells; 68,615 and 69,418 placed,
       as 3.1
   * - `Release 3.2: new layouts with the port mends <release_3_2.rst>`_,
       both grades laid out anew from the RTL with ``H_SAT`` and the five port
       mends, sign-off and own checks
     - ``24cddf8``
     - GDS, whole sign-off of ``rpu`` and ``rpu_fast`` with ``--record``,
       own checks, the pin comparison with each other and with 3.1
     - ``rpu`` 25.0, ``rpu_fast`` 22.1
     - 0
     - 2.8, 8.3
     - not judged
     - clean
     - 28,845 core; 9,645.4 and 9,810.9 cells; 69,319 and 71,845 placed
   * - `Release 3.2 <release_3_2.rst>`_, release run of both grades side by
       side from a clean checkout of the release commit, SIGNOFF PASS and
       every own check
     - ``f1c7c96``
     - GDS, whole sign-off of ``rpu`` and ``rpu_fast`` with ``--release``,
       own checks and the pin comparison
     - ``rpu`` 25.0, ``rpu_fast`` 22.1
     - 0
     - 2.8, 8.3
     - not judged
     - clean
     - 28,845 core; 9,645.4 and 9,810.9 cells; 69,319 and 71,845 placed
   * - `The same-edge pose mend <same_edge_pose.rst>`_, first layouts of
       the mended RTL, sign-off of both grades
     - ``58916b1``
     - GDS, whole sign-off of ``rpu`` and ``rpu_fast`` with ``--record``,
       ``rpu`` failing hold at FF on a spare flop's scan path; own checks
       stopped
     - ``rpu`` 24.7, ``rpu_fast`` 21.2
     - 0
     - -0.14, 2.9
     - not judged
     - clean
     - 28,845 core; 9,666.3 and 9,652.0 cells
   * - `The same-edge pose mend <same_edge_pose.rst>`_, the scan inputs
       behind spare flops padded in the port hold stage, sign-off and own
       checks of both grades
     - ``9f1e8cf``
     - GDS, whole sign-off of ``rpu`` and ``rpu_fast`` with ``--record``,
       own checks (the hand-off model comparison fails on ``pose_valid``
       hold), the pin comparison
     - ``rpu`` 24.7, ``rpu_fast`` 21.2
     - 0
     - 5.4, 10.1
     - not judged
     - clean
     - 28,845 core; 9,667.3 and 9,653.2 cells; 69,166 and 69,692 placed
   * - `The stale prefetch pin <stale_pin.rst>`_, both grades laid out anew
       from the RTL with the texel cache's pin mend, sign-off and own checks
     - ``f83d784``
     - GDS, whole sign-off of ``rpu`` and ``rpu_fast`` with ``--record``,
       own checks, the pin comparison with each other and with 3.2
     - ``rpu`` 31.9, ``rpu_fast`` 20.5
     - 0
     - 7.4, 10.1
     - not judged
     - clean
     - 28,845 core; 9,646.8 and 9,825.6 cells; 69,083 and 71,911 placed
