Sign-off of the frozen RTL
==========================

The warp lane's gate fix (``6b2cb45``) was the last RTL change, so the block
was built again from synthesis to GDS on that RTL (flow files as at
``afc8774``) with ``make final`` and signed off with
``make -k signoff SIGNOFF_FLAGS=--record``, which also runs the project's own
checks of the final layout. The whole run took 44 minutes with ``-j 4``::

   SIGNOFF PASS rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_func_SS_ns=0.029645 hold_slack_func_FF_ns=0.007471 ir_drop_pct=0.649
            power_mw=68.28 utilisation_pct=58.9 placed_cells=79287 synth_cells=67706
            clock_skew_ns=0.0207 clock_latency_ns=0.335 port_skew_ns=0.0141 clock_slew_ps=33.7
   scan shift: 16 chains, 13749 flops, pass
   xprop rtl: pass
   xprop netlist: pass

The record check is not applicable because this run wrote ``runs/signoff.csv``.
The project's own checks of the same layout all passed, and each of their bad
cases was turned down::

   idle_ratio_pct 3.11 (idle 0.7912 mW over full load 25.4321 mW, standard cells only)
   pass  die 1.506 wide over high (3:2 within 0.03)
   pass  SLVT 0.0% of cells, 0 of 79267 (at most 35%)
   pass  core_clk at SS: skew 23.1 ps over 13511 registers, 352.9 to 376.1 ps (at most 30 ps)
   pass  hclk at SS: skew 2.9 ps over 242 registers, 79.9 to 82.8 ps (at most 30 ps)
   floorplan check: 0 failed

The idle ratio was 2.80% on the layout before the warp lane's gate fix
(``runs/idle_ratio.rst``: 0.745 of 26.63 mW); here it is 0.791 of 25.43 mW.
The layout changed with the fix as well, so we have not split the difference
between the two causes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``b581466``)
     - After (``6b2cb45``)
   * - Setup slack at SS (ps)
     - 25.0
     - 29.6
   * - Hold slack at FF (ps)
     - 10.5
     - 7.5
   * - IR drop (%)
     - 0.84
     - 0.65
   * - Placed cells
     - 80,276
     - 79,287

What was not checked in full:

* DRC ran on 74 of the die's 368 windows; 49,094 markers lie in the 13 rules
  that stock blocks break too and are not judged.
* The SRAM is a black box in DRC and LVS, and every slack and power figure
  through it rests on its typical view.
* ``rtl`` proves all but 809 of 42,128 compare points; those rest on 20,000
  random cycles.
* IR drop is fed at the M9 pin shapes, not at bumps, and glitch power is not
  counted.
