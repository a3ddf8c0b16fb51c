Design review
=============

The plan was reviewed against the requirements before design work, by
reading, with each fault shown on a concrete failing case. A second reading
found the cases S1 to S6, and the plan as changed for them was read again
(cases P1 onwards). Each row names the test or run that covers it. At the
commit named in the README every one of them passes; what they leave open is
listed there.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 128 multiply-adds with two file operands each fill all 256 read slots
       of a 64-cycle tile, so one more read makes the tile 65 cycles.
     - high
     - Operands from the bypass wherever fresh, the reciprocal fed from the
       bypass, moments given write slots; the schedule counted in read,
       write and bypass slots and held to 60 cycles.
     - Slot count in ``doc/solve_schedule.rst``; assertion on tile starts in
       the solve sequencer; ``test=workload`` figure ``pixels_per_kcycle``.
   * - R2
     - A seam band between a near and a far tile samples a block column that
       neither tile's corners span, a demand miss of 64 cycles or more per
       edge.
     - high
     - Seam-band corners mapped through the neighbour's homography too,
       blocks pinned while a tile needs them, valid only when fully written,
       largest holding footprint stated (57 x 25 texels).
     - ``test=geometry`` (near and far tiles bit-exact, oversized footprint
       stalls without corruption).
   * - R3
     - A 128-bit fill beat held as one entry needs two banks in one cycle and
       finds too few free cycles, so the buffer grows until ``tex_rready``
       falls.
     - medium
     - A queue of 64-bit fill words per bank.
     - ``test=workload`` at 64-cycle latency; assertion that no fill queue
       overflows.
   * - R4
     - Row 0 of frame f+1 is solved while row 255 of frame f is warped, so one
       snapshot serves two frames.
     - high
     - The engine's copy taken at the frame's first tile; the warp's
       configuration carried with each row in the homography buffer.
     - ``test=geometry`` (base, stride, intrinsics, grid and seam changed every
       frame).
   * - R5
     - Clock gates shut during reset leave idle units' valids unknown.
     - high
     - The synchronized reset forces every gate of its domain open.
     - Four-state simulation after reset; ``test=reset_sweep``.
   * - R6
     - Without a frame marker on the pose stream, a reset or a lost packet
       shifts every later row.
     - high
     - ``pose_user`` on row 0's packet, row matching with drop and realign,
       ``POSE_ERR``.
     - ``test=pose_drop``; ``test=core_reset``.
   * - R7
     - A fabric reset during the snapshot can load enable 1 with half-reset
       data.
     - medium
     - The snapshot commits only if no fabric reset is seen within 8 core
       cycles after loading.
     - ``test=fabric_reset`` (reset at each cycle of the snapshot transfer).
   * - R8
     - Texel reads outstanding across a core reset return stale beats that
       shift every later fill.
     - medium
     - The texel fabric is reset with ``core_rst_n``; ``CTRL.ENABLE`` and
       ``STATUS.BUSY`` serve a controlled reset.
     - ``test=core_reset`` (reset in mid-fill with the memory model reset).
   * - R9
     - Six macros with 10 um channels do not fit a south row with legal taps.
     - high
     - Channels of at least 14 um, the row under the solve engine's east
       side, both rows checked whenever the outline moves.
     - The floorplan check in CI; early sign-off on the placed DEF.
   * - R10
     - The west third held the solve engine and three other units at 45 to
       52% final density.
     - high
     - Regions sized from each unit's synthesized area at one final density.
     - Per-region density and congestion at global route, in ``runs/``.
   * - R11
     - The glue estimate cannot hold the macro channels' port registers and
       hold buffers.
     - medium
     - Estimates read as placed cells, macro port logic counted with its
       unit, the first synthesis reporting channels apart.
     - Per-unit cell table of the first synthesis, in ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A steep tile needs block rows 12 to 16, which share entries, while each
       is pinned, so the warp waits for ever.
     - high
     - The warp's demand request replaces any occupant of its blocks' entries;
       the blocks of one 2 x 2 footprint never share an entry.
     - ``test=geometry`` (oversized footprint).
   * - S2
     - Empty and singular tiles have no defined homography.
     - high
     - ``m = 0`` for an empty tile, ``m = [0, 0, sd / n]`` when the
       determinant is 0, both bit-exact through the schedule's predicates.
     - ``test=holes``; model tests.
   * - S3
     - Tiles of frame f still in the FIFO are solved with frame f+1's
       snapshot.
     - high
     - The engine copies the pending snapshot only at the next frame's first
       tile; the accumulator holds the next frame's first beat until the
       pending snapshot is taken.
     - ``test=geometry``.
   * - S4
     - The first AHB write after a fabric reset completes while the slave is
       still in reset inside, and is lost.
     - medium
     - The address phase is captured during reset (masters drive IDLE then),
       and its data phase is held until the slave leaves reset. The first fix
       still lost the write, because the reset's last edge sampled the idle
       bus over it. In reset the phase is now sampled only when the bus was
       idle at the edge before.
     - ``test=fabric_reset`` and ``test=reset_sweep`` (a write of ``FX``
       other than its reset value, read back); the configuration slave's
       unit bench.
   * - S5
     - After a core reset between a frame's first depth beat and its row-0
       pose, poses can stay a frame behind with no flag.
     - high
     - After a core reset, pose packets are dropped until ``depth_tuser`` and
       then until a packet with ``pose_user``; a source must not send a row's
       pose before the frame's first depth beat.
     - ``test=core_reset``.
   * - S6
     - An asynchronously asserted reset drops ``pix_tvalid`` inside the
       compositor's setup window.
     - medium
     - The reset synchronizer samples the pin on the clock, so reset enters
       on an edge; the minimum reset length covers the two cycles.
     - ``test=core_reset`` (port outputs checked on edges); crossings check.

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An identity warp offset by 4 texels vertically, with a one-block
       prefetch margin and no read reuse, needs 64 beats and 32 words a bank
       per 64-cycle tile, twice the free bank cycles, so the warp runs at 0.8
       pixel a cycle.
     - high
     - No prefetch margin beyond the box's rounding bound, last word per bank
       reused, 16 bursts outstanding.
     - ``test=workload`` (scenes shifted by non-aligned offsets) at 64-cycle
       latency.
   * - P2
     - A fabric reset during the snapshot handshake leaves the frame's first
       tile waiting for a snapshot that never comes, and the FIFO fills.
     - high
     - An abandoned or uncommitted snapshot commits the previous one again.
     - ``test=fabric_reset`` (reset at each cycle of the transfer).
   * - P3
     - At 16 tiles a row, drain and setup add about 100 cycles to 16 x 60,
       over the 1,024 that the warp takes.
     - medium
     - The row budget is stated from 32 tiles up; narrower grids run below
       one pixel a cycle.
     - Row counts in ``doc/solve_schedule.rst``.
   * - P4
     - Setup writes fall under the rule that suppresses invalid stages, and
       the exponent seen by the reciprocal's first consumer is undefined.
     - medium
     - Setup writes always take effect; the slot is forwarded in the cycle
       that the result is on the bypass; every operation of a tile completes
       within its last stage.
     - The model's instruction-level simulation against the operation list.
   * - P5
     - A lost pose packet leaves the last row waiting for a packet that the
       source may not send until the next frame's depth, which can't enter.
     - medium
     - Row 0 takes only a ``pose_user`` packet; a ``pose_user`` packet at a
       later row, or a wait of 65,536 cycles, reuses the previous row's pose.
     - ``test=pose_drop``.
   * - P6
     - Two error beats in consecutive core cycles toggle the event twice
       within one ``hclk`` period, and a reset of one side invents an event on
       the other.
     - medium
     - Pending bits with a four-phase handshake; no event detection during
       either reset and two cycles after. The frame count's core side is
       reset by the fabric reset alone, so its channel is quiet only during
       that reset, and a core reset neither loses nor adds a frame.
     - ``test=axi_err`` (a whole erroring burst); ``test=fabric_reset``
       (``FRAMES`` stays 0); ``test=frame_count`` (core reset stepped
       across a frame's last pixel); ``test=reset_sweep``.
   * - P7
     - With ``tex_rready`` always high, each bank's fill queue must hold 16
       words or more, 4,096 flops in all.
     - medium
     - Queues of three words a bank; ``tex_rready`` falls while a queue that
       the next beat writes is full.
     - Assertion on queue occupancy; ``test=workload``.
   * - P8
     - A tile at the stated footprint limit, misaligned, widens into a box
       whose ends share entries, and a prefetch that waits for a pinned entry
       would deadlock.
     - low
     - The footprint stage never waits for a pin of its own tile; the limit is
       restated as 57 x 25 texels.
     - ``test=geometry``.
   * - P9
     - A one-bit frame parity lets frame f+2 hit a block left by frame f.
     - low
     - Entries of a frame's parity are invalidated when the footprint stage
       starts that frame.
     - ``test=geometry`` (source base changed between frames).
   * - P10
     - One pipe can't reach II of 60.
     - low
     - The plan states that one pipe gives about half a pixel a cycle and is
       not used.
     - Schedules for one, two and three pipes in ``doc/solve_schedule.rst``.
   * - P11
     - The windows in which a write or an enable change meets the snapshot
       are not stated, so a testbench can't predict them.
     - low
     - The interface states both windows in cycles.
     - ``test=config``.

Review of the release 1.1 change
--------------------------------

The slope limit (Release 1.1: the slope limit) was read against the
requirements, the specification and its ECO plan before the RTL changed, by
a reader with no part in it, who worked each case below on the 1.0 reference
model with the rule as the plan wrote it. E2 changed the rule: the overflow
of the slope numerators marks the tile too.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Quotients 49,152 and -49,153 are marked and 49,151 and -49,152 are
       not, as the rule states, but a quotient of 49,151 rounds to a slope of
       49,152, so the rounded slope is not the test. At the limit two
       neighbouring tiles can map 68 px apart where ``m.b`` is large.
     - low
     - The rule is stated on the quotient before rounding, and the step at
       the limit is stated. The check is about 35 cells a pipe, not two gates.
     - ``SlopeLimit`` model tests; ``test=holes`` runs ``plane_limits``,
       with tiles at 49,151, -49,152, 49,152 and -49,153.
   * - E2
     - A half-filled flat tile at 50,000 (12.2 per metre) saturates
       ``qb.0``, but its slope quotient is -27,778, so it is not marked and
       maps 52 px from the double-precision result.
     - high
     - The six operations of ``qb`` and ``qg`` fold their overflow into the
       mark (field ``sat_en``), five cycles after issue, before the slopes.
     - ``SlopeLimit`` model tests and the sweeps (``runs/eco1.rst``); the
       ``plane_limits`` case.
   * - E3
     - Near-line sparse tiles: holds. Of 20,000 tiles, no unmarked one
       saturated an operation of the plane other than ``qb`` and ``qg``.
     - none
     - None.
     - Sweeps in ``runs/eco1.rst``.
   * - E4
     - The bounds on the partial sums of ``g`` and ``s`` are 7,170,048 and
       7,503,872, a little above the figures written, and the final sums of
       ``g2`` and ``s`` were not bounded (the worst seen is 93% of range).
     - low
     - Figures corrected, the final sums stated as swept, not bounded.
     - Release 1.1: the slope limit; sweeps.
   * - E5
     - A full tile at 4 per metre with slopes of 0.0399, inside the
       envelope, at tile (0, 0) and 8.5 mm of translation saturates every
       homography entry, because the camera passes within the translation of
       the plane.
     - medium
     - No slope limit prevents it. Stated as a known limit in the plan and
       the release note. From release 3.2 ``STATUS.H_SAT`` reports a tile
       whose entry saturates in its last multiply-add. A tile that saturates
       only inside the sums of its entries is not reported (8.1% of the
       clipped tiles of the sweep).
     - Release 3.2: the homography saturation flag; the ``h_sat`` checks of
       ``+test=axi_err`` on the patched copy; ``python3 -m model.h_sat_sweep``.
   * - E6
     - Slope terms at the six-cycle latency: holds over bubbles, drains, row
       setup, back-to-back marked tiles and a marked tile before an unmarked
       one. Wrong placements of the checks fail.
     - none
     - The generator keeps refusing a schedule that breaks the window.
     - ``model.generate``'s check in the simulator; ``SlopeLimit`` tests.
   * - E7
     - Core reset in the middle of a marked tile: holds, since the next
       tile's clear comes before its first slope term.
     - none
     - None.
     - ``test=holes``, reset inside a marked tile of ``plane_limits``.
   * - E8
     - A marked tile after an empty one and before a singular one: holds.
     - none
     - None.
     - ``plane_limits`` tiles 9, 10 and 11.
   * - E9
     - The frozen check counts the clock tree's sinks and removed cells, so
       an ECO that adds flops and removes dead cells fails it as planned.
     - high
     - The added flops and removed cells are listed under ``except`` with
       the reason.
     - ``frozen`` in the ECO's sign-off.
   * - E10
     - A new register on a leaf under a register-file or stage clock gate
       would miss the clear.
     - medium
     - Each new register takes the leaf of the nearest register on the same
       synthesized clock, and equivalence compares clocks.
     - ``equiv`` and ``rtl`` in the ECO's sign-off; ``make eco-equiv``.
   * - E11
     - The netlist change was not defined across two separate syntheses,
       and no proof of the result was stated.
     - medium
     - Changed endpoints are found by function, and the routed ECO netlist
       is proved equal to the patched RTL.
     - ``make eco-equiv``, ``make eco-case``.
   * - E12
     - The scan chain list and the shift simulation of the changed chain
       were not said to be redone.
     - low
     - The ECO writes its own chain list, and scan shift runs on its layout.
     - ``make rpu_eco1-scan-shift``.
   * - E13
     - The plan's field count and widths disagreed, and the sweep was not in
       the model.
     - low
     - Corrected; the sweep is ``model/plane_sweep.py`` in the patch.
     - Release 1.1: the slope limit.

The rows of E10 to E13 name the ECO's commands, which run at the tag ``v1.1``.

Review of the release 2.0 plan
------------------------------

The area recovery (Release 2.0: area recovery) was read by a reader with no
part in it, who had only the specification and the interface document. The
reader recomputed the bounds (the warp reciprocal over every ``W`` in C, the
mapping and blend ranges, the box clamp), modelled the fill queues against the
warp's bank reads cycle by cycle, and redid the outline and goal arithmetic.
Three of the faults rest on rules that the RTL had kept since 1.0 but that the
documents did not state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Frames of 1 x 1 tiles, each with its own image, with ``pix_tready``
       low: the footprint stage runs four tiles ahead, starts frame f+2 while
       frame f's tile is in the warp, and by the text invalidates frame f's
       blocks, which share its parity.
     - high
     - The footprint stage already waits, before it starts a frame, until no
       tile of that parity holds a slot and no request of that parity is in
       the cache's pipeline. The specification now states the wait.
     - ``+test=backpressure`` on ``tests/cases/frames``, which a copy
       without the wait fails (66 to 80 wrong pixels in three frames).
   * - F2
     - ``tiles_x = 1``: the frame's last tile waits in the single queue entry
       while the engine copies the next frame's snapshot, so its record would
       carry the next frame's warp configuration.
     - high
     - The engine copies a snapshot only with the output queue empty; the
       specification said "entered the loop" and now states the rule.
     - ``+test=backpressure`` on ``tests/cases/frames``, whose frames one
       tile wide have their own source bases; a copy without the rule fails
       13 of 15 frames.
   * - F3
     - ``xs_n - xs`` reaches 711,334, which 20 bits can't hold: at seam 1,
       column 7, with ``h2`` of 2^23 - 1 and -2^23 in the two homographies, a
       20-bit difference gives ``xb`` = -524,192 where 96 is right.
     - high if built so
     - The blend forms the difference and the product in 27 bits, and ``xb``
       lies between ``xs`` and the mean of ``xs`` and ``xs_n``, so 20 bits
       hold it. Only the form ``xs + rne(a (xs_n - xs), 5)`` is exact on
       ties, and the RTL rounds by the parity of ``a (xs_n - xs)``.
     - ``make warp-bound`` (``|xs| <= 355,667``); the form in
       ``rtl/rpu_seam_blend.sv``. No directed bench case at these values.
   * - F4
     - Sixteen bursts of two beats over a round trip of about 67 cycles carry
       0.478 beats a cycle, but every unit-scale tile needs 0.5, so the fill
       would hold the rate near 955.
     - medium
     - The specification now says that 16 bursts keep up only within a
       64-cycle round trip, which the bench's 64-cycle memory gives.
     - Workload at 961.8 pixels per 1,000 cycles.
   * - F5
     - The listed savings add up to about 69,440 placed cells, 2,686 over
       the goal.
     - medium
     - The four-stage warp reciprocal was built (1,242 cells), and the goal
       is judged on the 2.0 layout, not on the sum of estimates.
     - Run record "Release 2.0: trial layouts"; ``placed_cells`` at sign-off.
   * - F6
     - The interface's ``depth_tready`` rule, the band between the macro
       rows, the list of 1.1's layout cells, three ranges of the moment
       table and the range of ``W`` did not match the numbers.
     - low
     - Each text corrected (50 beats, 52.1 um between the halos, 501 cells
       rebuilt by repair, the true maxima, a half-open range).
     - The documents.
   * - F7
     - The output queue's margin at 32 tiles is given as about 110 cycles,
       where the reader's model of ``II`` 47, 3 stages and a 97-cycle setup
       gives about 497. Neither was measured.
     - low
     - Left as an estimate in the specification.
     - Locked bench rate; no run logs the margin.

The reader found no fault in the warp reciprocal over every ``W`` (``dd -
2^23`` within -21,788 to 21,789), in ``|X'|`` and ``|xs|``, the 8-bit block
numbers, the fill queues of two words, the 50- and 98-beat ``depth_tready``
figures, the register counts, the one-entry queue's admission (no deadlock),
the pose storage, the outline arithmetic and its grid, and the snapshot
timing.

Review of the release 3.0 plan
------------------------------

The plan for the 800 ps grade (Release 3.0: the 1.25 GHz speed grade) was
read by a reader with no part in it, who had only the specification and the
interface document. The reader worked path budgets at 800 ps, the fill at a
76-cycle round trip, leakage against the idle ratio, hold at FF with faster
cells and the pose port change through the text, with the documents' own
figures; it ran no tool. G3 and G4 are the reader's estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - No figure shows setup met at 800 ps with the 3.0 RTL: the routed
       figures are the first trial's, on the 2.0 RTL, which missed by 40.1 ps
       (pose) and 8.3 ps (warp reciprocal); the second trial gave no setup
       slack and did not name its RTL. The read-plus-bypass claim cites the
       operand shift class, a different path.
     - high
     - The pose port change, then both grades laid out from one commit and
       signed off; the specification gives the 3.0 layout's classes beside
       the first trial's, and names the operand-shift class for what it is.
     - Sign-off ``slack`` of ``rpu_fast``; ``make setup-classes
       GRADE=rpu_fast``.
   * - G2
     - ``pose_ready`` becomes ``ready_q`` AND the solve gate's enable, an OR
       of registers in three units, against the interface's rule that every
       output is driven by a register; at 800 ps the path has about 338 ps
       after the pose output delay, and no class lists it.
     - medium
     - The interface document states the exception and what drives the pin
       (registers and the core reset, no input); the pin keeps the pose
       stream's output delay, which sign-off times in both grades.
     - Sign-off ``slack`` and ``constrained`` of both grades; the pose port
       bench and its case that drives ``pose_ready`` without the enable.
   * - G3
     - No workload power is given for the grade; scaling 2.0's 63.30 mW with
       the trial's cell area gives 78.7 to 79.4 mW against 78.2 mW.
     - medium
     - Sign-off's power of the grade runs the workload at 800 ps (the
       grade's configuration passes the bench that period).
     - Sign-off ``power`` and ``goals`` of ``rpu_fast``.
   * - G4
     - The 2% IR drop check rests on 2.0 mW a macro and 941 ps activity; at
       26% more standard-cell power, a 2.0 rail above 1.59% would fail.
     - medium
     - Sign-off's IR analysis of the grade takes the grade's own power at
       800 ps; the macro figure stays the specification's 2.0 mW.
     - Sign-off ``ir`` of ``rpu_fast``.
   * - G5
     - 20 outstanding bursts change the product's interface too (at most 16
       before), and the rate holds only if the fabric takes 20 reads in
       flight within about 83 cycles; with 16 the workload gives about 850.
     - medium
     - The interface document states the change for both grades and what the
       fabric must give, in cycles and in ns per grade.
     - ``make workload-latency`` (64 and 76 cycles) and its record, with the
       849.8 of 16 bursts.
   * - G6
     - The grades differ at the hand-off in more than the period: clock
       arrival at the port registers, SLVT views, power and leakage; and the
       product grade changes too without a word on its new sign-off.
     - medium
     - The integration notes give a table of the differences; both grades
       are signed off from one commit, and their abstracts are compared.
     - ``make handoff-pins`` and its moved-pin case; ``make handoff-read`` of
       each grade.
   * - G7
     - ``depth_tvalid`` still reaches ``u_cg_acc``'s enable in the same
       cycle; it met by 43.9 ps only because the tree clocked that gate at
       196.5 ps, and at the solve gate's 147.0 ps it would miss by 5.6 ps.
     - low
     - Fixed in 3.1: the accumulator registers ``depth_tvalid`` on the
       free-running clock and opens its gate a cycle later, ``depth_tready``
       is high only while the gate is open, and ready and the frame tracker
       load on the free-running clock.
     - ``make moment-acc`` and its seven wrong accumulators; the gate bench
       in sign-off ``bench``; sign-off ``slack``.
   * - G8
     - "Every cell on a clock net keeps its flavor" reads as every flop, so
       a flop that repair made SLVT is never recovered, and recovery is
       judged on setup alone.
     - low
     - The specification says that flops keep the flavor repair gave them
       (the test is a pin on a net of clock type), and that slew, load and
       hold at FF are checked after recovery by the final stage and by
       sign-off.
     - The recovery stage's log; sign-off ``electrical`` and hold at FF.
   * - G9
     - The idle ratio's headroom ignores that leakage raises full load too
       (1.54 mW, not 1.3), and the flavor counts and the placed-cell count
       of the second trial disagree by 11.
     - low
     - Corrected; the 11 are tie cells and other cells of a core subtype,
       which the flavor counts hold and the standard-cell count does not,
       and ``make targets`` fails when the flavors do not add up to them.
     - The documents; ``make targets``.
   * - G10
     - Stale at 800 ps: the clock table's 0.941 ns, the row time in cycles,
       the pose timeout's "two row times", the root gates' clock lead, and a
       cross-reference to a 2.0 section.
     - low
     - Each text gives both grades or the measured figures.
     - The documents.
   * - G11
     - The documents give no synchroniser MTBF at either period, and the
       SRAM paths rest on a typical-only view with a 10% derate.
     - low
     - Left open: the kit's Liberty gives no resolution constants, so no
       MTBF is computed; the SRAM view is listed as open in the README.
     - Not covered.

