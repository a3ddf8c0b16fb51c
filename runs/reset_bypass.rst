Reset pins in the crossing check
================================

The crossing check of sign-off, run on the placed layout of ``cbaee1e``
(``--only crossings``, with the placed DEF as ``files.def``), passed the
synchronizers and the qualified snapshot that ``signoff/rpu.toml`` lists, and
failed the reset pins::

   fail reset/core_rst_n: core_rst_n reaches u_acc.g_skid[0].u_cg.u_icg.ENA,
   which is no flip-flop ... and 1581 more

In mode ``func`` the reset synchronizer's bypass (``rst = scan_mode ?
~rst_n_pin : ~stage_q[1]``) should close the pin's path at the gate that
``scan_mode = 0`` holds. Synthesis builds it as one OA222 with a consensus
term, ``(~scan_mode | ~rst_n)(scan_mode | ~stage_q[1])(~rst_n |
~stage_q[1])``, or merges it into the logic behind it. With ``scan_mode`` at
0 the first term is held at 1, but the third still passes the pin, so case
analysis leaves ``core_rst_n`` live through to every register that the reset
clears.

Keeping the synchronizer's instance apart in synthesis (``set_dont_touch``)
kept the OA222 and did not help. Replacing each bypass by hand on the placed
layout with two AND2 cells and an OR2 cell passed all six items of the check.
The bypass is therefore to be built from kit cells inside ``rpu_reset_sync``,
as the clock gate wrapper does with its ICG, so that no synthesis can fold it.
Until then ``rpu:crossings`` stays open with this reason.

.. list-table::
   :header-rows: 1

   * - Bypass
     - Items passed
   * - OA222 as synthesized
     - 5 of 6
   * - AND2, AND2 and OR2, by hand
     - 6 of 6
