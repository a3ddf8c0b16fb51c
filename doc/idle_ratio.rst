Idle ratio
==========

The idle ratio is the standard-cell power of ``rpu`` while it waits, with both
clocks running and no stream traffic, over its power at full load. The
specification holds it to 15%. The script that measures it goes to the chip
team with the block, so that the ratio can be measured again with the chip's
own activity.

How it works
------------

``scripts/idle_ratio.tcl`` runs the testbench's workload on the final netlist,
writes the switching activity of two windows, and has OpenSTA compute the
power of each window from the netlist, its parasitics and the functional
constraints. The full-load window runs from the end of the first tile row to
the last pixel, as the bench counts its throughput. The idle window is the
bench's own 2.2 us after the last frame. The SRAMs and any pads are left out
of both windows, so the ratio is of standard cells alone.

The netlist is simulated in zero delay with the kit's combinational cell
models, our own flop and clock gate models (``scripts/idle_ratio_cells.v``)
and the SRAM model of the testbench, so glitches are not counted. Each window
is written as SAIF, and every pin of the netlist takes the activity of its
net. The script stops with a ``FAIL`` line before any power is computed when
the workload fails, a window's marks differ from the bench's idle figures by
more than 1 ns, a file can't be parsed, or the full-load window has no more
toggles than the idle one. It also fails when fewer than 90% of the pins are
annotated.

Running it
----------

``make idle-ratio`` measures the final layout in ``build/rpu`` at both
corners from one simulation, in about 15 minutes, and passes only when both
are at most 15%. ``make idle-ratio-slow`` runs the slow corner alone, with a
simulation of its own. The script takes its settings from the environment.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Meaning
   * - ``IDLE_NETLIST``
     - none
     - the routed netlist (``6_final.v``)
   * - ``IDLE_SPEF``
     - none
     - its parasitics (``6_final.spef``)
   * - ``IDLE_SDC``
     - ``constraints/func.sdc``
     - clocks, loads and drivers for the power calculation
   * - ``IDLE_WORK``
     - none
     - folder for the simulation, logs and the SAIF files it writes
   * - ``IDLE_CORNER``
     - ``typical``
     - ``typical`` for TT, ``slow`` for SS (0.63 V, 100 C)
   * - ``IDLE_LIMIT_PCT``
     - 15
     - the limit on the ratio
   * - ``IDLE_ACTIVITY``
     - none
     - an activity folder to use in place of the simulation
   * - ``IDLE_SCOPE``
     - ``TOP/rpu_idle_ratio/bench/dut``
     - the block's instance in the activity files
   * - ``SIM_ACTIVITY``
     - from make
     - the command that builds the simulation

The last lines of a run give the power of each window by group and the ratio,
for example at SS in the final sign-off of commit ``9c3cba1`` (``make -k
signoff``, ``runs/signoff.csv``)::

   window     clock mW     seq mW    comb mW    leak mW   cells mW   macro mW
   full         5.1782     8.7819     6.2089     0.3652    20.1671    29.9159
   idle         0.2631     0.2203     0.5609     0.5088     1.0445     1.2890
   idle_ratio_pct 5.18 (idle 1.0445 mW over full load 20.1671 mW, standard cells only, SS)
   pass  idle ratio 5.18% at SS (at most 15%)

Which corner is judged
----------------------

We judge the limit at SS, the stricter of the two corners, because idle power
there is half leakage, and leakage grows with temperature while the full-load
power falls with the supply. In that run the ratio is 5.18% at SS and 2.90%
at TT. ``make idle-ratio`` checks both, so the sign-off run fails if either
corner goes over.

With the chip's own activity
----------------------------

The top can give its own activity in place of the bench's by setting
``IDLE_ACTIVITY`` to a folder that holds:

* ``marks.txt``, four lines of a mark number and a time in ps (0 and 1 for
  the start and end of the full-load window, 2 and 3 for the idle window)
* ``full.saif`` and ``idle.saif``, the activity of the block's nets in each
  window, in ps, with the block at ``IDLE_SCOPE``
* ``full_probe.saif`` and ``idle_probe.saif``, taken at the first instant of
  each window

The simulator that we use counts time from zero in each file and adds one
toggle on every net that is high when the file opens, so the script subtracts
the probe from its window and rebuilds the low time from the window's length.
A simulator that writes correct counts needs probes with every count at zero,
but each probe must list the same nets as its window. The activity must come
from a simulation of the hand-off netlist with the top's stimulus, the scan
inputs held at 0, and the netlist's flat net names. The script runs from the
root of this repository with OpenSTA's ``sta`` on the path, and the hand-off
constraints serve as ``IDLE_SDC``. For a chip with two copies, each copy is
measured on its own by pointing ``IDLE_SCOPE`` at it::

   IDLE_NETLIST=rpu.v IDLE_SPEF=rpu.spef IDLE_SDC=rpu_slow.sdc IDLE_WORK=work/left \
     IDLE_ACTIVITY=activity/left IDLE_SCOPE=TOP/chip_tb/u_chip/u_rpu_left \
     IDLE_CORNER=slow tclsh scripts/idle_ratio.tcl

``make idle-ratio-case`` feeds two spoiled activity folders to the script,
which must turn each down before any power is computed.
