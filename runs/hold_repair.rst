Hold repair by endpoint class
=============================

On the frozen RTL the flow put 7,052 hold buffers into the layout, about a
tenth of the placed cells: 3,527 at the clock tree stage and 3,525 at global
route. The second figure counts new buffers, since every buffer of the tree
stage is still in the global route's DEF. We wanted to know which paths they
sit on and why, and to fix each large class at its cause.

``make hold-classes`` puts every hold buffer of the final layout into one
class by the tightest hold path through it at FF (``scripts/hold_classes.tcl``,
on the final database with its SPEF and the functional constraints). A path
that ends on an SRAM input or on a flop's SI pin takes that class, one that
starts or ends at a port is a port path, and the rest go from register to
register inside one unit or between units, by the unit names of the layout.
The table also gives, for the ends of each class, the mean early clock arrival
at capture less that at launch (skew) and the slack with the path's own hold
buffers taken out (bare). A buffer that the script can't place in a class
stops it, and ``make hold-classes-case`` shows that on a buffer in front of a
latch and one that drives nothing.

Runs
----

The RTL changed three times while we worked, so before and after were both
built from ``f064642``'s RTL, each with ``make final hold-classes`` in a
folder of its own. The before run (``build/hold/rpu_base_r1``) has the flow
files of ``24424b9``. The after run (``build/hold/rpu``) has those of
``74c141b``, the commit of the changes below, with ``6d784dd`` for the tool
settings. The fix of ``e0a0d6a`` (see the section on the latest RTL) gives
the same DEF on this RTL (``build/hold/rpu_confirm``). The steps between were built the same way from working copies,
each in its own folder, and are listed in the last table.

Classes before and after
------------------------

Every path through a hold buffer launches and captures on the same clock, so
the clock pair is left out below: all rows are ``core_clk`` but the 25 and 22
port buffers of ``hclk``, which are counted with the ports.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers before
     - Buffers after
     - Skew before (ps)
     - Skew after (ps)
     - Bare slack before (ps)
     - Bare slack after (ps)
   * - SRAM inputs
     - 1,605
     - 556
     - 18.4
     - 0.9
     - -16.2
     - 0.0
   * - Scan inputs (SI)
     - 3,916
     - 460
     - 0.5
     - 1.2
     - 7.5
     - 5.1
   * - Ports
     - 894
     - 734
     - 
     - 
     - -20.0
     - -20.8
   * - Inside a unit
     - 108
     - 64
     - -0.6
     - 0.3
     - 17.7
     - 15.8
   * - Between units
     - 378
     - 119
     - -0.2
     - -0.7
     - 13.6
     - 11.3
   * - Total
     - 6,901
     - 1,933
     - 
     - 
     - 
     - 

Scan inputs
-----------

The scan stitch orders each chain by location after global placement. The
tree builder then clusters each gated clock's flops into leaves of its own,
so neighbours on a chain almost never share a leaf (3 of 3,443 ends did). A
QN to SI path has no logic, and its slack is the flop's clock to QN delay
(33 to 39 ps at FF) less the hold time, the 8 ps of uncertainty and whatever
skew the 5% derates leave below the last buffer that both clock paths share.
That came to 7.5 ps on average, under both stages' margins, so nearly every
link of every chain took a buffer.

The flow times only ``constraints/func.sdc``, which holds ``scan_en`` at 0,
but the SI hold checks of the scan flops stay active under that case
analysis, so the flow repairs the shift paths in functional mode. Sign-off
times both modes and read the same worst hold in both, before and after.

The clock tree stage now stitches every chain again once the tree stands. A
chain keeps its flops and its last flop, and a synchronizer's second stage
stays right behind its first. Its leaves are taken along the band as the
stitch ran, east on the north half and back west on the south half, and each
leaf's flops keep their order. The chain's QN to SI wire grew from 35.2 to
43.5 mm, and the stage writes the chain list for the scan shift test again.
We also tried ordering by clock gate first and then by leaf, on the tree
stage alone (``build/hold/probe``), which left fewer slow links but more than
doubled the chain wire and gave far more setup misses before repair, so we
kept to leaves.

SRAM inputs
-----------

The tree stage hangs each SRAM's clock pin on a buffer of its own, fed from
the parent of the nearest leaf. The SRAMs still came out 18.4 ps after the
registers that write them at FF, and with the SRAM's 50 ps hold time each
input took three or four buffers. The buffers also sat on the common end of
setup paths into the banks, and on the frozen RTL's layout one path into
``u_cache.u_bank3`` carried six of them, 240 ps at SS.

The SRAM's buffer now takes the tree level, up to three above the leaf and
never past the clock gate, whose arrival comes nearest the mean of the
registers that write it. The tree stage's log gives each SRAM's offset from
that mean, -9.4 to +7.5 ps. The SRAM's hold time is its own, and the 556
buffers that are left (1.7 an input, with a bare slack near 0) are the right
repair for it.

Margin at global route
----------------------

Before repair at global route the worst hold slack was -7.3 ps and only a
few ends missed, yet the repair added 3,402 buffers. Two things asked for
them: the 15 ps margin, and the repair's own habit of padding ends that
already meet the margin, which a setting of the tool turns off (see
``tools/``). With a margin of 10 ps the padding alone added about 1,100
buffers there.

