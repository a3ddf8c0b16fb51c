Idle ratio on the routed netlist
================================

``make idle-ratio`` runs the testbench's workload on the final netlist and
compares the standard-cell power of two windows at TT. The full-load window
runs from the end of the first tile row to the last pixel, as the bench
counts its throughput. The idle window is the bench's own 2.2 us after the
last frame, with both clocks running and no stream traffic, and it must match
the bench's ``idle_start_ns`` and ``idle_end_ns`` figures to within 1 ns. The
SRAM macros are left out of both windows.

The netlist runs with the kit's combinational cell models, our own flop and
clock gate models and the SRAM model of the testbench, in zero delay, so
glitches are not counted. Each window's switching activity is written as SAIF
and read, with the routed SPEF and ``constraints/func.sdc``, by OpenSTA at
TT with propagated clocks.

Result
------

The run was made on the routed layout in ``build/rpu`` after commit
``8e48cc1`` and took about 11 minutes (7 for the simulation)::

   note  workload passed, 24576 pixels, full load 3913.148 to 25952.309 ns, idle 26262.873 to 28462.897 ns
   pass  full window: 100.0% of pins annotated (at least 90%)
   pass  idle window: 100.0% of pins annotated (at least 90%)
   idle_ratio_pct 2.80 (idle 0.7447 mW over full load 26.6272 mW, standard cells only)
   pass  idle ratio 2.80% (at most 15%)

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - Full load
     - Idle
   * - Clock tree (buffers and clock gates)
     - 7.638
     - 0.268
   * - Sequential
     - 11.104
     - 0.202
   * - Combinational
     - 7.887
     - 0.275
   * - Leakage, all groups
     - 0.038
     - 0.054
   * - Total standard cells
     - 26.627
     - 0.745
   * - SRAM macros, not counted
     - 29.916
     - 1.289

The idle limit is met with a wide margin. In the idle window the unit clock
gates are closed, so what is left is the ``core_clk`` trunk up to those gates,
the ``hclk`` domain and the flops that stay on the root clock, together with
leakage. Leakage at TT is small on this kit, even with the LVT cells that
repair added.

Problems found on the way
-------------------------

The simulator writes a SAIF file that counts time from zero and adds one
toggle on every net that is high when the file is opened. Each window
therefore has a second file, a probe, opened and closed at the window's
first instant, and the script subtracts it and rebuilds T0 from the window's
length. Opening all files at time zero and taking differences also worked,
but four traces at once made the simulation take 13 minutes.

The simulator's entries for cell instances carry wrong names (the entry
``_4062_`` holds the pins of an inverter, while ``_4062_`` is an AO32), so the
first run annotated every pin from the wrong cell. Its nets are named
correctly, so each pin now takes the activity of its net. About one net in
eight has no entry, because the simulator merges it into its neighbour across
an inverter or a buffer. Such a net takes the neighbour's activity, with the
high and low time exchanged across an inverter, which brought the annotated
pins from 85.9% to 100%.

The check was seen to fail on the two activity folders in
``tests/cases/idle_ratio`` (``make idle-ratio-case``)::

   swapped/ FAIL  the full-load window has no more toggles than the idle window: windows swapped or activity cut short
   truncated/ FAIL  unparsed line in .../full.saif:       (u_acc._0001_ (T0 20952309) (T1 5000

At the slow corner
------------------

Leakage at SS is about ten times that at TT, so we added the slow corner as a
setting of the same script (``IDLE_CORNER=slow``, or ``make
idle-ratio-slow``), which reads the SS libraries (0.63 V, 100 C) in place of
the TT ones. ``make idle-ratio`` now runs both corners from one simulation and
fails if either goes over 15%. The figures below are from the final sign-off
of commit ``9c3cba1`` (``make -k signoff``, ``runs/signoff.csv``), which runs
``make idle-ratio`` on the final layout. Both corners took about 11 minutes,
5 of them for the simulation::

   idle_ratio_pct 2.90 (idle 0.7217 mW over full load 24.9269 mW, standard cells only, TT)
   pass  idle ratio 2.90% at TT (at most 15%)
   idle_ratio_pct 5.18 (idle 1.0445 mW over full load 20.1671 mW, standard cells only, SS)
   pass  idle ratio 5.18% at SS (at most 15%)

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - Full load, TT
     - Full load, SS
     - Idle, TT
     - Idle, SS
   * - Clock tree (buffers and clock gates)
     - 6.453
     - 5.178
     - 0.239
     - 0.263
   * - Sequential
     - 11.038
     - 8.782
     - 0.201
     - 0.220
   * - Combinational
     - 7.439
     - 6.209
     - 0.282
     - 0.561
   * - Leakage, all groups
     - 0.034
     - 0.365
     - 0.048
     - 0.509
   * - Total standard cells
     - 24.927
     - 20.167
     - 0.722
     - 1.045

Full-load power falls by a fifth at the lower supply, while idle power rises
by 45%, because leakage grows tenfold and is half of the idle figure at SS. The
limit is judged at SS, the stricter corner, and is met with a wide margin.
On the frozen RTL's layout the same run gave 5.33% at SS and 3.11% at TT
(commit ``6faee70``). Both the RTL and the hold repair changed since, and we
have not split the small drop between them. The layout of ``7f276b6``, before
the register skew fix, gave 5.25% at SS and 2.89% at TT, within 0.1 point of
these figures at either corner. ``make idle-ratio-case`` still
turned down both spoiled folders. ``make idle-ratio-slow``, with its own
simulation, was not run on the final layout.

Not checked
-----------

* Glitch power, since the simulation has no delays.
* The SRAMs, whose power rests on their typical-only view at both corners,
  and which are left out of the ratio.
* The clocks run at their nominal periods at SS too, and the activity is the
  same zero-delay simulation at both corners.
* Activity of the scan inputs, which are held at 0 as in functional mode.
