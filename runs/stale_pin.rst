The stale prefetch pin: new layouts of both grades
==================================================

With a slow texel memory a frame could stop for ever in the middle (review row
K1). The footprint stage hands a tile to the warp once the cache has taken the
tile's last prefetch, not once that request is served. When the request
waited in the cache for a full fetch job queue or for a pinned entry, the tile
could finish and its slot be unpinned first. The request then completed,
pinned its entry for a tile that had left, and nothing cleared that pin until
the slot's next tile was unpinned. A later tile's prefetch of another block of
the same entry waited on it, the prefetch walker waited on that request, and
no tile reached the warp again. A request that completed in the very cycle of
its slot's unpin left the same pin, since the set came after the clear.

We drop a waiting prefetch at the unpin of its slot and set no pin in that
cycle (``f83d784``), and lay both grades out anew from that RTL with the 3.2
floorplan, pins, spares and flow. The layouts were built and signed off at
the tree of ``f83d784``. The later commits add the unit bench and documents
and change no input of a layout stage.

The RTL
-------

The pin of a prefetch is set in one place, when the request completes, so the
mend is there and in the request register::

   assign pf_drop = pf_valid_q & unpin_valid & (unpin_slot == pf_slot_q);
   ...
   end else if (pf_done || pf_drop) begin      // request register clears
   ...
   if (pf_done && !pf_drop) begin               // pin set
     pin_q[pf_slot_q][pf_entry] <= 1'b1;

A request that is dropped in the cycle in which it would have been assigned
still queues its fetch, without a pin, so the path from the request to the
entry replacement is unchanged. The drop can only meet a request of the tile
that left. The footprint stage lowers its count of tiles in flight at the
edge of ``tile_done``, so a new tile takes that slot at the earliest in the
cycle of the unpin, and its first request reaches the cache a cycle after
that.

The cache has a new unit bench, ``rpu_texel_cache_pins_tb`` (``make
texel-cache-pins``, in CI), which drives the cache alone through its prefetch
and unpin ports in the footprint stage's slot order. Four trials fill the job
queue so that block (9, 4) of entry 1 waits, unpin its slot with the memory
stalled, one cycle before, in and one cycle after the request's completion,
and want the later tile's block (9, 0) of the same entry done and fetched
within 300 cycles of the memory's release, with its texels read back right.
A fifth ends a wait on an older tile's pin with back-to-back unpins, and a
sixth checks that a pin of a tile still in the warp holds a later request
off. On the mended RTL::

   queue_same: (9, 4) waited 36 cycles and slot 0 was unpinned at release +12 in its
   completion cycle, 0 bursts of (9, 4); later tile's (9, 0) taken at +14, done at +28,
   first of 8 bursts at +168, 3 of 3 footprints right
   PASS 6 trials, the job queue's request completed 12 cycles after the release

On the cache before the mend (``tests/cases/texel_cache/stale_pin.patch``,
byte for byte the file of ``08bf738``) four trials fail, ``queue_after`` and
``pin_protects`` pass::

   FAIL queue_stalled: the first request of the later tile was not done within 300 cycles
   of the release (block (9, 0) taken at release +13, 0 bursts of it) (cycle 694)
   FAIL pinned_entry: the first request of the later tile was not done within 300 cycles
   of the unpins (block (9, 8) taken at unpin +2, 0 bursts of it) (cycle 1819)
   FAIL 4 of 6 trials, 4 errors

A copy that drops the request but still sets the pin in the unpin's cycle
fails ``queue_same`` and ``pinned_entry``, and one that sets no pins fails
``pinned_entry`` and ``pin_protects``. With the mend:

- The cache's older bench with the footprint stage and homography buffer
  (``cache_tb``) passed ``smooth``, ``random``, ``conflict`` and
  ``perspective``.
- ``make workload-latency``: 999.3 pixels per 1,000 cycles at the 64- and
  76-cycle round trips.
- ``python3 -m unittest discover -s model/tests``: 76 tests passed.
- The sign-off bench, coverage and mutants below ran on this RTL.

As a trial, not kept, ``cache_tb`` ran on the cache before the mend with a
texel memory that answered each burst after 47 to 312 cycles, accepted an
address in 68% of cycles and drove ``rvalid`` in 88%. Its ``random``,
``conflict`` and ``perspective`` scenes passed in all 60 runs (seeds 1 to 24,
``perspective`` 1 to 4), so the hang was not reproduced through the footprint
stage in this project's benches, only in the directed bench above.

The layouts
-----------

``make final GRADE=rpu`` and ``GRADE=rpu_fast`` ran side by side at four
threads, about 5 minutes each. The flow's own figures:

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu``
     - ``rpu_fast``
   * - Synthesized cells (before)
     - 58,387 (58,133)
     - 61,863 (59,690)
   * - Setup at SS / hold at FF, detailed route
     - +22.1 / +1.1 ps
     - +11.8 / +5.2 ps
   * - Hold at FF after the port hold stage
     - +8.0 ps
     - +10.1 ps
   * - DEF md5
     - ``0cc18985``
     - ``03544c2f``