``make hold-loss`` compares each end's slack at global route with sign-off's
at FF. On the frozen RTL's layout (``build/hold/rpu_before``, against
``build/hold/signoff_timing_before``) the 1,653 ends within 20 ps at global
route lost 0.2 ps on the median, 4.3 ps at the 99th percentile and 6.1 ps at
most. With a 12 ps margin one port path (``pose_data[10]`` into
``u_solve.u_pose.pin_word_q[10]``) lost 7.3 ps and came to 4.0 ps at
sign-off, so the margin is now 14 ps, with no padding. On the after layout
the 1,310 such ends lost 4.5 ps at the 99th percentile and 6.3 ps at most,
and no end is under 9.2 ps at sign-off::

   ends under 20 ps at global route  1310
   loss, median                     -0.2 ps
   loss, 99th percentile            4.5 ps
   loss, largest                    6.3 ps

The tree stage keeps its 10 ps margin. With the padding off it adds 1,280
buffers, where it added 1,576 with padding on the same chains and SRAM clocks.

Ports
-----

Inputs have a minimum delay of 0 from the mean clock arrival at the
registers, so data reaches an input register about a buffer's delay after
the mean while that register's own clock may come later. The bare slack of
these paths is about -21 ps, and the interface sets it, so their 734
buffers stay.

Scan enable slew
----------------

The first layout with all of the above failed sign-off's electrical check::

   fail slew/func/SS: 9 pins over; worst u_foot.prefetch_row_q$_SDFFE_PP0P_/SE 0.3224 ns (at most 0.32)

Case analysis holds ``scan_en`` and ``scan_mode`` constant, and the layout
tool's timer then reads 16 ps of slew on that net of the enable's tree, or
328 ps with the case lifted, where sign-off reads 322. The repair at global
route now lifts the case analysis for its electrical repair and reads the
constraints again after it, and the same net read 94 ps on ``rpu_r6``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``build/hold/rpu_base_r1``)
     - After (``build/hold/rpu``)
   * - Hold buffers, tree stage and global route
     - 3,499 and 3,402
     - 1,280 and 653
   * - Placed cells
     - 79,729
     - 74,838
   * - Cell area (um2)
     - 12,195
     - 11,785
   * - Routed utilization
     - 58.9%
     - 57.7%
   * - Setup slack at SS, sign-off (ps)
     - 22.9
     - 29.1
   * - Hold slack at FF, sign-off (ps)
     - 7.1
     - 9.2
   * - Power on the workload (mW)
     - 68.91
     - 68.62
   * - Idle ratio
     - 2.96%
     - 2.78%

Slack is from ``signoff run --only slack,electrical,clocks`` on a copy of
``signoff/rpu.toml`` pointed at each build folder, in
``build/hold/signoff_timing_base`` and ``build/hold/signoff_timing_r7``. The
latter ran on ``build/hold/rpu_r7``, whose DEF is the same file as the after
run's, and passed all three checks. On the before run the clocks check was
stopped once slack and electrical had passed. Cells, utilization and power
are from ``--only placement,power`` in ``build/hold/signoff_power_base`` and
``build/hold/signoff_power_after``, and the idle ratio from ``make
idle-ratio`` at TT, as the script stood at ``f064642``. Power fell by only
0.3 mW, most of it combinational, and the idle ratio from 2.96% to 2.78%::

   idle_ratio_pct 2.78 (idle 0.7161 mW over full load 25.7979 mW, standard cells only)

The steps between, on the same RTL, show what each change did. The sign-off
run of ``rpu_r4`` ran all three checks, and that of ``rpu_r6`` was stopped
after slack and electrical.

.. list-table::
   :header-rows: 1

   * - Step (``build/hold/``)
     - Hold buffers
     - Hold at detailed route (ps)
     - Sign-off hold at FF (ps)
   * - Before (``rpu_base_r1``)
     - 3,499 + 3,402
     - 5.1
     - 7.1
   * - Chains stitched again, SRAM clocks (``rpu_r1``)
     - 1,576 + 1,516
     - 12.3
     - not run
   * - Margin 10 ps at global route (``rpu_r2``)
     - 1,576 + 1,343
     - 10.5
     - not run
   * - No padding at either stage (``rpu_r3``)
     - 1,280 + 233
     - 4.1
     - not run
   * - Margin 12 ps (``rpu_r4``)
     - 1,280 + 454
     - 6.2
     - 9.0, electrical failed
   * - Scan controls free for the repair (``rpu_r6``)
     - 1,280 + 435
     - 4.4
     - 4.0
   * - Margin 14 ps (``rpu_r7``, the after run)
     - 1,280 + 653
     - 8.1
     - 9.2

On the latest RTL
-----------------

Built on the RTL of ``bb244e2`` (HEAD ``2aeea9f``), the flow of ``74c141b``
found only the first 24 flops of chain 0 when it stitched the chains again.
On that netlist repair had left inverters and buffers between some QN pins and
the next SI pin, and the chain was traced through buffers only, so the chain
list came out short and most chains kept their old order (1,888 scan buffers,
3,286 in all). Since ``e0a0d6a`` the tree stage traces through inverters too,
stops if a net reaches more than one SI pin, and removes the repeaters that no
longer drive anything (22 here). That build (``build/hold/rpu_head``) has
1,904 hold buffers, and ``make scan-shift`` passes on it (16 chains, 13,702
flops). Sign-off's timing (``build/hold/signoff_timing_head``) reads 24.0 ps
of setup at SS and 10.0 ps of hold at FF, and slack, electrical and clocks
pass. The old flow was not run on this RTL.

What was not run
----------------

No whole sign-off was run on the after layout, so DRC, LVS, crossings,
equivalence and the rest wait for the next whole run. The project's
equivalence check compares the netlist after the scan stitch and does not see
the chains stitched again at the tree stage. ``make scan-shift`` passed on the
after run's netlist and chain list (16 chains, 13,701 flops). The ports'
buffers and the SRAM's remaining ones were not tried with the kit's delay
cells, which the platform bars for pin access.
