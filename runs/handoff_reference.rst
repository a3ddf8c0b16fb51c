Reference of the hand-off port budgets
======================================

The hand-off constraints now count every port budget from a number, the mean
clock arrival at the port registers, which each hand-off session measures at
its own corner on the routed layout. Before, they counted from one register,
the one whose clock arrival lay nearest the mean over some 13,700 registers.
The figures below are from the 1.0 layout of the release run of ``8faf511``
and from the 1.1 (ECO) layout of the same run, each copied into a build
folder of its own. Hand-off views, reads and comparisons were made with
``make handoff handoff-read handoff-read-case handoff-compare
handoff-compare-case`` on both layouts (the compare case on 1.0 only).

Cause
-----

The functional constraints take each port's reference from the sign-off
helper, which names the register nearest the mean clock arrival. That
register is one choice among thousands within a few picoseconds of one
another, so it moves with any change to the clock sinks and with the corner.
On the same 1.0 layout sign-off's sessions chose
``u_solve.g_pipe[0].g_on.u_pipe.c1_q[1]`` at SS and
``u_solve.u_recip.seed3_q[14]`` at FF. The hand-off SDC was written in the SS
session and kept its choice, ``u_foot.point_y_q[5]``, for FF as well, where
that register arrives 2.0 ps after the port registers' early mean. The six
flops of the ECO moved the choice to ``u_foot.window_self_q[3]``, which
arrives 1.7 ps earlier at FF, and the flat hold of ``pose_data[5]`` went
negative.

The flat read also timed the inputs without a driver, because the hand-off
SDC leaves the driving cells out for the model writer. The worst hand-off
path, ``pose_data[5]`` into ``u_solve.u_pose.pin_word_q[5]``, lost the 9.6
ps of the driver on its long port net and 6.5 ps of slew in the next buffer.

Fix
---

``constraints/handoff.sdc`` reads the functional constraints with the port
delays recorded and set without the reference pin. It then finds the port
registers (the registers that the input paths end at and the output paths
start from: 366 on ``core_clk`` and 207 on ``hclk``), takes the mean early
and mean late clock arrival over them, and sets every delay again, moved by
that number: the early mean for minimum delays and the late mean for
maximum delays, as the reference register's own derated arrival was. Each
corner's session writes its own ``rpu_slow.sdc`` or ``rpu_fast.sdc``, with
the reference as a record line at the top::

   # port_reference core_clk fast registers 366 early 186.2711 late 216.0038
   # port_reference hclk fast registers 207 early 35.1102 late 41.0989

The small top's constraints and the flat read give the block's inputs the
top's drivers (a ``BUFx2_ASAP7_75t_R`` on every input but the clocks), while
the models are still written from constraints without them. The model read
and the port-budget report take their budgets from the same reference, and
the model comparison drives both sides alike. Release 1.1's layout is built
from its tag with its own copy of the old constraints, so the change does not
reach it.

The flat read checks the reference. Every port delay must count from the
clock edge, with no ``-reference_pin``, every minimum delay must equal the
recorded reference (every minimum budget is 0), and the record must match the
port registers' arrival measured again from the handed-off netlist and SPEF.
Two new bad cases of ``make handoff-read-case`` fail on it, one that counts
the ``core_clk`` delays from a register again and one with every ``core_clk``
input's minimum delay 3 ps off::

   sdc_reference_off: FAIL  449 minimum delays, 253 off the recorded reference; off: depth_tdata[0] 189.2711, not 186.2711, ...
   sdc_reference_pin: FAIL  898 port delays, 704 counted from a register; by -reference_pin: depth_tdata[0] from u_foot.point_y_q[5]$_DFF_P_/CLK, ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Flat hand-off figure (ps)
     - Before
     - After
     - Sign-off
   * - 1.0 setup at SS, whole block
     - 19.29
     - 19.29
     - 25.89
   * - 1.0 hold at FF, whole block
     - 1.39
     - 10.07
     - 8.77
   * - 1.0 setup at SS, worst input path (``pose_valid``)
     - 79.32
     - 69.16
     - not in its report
   * - 1.0 setup at SS, worst output path (``tex_araddr[14]``)
     - 164.56
     - 137.43
     - not in its report
   * - 1.0 hold at FF, worst input path
     - 1.39 (``pose_data[5]``)
     - 12.52 (``tex_arready``)
     - 9.6 (``tex_arready``)
   * - 1.1 setup at SS, whole block
     - 19.29
     - 19.29
     - 25.9
   * - 1.1 hold at FF, whole block
     - 4.72
     - 10.09
     - 8.8
   * - ``core_clk`` reference at FF, early and late, 1.0 to 1.1
     - 188.28 to 186.58 (the register)
     - 186.27 to 186.28, 216.00 to 216.02
     -

The sign-off figures are from ``signoff run --only slack`` on the 1.0
layout, and those of 1.1 from the release run. The ECO's six flops are on no
port path, so the reference moved by 0.02 ps where the register had moved
by 1.7 ps.

The worst flat hold of the whole block is no longer a port path. It is an
SRAM's write data (``u_hbuf.u_ram0.u_macro/wd_in[6]``, 10.07 ps), and
sign-off's worst, the scan path into ``u_foot.prefetch_base_q[15]``, has
11.19 ps in the flat read. The 1.3 ps between the two whole-block figures is
therefore inside the block, as is the 6.6 ps of setup, which the hand-off
views record already put down to the two extractions.

The port paths got tighter at setup. The maximum delays now count from the
late mean for inputs and the early mean for outputs, and the output paths
have also lost the reconvergence credit that the timer gave between the
launch register and the reference register (7.6 ps on ``pose_ready`` at FF).

The worst input hold, ``tex_arready`` into ``u_cache.u_axi.accepted_q``, is
2.9 ps above sign-off's:

.. list-table::
   :header-rows: 1

   * - Part of the path at FF (ps)
     - Flat
     - Sign-off
   * - Launch reference
     - 186.27
     - 195.90
   * - Data, port to register
     - 55.81
     - 55.20
   * - Capture clock
     - 215.28
     - 227.40
   * - Uncertainty and library hold
     - 14.28
     - 14.10
   * - Slack
     - 12.52
     - 9.60

The references agree: sign-off's register at FF arrives at 186.16 ps early
in the flat read, 0.11 ps before the recorded mean. Sign-off's clock
arrivals are later because its clock ports have the ``BUFx2`` driver of the
block's own constraints (5.4 ps early, 6.9 ps late) and because of its own
extraction. Its launch is 9.63 ps after the recorded reference and its
capture clock 12.12 ps after the flat one. These 2.49 ps, with 0.61 ps more
data delay and 0.18 ps more library hold in the flat read, make up the 2.92
ps. We did not split the extraction's part between the clock tree and the
port net.

Not run
-------

* The ECO stage was not rebuilt with its copy of release 1.1's constraints,
  so it is not shown that 1.1 comes out with the same DEF. The copy is the
  old file as it was, and the stage key changes with its name.
* Sign-off's slack was run once, on 1.0. The 1.1 sign-off figures are from
  the release run.
* No top was timed with a driver other than ``BUFx2``. A stronger driver
  leaves less hold margin on the inputs.
* The shift-mode constraints handed off (``rpu_shift.sdc``) still count from
  the register nearest the mean, and were not read at a top.