Review of the release 3.1 plan
------------------------------

The plan for spare cells (Release 3.1: spare cells) and the accumulator's
gate change were read by a reader with no part in them, who had only the
specification, the interface document and the plan. The reader mapped a patch
of the 1.1 kind onto the spare functions by synthesis, took delays and
leakage from the kit's RVT tables, and worked the depth port through the text
cycle by cycle. The rows answer the first form of the section, which had 92
groups of 19 cells with more gates of three inputs and fewer two-input gates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Seven groups (105 gates) were to hold a fix of 1.1's size, with 11.7%
       for the growth from complex cells to simple ones. A patch of the 1.1
       kind is 81 gates and 6 flops in the cells that synthesis uses, but 165
       on the spare functions (61 to 63 each of NAND2 and NOR2), which fit
       neither 7 groups nor 10.
     - high
     - The mix now follows that mapping (7 NAND2 and 7 NOR2 in a group), and
       the count comes from its ratio: 11 groups in every unit, 154 two-input
       gates against some 146 for a fix of 1.1's size.
     - The specification's count; the spares stage's table by unit. No
       script maps reference patches onto one unit's spares, so the fit is
       not checked by a tool.
   * - H2
     - Groups spread by cell count over a whole unit, so a fix that needs
       most of them spans it: ``u_hbuf`` lies along three macro channels,
       about 99 um, and a NOR2xp33 driving that far takes some 377 ps at SS.
     - medium
     - The stage prints each unit's largest distance between groups, and the
       specification says that a fix across a spread-out unit uses the
       groups' buffers on its long nets. No bound is set.
     - The spares stage's log. Open: no check against a bound.
   * - H3
     - The extra groups of the units where fixes are likely were spread over
       the whole unit, so a control block of 2,500 cells in ``u_warp`` would
       have two of them at most.
     - medium
     - The four extra groups are placed on the cells of the control block,
       found by name pattern.
     - The spares stage's log and ``spares.txt``.
   * - H4
     - No group stood at the glue at the top (root gates, their enables,
       reset synchronizers), where the last two RTL changes landed.
     - medium
     - Four groups of their own, placed on the glue's cells.
     - ``spares.txt``. Not covered: a dry run of a wiring-only change there.
   * - H5
     - A new event channel of the status crossing takes five flops on
       ``core_clk`` and four on ``hclk``, and the slave had three and seven;
       nothing kept a spare flop from ending a chain, where a fix could make
       it the first stage of a synchronizer.
     - medium
     - The slave has 15 flops, 8 on ``hclk``, two of each clock at the status
       crossing; the scan stitch ends no chain on a spare flop.
     - ``scan_chains.txt`` of each layout and the scan stitch's log; the 3.2
       ECO's crossings check.
   * - H6
     - The specification did not say how spare flops, registers that the RTL
       lacks, pass the register comparison of equivalence.
     - medium
     - Stated: in functional mode they have a tied ``D`` and reach only scan
       inputs, so they are no compare point.
     - Sign-off ``equiv`` and ``rtl`` on both 3.1 layouts; CI's equivalence.
   * - H7
     - The recipe for a register with an enable had no reset, and
       ``SDFHx1`` has no reset pin, so such a register would read X or a
       random value after reset.
     - low
     - The recipes put the reset into ``D``, and a sticky flag lets a set win
       over a clear in the same cycle.
     - The 3.2 ECO's four-state check.
   * - H8
     - The interface still said that every output but ``pose_ready`` is a
       register's, and that a frame's first beat finds ``depth_tready`` high,
       though it is now low while the accumulator's clock is stopped.
     - low
     - Both texts corrected.
     - ``make moment-acc``.
   * - H9
     - ``spare_UNIT_GROUP_CELL`` is not unique, since a group has two or more
       cells of some types.
     - low
     - Names end in the index of the cell within its type.
     - The spares stage, which stops on a name that exists.
   * - H10
     - The spares' leakage and clock power were not stated.
     - low
     - Estimated in the specification: about 0.2 to 0.25 mW of idle power
       at SS, one point of idle ratio.
     - ``make idle-ratio`` on both 3.1 layouts.
   * - H11
     - ``rpu``'s hold margin of 10 ps at global route leaves 3.7 ps after the
       measured loss, which a reroute in a later fix may take.
     - low
     - Kept: 14 ps cost 415 placed cells in 3.0, over the cell goal. A fix
       reroutes only its nets and their neighbours, and mends hold with spare
       delay cells.
     - Hold at FF in the 3.2 ECO's sign-off.
   * - H12
     - The section cited a review row where it should describe the change.
     - low
     - The change is described in words.
     - The specification.

