Targets of the routed layout
============================

``make targets`` holds the final layout to the targets that sign-off does not
measure. It runs the floorplan and scan check (``scripts/check_floorplan.tcl``)
on the final DEF, which covers utilization at the floorplan, the core's aspect,
macro orientation and pin sides. Then ``scripts/targets.tcl`` reads the same
DEF with the extracted SPEF at SS, TT and FF and reports the die, the
utilization after routing, the SLVT share and the clock tree.

Result
------

The run was made on the routed layout in ``build/rpu`` after commit
``8e48cc1`` (80,276 standard cells). Every check passed::

   floorplan check: 0 failed
   pass  die 1.505 wide over high (3:2 within 0.03)
   pass  SLVT 0.0% of cells, 0 of 80276 (at most 35%)
   pass  core_clk at SS: skew 20.5 ps over 13511 registers, 364.1 to 384.6 ps (at most 30 ps)
   note  core_clk at SS: 10 SRAM clock pins at 400.6 to 420.1 ps
   pass  hclk at SS: skew 2.3 ps over 242 registers, 104.4 to 106.7 ps (at most 30 ps)
   targets: 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Die
     - about 3:2
     - 227.61 x 151.20 um (1.505)
   * - Core
     - about 3:2
     - 223.29 x 146.88 um
   * - Utilization at the floorplan
     - 52%
     - 52% (floorplan check)
   * - Utilization after routing
     - none
     - 59.0% (12,326 um2 of cells and 7,022 um2 of macros)
   * - SLVT share of cells
     - at most 35%
     - 0%
   * - ``core_clk`` skew over the registers, SS
     - 30 ps (the tree's bound)
     - 20.5 ps
   * - ``hclk`` skew over the registers, SS
     - 30 ps
     - 2.3 ps

Insertion delay over every sink, SRAMs included, as the timer reports it
(earliest arrival against latest, in ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 308.5 to 420.1
     - 225.6 to 308.4
     - 177.4 to 244.3
   * - ``hclk``
     - 86.9 to 106.7
     - 62.4 to 76.8
     - 48.4 to 59.8

The SRAM clock pins arrive 16 to 36 ps after the latest register at SS,
because each hangs on a leaf buffer of its own beside the macro. This is why
the skew over all sinks (112 ps at SS) is much larger than the skew over the
registers, and why the limit is applied to the registers alone.

Bad input
---------

``make targets-case`` runs the same checks on two copies of the final DEF,
edited by the scripts in ``tests/cases/targets/``. In one, bank 1 of the
texel cache is turned R90. In the other, every logic cell is made SLVT. Each
was turned down for its own reason::

   FAIL  macro u_cache.u_bank1.u_macro is R90
   FAIL  SLVT 100.0% of cells, 80276 of 80276 (at most 35%)

The turned bank also fails the floorplan check's edge, channel and keep-out
rules, since R90 makes it 42 um wide.

Not checked
-----------

The per-register arrival comes from the timer's pin property, which gives the
latest over the loaded corners, so the register skew is held at SS only. The
TT and FF figures above include the SRAM pins. The SRAM has a typical view
only, so its clock pin arrival rests on that view at every corner.