The mend itself is a comparator of three bits and two gates, but synthesis
runs on the whole RTL again. ``rpu_fast``'s netlist has 2,173 more cells than
the same-edge pose mend's, with synthesis's estimate of the 800 ps clock
missed by 127 ps in place of 141, and ``rpu``'s has 254 more. We did not trace
which units grew. Both grades stay inside their placed-cell and area goals.

Sign-off
--------

``make -k signoff-grade GRADE=<grade> SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``
ran for both grades side by side and renewed their rows of
``runs/signoff.csv``::

   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu`` before
     - ``rpu`` now
     - ``rpu_fast`` before
     - ``rpu_fast`` now
   * - Setup at SS
     - +24.7 ps
     - +31.9 ps
     - +21.2 ps
     - +20.5 ps
   * - Hold at FF
     - +5.4 ps
     - +7.4 ps
     - +10.1 ps
     - +10.1 ps
   * - Scan shift, setup at SS
     - +7.02 ns
     - +7.03 ns
     - +7.07 ns
     - +7.07 ns
   * - Placed cells (goal)
     - 69,166
     - 69,083 (70,522)
     - 69,692
     - 71,911 (75,770)
   * - Standard-cell area (goal)
     - 9,667.3 um2
     - 9,646.8 um2 (10,853)
     - 9,653.2 um2
     - 9,825.6 um2 (10,537)
   * - Power on the workload (goal)
     - 64.03 mW
     - 64.14 mW (67.82)
     - 71.75 mW
     - 71.88 mW (78.2)
   * - IR drop, worst rail
     - 0.56%
     - 0.67%
     - 1.47%
     - 0.90%
   * - Mutants, all / control
     - 93.3% / 100%
     - 93.3% / 100%
     - 93.3% / 100%
     - 93.3% / 100%
   * - Coverage, lines / branches
     - 98.0% / 95.8%
     - 98.0% / 95.8%
     - 98.0% / 95.8%
     - 98.0% / 95.8%
   * - Bench
     - 999.3, 29,225 cycles
     - 999.3, 29,225 cycles
     - 999.3, 29,225 cycles
     - 999.3, 29,225 cycles

"Before" is the same-edge pose mend's layouts at ``9f1e8cf`` (run record "The
same-edge pose mend: new layouts of both grades").

Own checks
----------

The same make calls ran every own check of both grades, and all passed with
their bad cases.

.. list-table::
   :header-rows: 1

   * - 
     - ``rpu``
     - ``rpu_fast``
   * - Scan shift
     - 16 chains, 11,517 flops
     - 16 chains, 11,517 flops
   * - Idle ratio, TT / SS
     - 5.43% / 7.70%
     - 5.52% / 10.13%
   * - SLVT share
     - 0% of 68,928
     - 17.1%, 12,269 of 71,756
   * - Leakage at SS
     - 265.2 uW
     - 688.1 uW
   * - Register skew at SS, ``core_clk`` / ``hclk``
     - 24.9 / 2.9 ps
     - 24.8 / 1.6 ps
   * - Hold buffers
     - 1,171
     - 1,708
   * - Hand-off model against the block, largest port arc difference
     - 0.79 ps (``pose_ready`` clock to output at SS)
     - 0.85 ps (the same)

The comparison of the hand-off timing models with the block's own timing,
which failed on ``pose_valid``'s hold arc in the layouts before, passes in
both grades and corners. That arc is now 188.20 ps in the model against
188.30 ps in the block at SS in ``rpu`` (225.28 ps in the block before), and
207.05 against 207.12 ps in ``rpu_fast``. The new placement gives the pose
port's input a shorter path, and the cause of the earlier difference inside
the model writer was not found, so a later layout can show it again.

The four-state reset check on the RTL and the netlist, the hand-off views and
their reads, the clock trim case, the hold classes and the spares check passed
for both grades. ``make handoff-pins handoff-pins-case`` found the two new
abstracts equal pin for pin and turned down the moved-pin copy, and
``python3 scripts/lef_pins.py`` found each equal to its grade's 3.2 abstract
from the release run's build::

   lef pins: 453 and 453 pins, SIZE 212.976 BY 142.56, 0 differences, antenna figures differ on 0 pins
   pass  the two abstracts have the same outline and the same pins

CI (``.ci/run`` with an empty HOME) passed its 21 steps on a clean clone of
``f7a821d`` in 11.2 minutes, with ``make texel-cache-pins`` among them.

What was not run or is open
---------------------------

- The hang was seen at the block's ports, but no run of this project's
  top-level or port rules benches reproduces it. The directed bench drives
  the cache alone, and the footprint stage's side of the sequence (a tile
  handed to the warp before its last request is served) is taken from the
  RTL, not simulated into the hang.
- No release run from a clean checkout was made, and no tag was set.
- The other open items of the same-edge pose mend's layouts stand.
