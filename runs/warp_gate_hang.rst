Warp lane's root clock gate and back-to-back single-tile frames
==============================================================

A test written to catch a surviving mutant in the accumulator ran a frame of
1 x 3 tiles followed by two frames of 1 x 1 tiles with the same registers. The
second single-tile frame never produced a pixel, and the bench's watchdog
ended the run after 150,000 cycles. At the ports all depth and pose input was
accepted and no texel read was outstanding.

Cause
-----

The warp lane's root gate ``u_cg_warp`` opens on the lane's registered
``active``, on ``td_valid`` and on a texel response. ``active`` was loaded
from the lane's state before each edge, and that state left out the
descriptor taken in the same cycle. When an idle lane took a descriptor, the
take edge set the tile busy but loaded ``active`` with 0, and the footprint
stage dropped ``td_valid`` at that same edge. The gate closed with the tile at
its first pixel, and only the next descriptor could open it again. After the
last tile of a stream no descriptor follows, so ``tile_done`` never came and
the footprint stage kept that tile's pin slot.

The stall was latent in every run: a tile sat behind a closed gate in all
twelve runs, for 24 cycles in the workload and 1,549 in ``reset_sweep``,
which only cost latency until no later descriptor came.

Fix
---

``active`` now also counts the descriptor taken in that cycle, as the other
units count the input they accept. The ``grid_limits`` run keeps the sequence
that hung (commit ``e7617fb``).

.. list-table::
   :header-rows: 1

   * - Run
     - Tiles behind a closed gate, before
     - After
   * - ``workload``
     - 1 (24 cycles)
     - 0
   * - ``grid_limits`` with the new frames
     - 25 (1,895 cycles), then the hang
     - 0
   * - ``reset_sweep``
     - 70 (1,549 cycles)
     - 0

The new bench fails on the old RTL (watchdog at cycle 189,596) and passes on
the fix; the workload stays at 961.8 pixels per 1,000 cycles.