Review of the release 3.2 function
----------------------------------

The ``STATUS.H_SAT`` flag (Release 3.2: the homography saturation flag) was
read by a reader with no part in it, who had only the interface document,
the specification and the change's own document, and worked the cases by
hand; the reader computed the homography of the E5 example in floating
point and ran nothing of the design. The patch and its documents were then
corrected for every row but I4, whose fix belongs to the ECO stage. I2 is
fixed in the count, and its netlist checks wait for that stage too.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The fabric-reset example fails for a long reset: with ``hresetn`` held
       for 80 ``hclk`` cycles after tile (0, 0) set the flag, tile (0, 3) is
       solved while the fabric is still in reset, its events are lost, and
       the flag reads 0, where the example says 1.
     - medium
     - Fixed: the example is conditional, and the interface states that a
       tile whose clipped entry is formed in the reset, one ``hclk`` cycle or
       more before ``hresetn`` rises, is lost, and one formed 2 cycles or
       more after it sets the flag.
     - ``+test=axi_err`` on the patched copy: a reset of the minimum length
       before tile (0, 3) (flag 0, then 1) and one held until the frame has
       ended (flag 0 after it, ``FRAMES`` 0); the directed mutant whose
       acknowledge waits out the reset.
   * - I2
     - The size count walks back from the new registers' ``D`` pins and
       misses the STATUS read path: bit 3 of the 3.1 read multiplexer has no
       STATUS term, so a fix of the counted gates alone still reads 0.
     - medium
     - Fixed: the ECO stage finds ``u_cfg.rdata_q[3]`` among the changed
       registers of both grades, cuts the net into its ``D`` and drives it
       from spares that add the ``STATUS`` term (specification, Release 3.2,
       section The fix in metal).
     - The sign-off command's equivalence check of each ECO layout with the
       patched copy's synthesis, and its gate-level bench runs on the ECO
       netlist (run record "Release 3.2: the H_SAT fix in metal").
   * - I3
     - The E5 example can't be reproduced from the interface: it gives no
       rotation, and with no rotation all eight entries clip, not four; the
       change's document gives the slopes as +0.0399, with which nothing
       clips.
     - medium
     - Fixed: both documents give the slopes as -0.0399 and the pose with no
       rotation. The four entries are those that clip in their last
       multiply-adds; the exact homography is out of range in all eight,
       and the other four clip inside their sums.
     - The model test ``test_interface_example``: the example as written
       clips ``h0``, ``h2``, ``h4`` and ``h5``, the exact homography leaves
       the range in all eight entries, +0.0399 clips nothing, and frame 2 of
       case ``h_sat`` sends that pose.
   * - I4
     - The spare check holds every spare input to its tie net, so it fails
       on any fix that uses a spare, and nothing holds a used spare flop's
       scan pins, clock and chain place to the base.
     - medium
     - Fixed. Given the list of used spares, which the ECO stage writes, and
       the 3.1 layout, the check exempts the listed spares from the tie rules
       and holds every spare flop's clock, scan enable, scan input and scan
       loads to the 3.1 layout (specification, Release 3.1: spare cells,
       section Spares used by a fix).
     - ``make check-spares-eco-case`` on a wired copy of each grade's 3.1
       layout, which must pass, and on copies with the used flop's ``SI``
       moved and with a used spare missing from the list, which must fail;
       ``make check-spares`` on both ECO layouts (run record "Release 3.2:
       the H_SAT fix in metal").
   * - I5
     - A second event of one tile queues behind the first and reaches the
       flag about 6 core and 6 ``hclk`` cycles later, so a clear written just
       after the tile is solved is followed by the flag setting again, against
       "a clear leaves the flag to the tiles solved after it".
     - low
     - Fixed: a queued event reaches the flag within 6 core and 6 ``hclk``
       cycles after the one before it, and a clear acts on the events that
       have reached the flag by the cycle before its data phase.
     - ``+test=axi_err``: a clear after frame 2's first set, which sets
       again 7 ``hclk`` cycles after the first (bound 8); the directed
       mutant that drops a queued event.
   * - I6
     - Reading STATUS and writing the value back clears an event that
       reached the flag between the read and the write.
     - low
     - None in metal. Documented, with clearing first and reading once
       ``BUSY`` reads 0 for a per-frame answer.
     - The interface document (section Status flags). No run reads and
       writes back.
   * - I7
     - "A write of 1 in the same cycle as the set" names no cycle of the
       write, and the clear acts one edge after the data phase.
     - low
     - Fixed: the clear acts at the edge that ends the write's data phase,
       and a set in the data phase cycle wins.
     - ``+test=axi_err``: the set's cycle found in two passes of reads one
       cycle apart, then clears with their data phase from two cycles before
       it to one after, of which only the one in the set's cycle leaves the
       flag set; the directed mutant in which the clear wins.
   * - I8
     - "Events are taken again from the fourth ``hclk`` edge after
       ``hresetn`` rises" disagrees with a two-stage synchronizer and two
       quiet cycles, which give the fifth.
     - low
     - Fixed: the fifth edge, in both documents.
     - ``+test=axi_err``: frame 4's set on edges 3 to 6 after ``hresetn``
       rises, lost on 3 and 4 and taken on 5 and 6; the directed mutant whose
       fabric side is never quiet, which survived before, is now caught.
   * - I9
     - The spare-type gate count uses ``AND2``, which no spare group has.
     - low
     - Fixed: the ECO stage maps the change onto the spare masters alone,
       and uses 49 spare gates and 12 spare flops in ``rpu`` and 47 and 12 in
       ``rpu_fast`` (specification, Release 3.2, section The fix in metal).
     - Each ECO layout's spare list, read by ``make spares-report`` and
       ``make check-spares``, and the sign-off command's equivalence check.
   * - I10
     - "At most four events per tile" can be five, and the size table's
       spare groups are those of the first spare plan, not the 3.1 layouts'.
     - low
     - Fixed: at most five (``h1`` and ``h0`` clipped with ``h4`` clear),
       and the groups of ``u_solve`` and ``u_cfg`` are those of the 3.1
       layouts' ``spares.txt``, 15 each.
     - The model test ``test_most_events_of_a_tile``; the documents.

Faults at the ports in release 3.2's RTL
----------------------------------------

Five faults were shown in simulation at the block's ports, on the RTL with
release 3.2's function, with two and three pipes at 941 and 800 ps. None
depends on ``H_SAT``, so release 3.1 has them too. Each is mended in the RTL
and laid out in both grades (run record "Release 3.2: new layouts with the
port mends"). Each has a run of the port rules bench (``make ports-bench``,
Top-level testbench, section Port rules) that passes on the RTL and fails,
with its own message, on a copy with the cause put back
(``tests/cases/ports``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - After a core reset with ``ENABLE`` 0, the port takes a frame's first
       beat and one more, and row 0's packet, sent after that beat was
       taken, is dropped without ``POSE_ERR``. Once ``ENABLE`` is written the
       engine waits for row 0's packet for ever.
     - high
     - The wait after a core reset ends as soon as the ``depth_tuser`` beat is
       in the pin register, while the beats ahead of it are still dropped, so
       the pose port keeps the frame's packets.
     - ``+test=late_enable``, after power-up and after a core reset alone.
   * - J2
     - The snapshot request was raised only when the first beat left for the
       beat stage, which waits behind a full moment FIFO, so a write made
       after a frame's first beat was accepted went into that frame.
     - high
     - The request is raised as soon as the beat is at the head of the pin
       register and skid buffer and the frame may start, and the beat moves
       on once its request is out. The snapshot crossing sends it at once.
     - ``+test=snapshot_write``: two 8 x 2 frames back to back and a write of
       ``SRC_BASE`` 6 ``hclk`` cycles after the second frame's first beat.
   * - J3
     - A pose packet that became valid in the cycle of the row time-out was
       used, and ``POSE_ERR`` was set as for a reuse.
     - medium
     - The time-out counts only while no packet is valid.
     - ``+test=pose_timeout``: the packet's offset found by bisection and
       swept in single cycles around the last offset that uses it.
   * - J4
     - ``STATUS.BUSY`` read 0 during a frame that followed three frames
       still inside the block, since the count of open frames stopped at 3.
     - medium
     - The count has four bits, and at most nine frames are inside at once.
     - ``+test=busy_four_frames``: 200 back-to-back reads while the fourth
       frame is open.
   * - J5
     - ``depth_tready``, ``pose_ready`` and ``tex_rready`` were still 1
       between the second and third core edges after ``core_rst_n`` fell,
       with the reset asserted inside, so the third edge completed transfers
       whose data the reset cleared.
     - medium
     - Each ready is gated by the synchronized core reset, so all three are 0
       from the second edge.
     - ``+test=reset_entry``, with ``core_rst_n`` falling at several phases
       of ``core_clk`` and all three streams active.

A fault at the ports in release 3.2
-----------------------------------

The mend of J1 ended the post-reset pose drop one edge too late. It was shown
in simulation at the block's ports on release 3.2's RTL, with two and three
pipes at 941 and 800 ps, with ``ENABLE`` 1 and with ``ENABLE`` 0 written to 1
later. The mend is laid out in both grades (run record "The same-edge pose
mend: new layouts of both grades"), and the port rules bench has a run that
fails on the RTL without it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J6
     - After a core reset, a row-0 pose packet whose first word was taken at
       the same edge as the frame's first depth beat was dropped without
       ``POSE_ERR``, and the engine waited at row 0 for ever, because the
       pose port decides on a word in the cycle after the edge that took it
       and the wait ended only at the edge after the beat.
     - high
     - The wait also ends while the depth pin register holds the
       ``depth_tuser`` beat, so a pose word taken at that edge counts as
       after it.
     - ``+test=reset_same_edge``: the first beat and row 0's first word
       taken at one edge, with ``ENABLE`` 1 and with ``ENABLE`` written
       later, and a decoy packet whose first word is taken one edge before
       the beat, which must be dropped. It runs at both grades and with
       three pipes at 800 ps.

A fault in the texel cache in release 3.2
-----------------------------------------

A frame could hang in the middle with a slow texel memory. It was seen in
simulation at the block's ports, with two and three pipes, on traffic with no
reset. The project's benches show it in the cache's unit bench, not at the
ports. The mend is laid out in both grades (run record "The stale prefetch
pin: new layouts of both grades"), and that bench fails on the RTL without
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The footprint stage hands a tile to the warp once the cache has taken
       its last prefetch. When that request waited for a full fetch job queue
       or a pinned entry and the tile left the warp meanwhile, the request
       pinned its entry for the tile that had left when it completed, and
       nothing cleared the pin until the slot's next tile. A later tile's
       prefetch of another block of that entry then waited for ever.
     - high
     - A prefetch that still waits when its slot is unpinned is dropped, and
       a prefetch that completes in the cycle of its slot's unpin sets no
       pin.
     - ``make texel-cache-pins`` (Texel cache unit bench, Prefetch pins
       bench): the unpin before, in and after the completion of a request
       held by a full job queue, back-to-back unpins that end a wait on a
       pin, and a pin that must still hold a later tile off.
