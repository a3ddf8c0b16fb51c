Hand-off views and their timing models
======================================

The chip places ``rpu`` twice as a hard block and times it from the hand-off
views that ``make handoff`` writes from the final layout. We read each view
back as a top would read it, and compared the two timing models with the
block's own timing through the same ports. The figures below are those of the
final sign-off of commit ``7f276b6`` (``make -k signoff``,
``runs/signoff.csv``), which writes, reads and compares the views after
``make final`` in a clean checkout. That layout has the RTL changes after
freeze and the hold repair at its causes (1,904 hold buffers, 74,154 placed
cells, 57.6% utilization after routing). The views before the fix were of the
frozen RTL's layout (RTL ``6b2cb45``, layout flow as at ``afc8774``).

Cause
-----

The hand-off session read the functional constraints without
``::clock_tree_built`` and never propagated the clocks, so the models were
written against ideal clocks. Every clock tree path in them was 0, each
clock-to-output left out the 300 to 370 ps of the ``core_clk`` tree, and the
setup and hold arcs were off by the same amount in the other direction. A top
timed with these models would have seen ``depth_tready`` 351 ps early at SS
and a hold margin on every input that the block does not have::

   timing_type : min_clock_tree_path;
   cell_rise(scalar) { values("0.00000"); }

The session also ran ``set_drive 0`` after ``set_driving_cell`` to take the
port drivers out of the model, but the layout tool only warned that a driving
cell holds the port, so the drivers stayed. Its own model writer happens to
ignore them (the model was the same without them), while OpenROAD's writer,
given the same layout as DEF, added 13 to 18 ps to every clock tree path at
SS with them.

Fix
---

The hand-off session now reads the SPEF first, sets ``::clock_tree_built``,
reads ``constraints/handoff.sdc`` and propagates the clocks, as sign-off
does. The new constraint file reads the functional mode with
``set_driving_cell`` turned into a no-op, so no writer can count the drivers.
Each corner is still written in a session of its own. The netlist now leaves
out the filler cells as well as the taps, because they have no timing view.

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - Before
     - After
     - Block
   * - ``core_clk`` clock tree path, earliest to latest
     - 0 to 0
     - 306.3 to 365.0
     - 291.0 to 383.3 (derated)
   * - ``depth_tdata[0]`` setup
     - 201.0
     - -116.5
     - -116.5
   * - ``depth_tdata[0]`` hold
     - -142.9
     - 219.9
     - 219.9
   * - ``depth_tready`` clock to output, late
     - 193.5
     - 560.4
     - 560.0
   * - ``hsel`` hold
     - -72.5
     - -1.8
     - -1.8
   * - Port arcs more than 2 ps from the block's, of 34
     - 34
     - 0
     -

The Before column is of the first views, on the frozen RTL's layout, and the
other two are of the final layout, so the rows also move with the layout.
Only the tree paths of 0 and the 34 arcs out of line come from the fault
itself.

Models against the block
------------------------

``make handoff-compare`` times the block from its database and the routed
SPEF, with the hand-off constraints, and takes each port's arcs from
``report_checks`` through it: the data delay against the capture clock's
latency and the library check for an input, and the arrival from the clock
edge for an output, without uncertainty and pessimism removal. It then places
the model in a small top with the same derates and load and reads the same
arcs. Times are in ps, at a slew of 0 at the ports and 10 fF on outputs.

===================  ======================  ========  ========  ======  ========  ========  ======
Port                 Arc                     SS model  SS block   diff.  FF model  FF block   diff.
===================  ======================  ========  ========  ======  ========  ========  ======
``depth_tvalid``     setup                      12.38     12.38    0.00    -17.18    -17.18    0.00
``depth_tvalid``     hold                      228.92    228.92    0.00    154.83    154.83    0.00
``depth_tdata[0]``   setup                    -116.49   -116.49    0.00    -97.39    -97.39    0.00
``depth_tdata[0]``   hold                      219.91    219.91    0.00    150.97    150.97    0.00
``depth_tready``     clock to output, late     560.37    559.97    0.40    309.60    309.35    0.25
``depth_tready``     clock to output, early    466.79    467.06   -0.27    265.97    266.03   -0.06
``tex_rvalid``       setup                     -51.92    -51.92    0.00    -50.40    -50.40    0.00
``tex_rvalid``       hold                      231.65    231.65    0.00    156.42    156.42    0.00
``tex_rdata[0]``     setup                    -163.06   -163.06    0.00   -111.32   -111.32    0.00
``tex_rdata[0]``     hold                      258.68    258.69   -0.01    165.14    165.14    0.00
``tex_arvalid``      clock to output, late     581.80    581.13    0.67    318.30    317.92    0.38
``tex_arvalid``      clock to output, early    477.19    477.47   -0.28    271.29    271.50   -0.21
``tex_araddr[5]``    clock to output, late     593.86    593.20    0.66    321.87    321.63    0.24
``tex_araddr[5]``    clock to output, early    493.96    494.28   -0.32    278.16    278.31   -0.15
``pose_valid``       setup                      53.70     53.70    0.00     13.36     13.36    0.00
``pose_valid``       hold                      229.67    229.67    0.00    151.51    151.50    0.01
``pose_data[0]``     setup                    -167.09   -167.09    0.00   -113.21   -113.21    0.00
``pose_data[0]``     hold                      274.27    274.27    0.00    174.54    174.54    0.00
``pose_ready``       clock to output, late     624.84    624.06    0.78    343.70    343.46    0.24
``pose_ready``       clock to output, early    527.81    528.17   -0.36    297.52    297.58   -0.06
``pix_tready``       setup                      50.29     50.29    0.00     -0.77     -0.77    0.00
``pix_tready``       hold                      244.03    244.03    0.00    161.78    161.78    0.00
``pix_tvalid``       clock to output, late     556.46    555.81    0.65    304.79    304.43    0.36
``pix_tvalid``       clock to output, early    462.63    462.94   -0.31    261.99    262.04   -0.05
``pix_tdata[0]``     clock to output, late     525.54    524.80    0.74    292.70    292.30    0.40
``pix_tdata[0]``     clock to output, early    443.41    443.64   -0.23    252.38    252.44   -0.06
``hsel``             setup                     121.20    121.18    0.02     49.75     49.74    0.01
``hsel``             hold                       -1.84     -1.84    0.00     11.43     11.43    0.00
``hwdata[0]``        setup                     172.69    172.69    0.00     75.80     75.80    0.00
``hwdata[0]``        hold                      -14.46    -14.46    0.00      2.94      2.94    0.00
``hreadyout``        clock to output, late     275.90    275.89    0.01    137.87    137.81    0.06
``hreadyout``        clock to output, early    225.58    225.62   -0.04    115.97    115.98   -0.01
``hrdata[0]``        clock to output, late     251.03    251.00    0.03    124.92    124.86    0.06
``hrdata[0]``        clock to output, early    205.69    205.72   -0.03    106.24    106.24    0.00
``core_clk``         insertion, earliest       306.27    290.96   15.31    184.96    175.71    9.25
``core_clk``         insertion, latest         365.02    383.28  -18.26    215.59    226.37  -10.78
``hclk``             insertion, earliest        57.73     54.84    2.89     36.23     34.42    1.81
``hclk``             insertion, latest          63.88     67.07   -3.19     39.84     41.83   -1.99
===================  ======================  ========  ========  ======  ========  ========  ======

The port arcs agree to within 0.8 ps. The model's delay arcs carry no derate,
and the top's 5% cell derate restores it, so the small residue on the
clock-to-output rows is the top derating the model's whole arc where the block
derates each stage. The setup and hold arcs already hold the block's derates,
and agree to 0.02 ps.

The clock rows differ by the derate alone. The model gives its tree paths
without it (306.27 x 0.95 = 290.96, and 365.02 x 1.05 is the block's 383.28
to within rounding), and a top that derates its own tree sees the block's
figures. At SS the earliest ``core_clk`` arrival is an SRAM's clock pin
(``u_cache.u_bank0.u_macro/clk``) and the latest a register of a fill queue
(``u_cache.g_bank[0].u_queue.g_slot[1].slot_data_q[0]``), as
``report_clock_latency`` names them on the hand-off netlist, SPEF and
constraints, with the same 290.96 and 383.28 ps.

Reads
-----

``make handoff-read`` passed on every view::

   pass  check_placement clean
   pass  902 pin shapes of both copies, 0 off their tracks
   pass  bounding box (0,0;227.664,151.2), LEF 227.664 x 151.2 um
   pass  10 fakeram_256x64 instances, 10 in the netlist
   pass  144 drivers without parasitics in rpu.spef, 0 of them with loads
   pass  worst setup slack 18.68 ps at slow
   pass  worst hold slack 0.86 ps at fast
   pass  core_clk insertion 306.27 to 365.02 ps at slow (above 0, below the 941 ps period)
   pass  fast clock-to-output and insertion below the slow model's

The place of the mirrored copy was snapped by ``place_macro`` to x = 257.688
um, half an M5 pitch off the grid of the unmirrored one, which keeps its pins
on tracks. The flat read of the netlist, SPEF and constraints gives 18.68 ps of
setup at SS and 0.86 ps of hold at FF, against sign-off's 24.0 and 10.0 ps.
Both worst setup paths end at ``u_warp.u_primary_recip.yd_4[36]``. We put the
5.3 ps between them down to the extraction (the hand-off SPEF is the layout
tool's, and sign-off extracts its own), but did not trace it further.

For hold the two worst paths differ. Sign-off's is a scan input inside the block
(``u_warp.u_blend.xb[21]``), while the flat read's is the input
``pose_data[5]`` into ``u_solve.u_pose.pin_word_q[5]``. The hand-off
constraints leave the port drivers out, so that input arrives without the
delay of a ``BUFx2``. With the driver, as in the block's own constraints, the
pose inputs keep 15.5 ps of hold at FF (``make handoff-budgets``). We named
these paths with ``report_checks`` on the same views in the layout tool's
timer, which gave the same worst slacks.

``make handoff-read-case`` turned down all four spoiled views, and ``make
handoff-compare-case`` found 18 port arcs out of line on a slow model with its
setup and hold arcs exchanged::

   ideal_clock: FAIL  core_clk insertion 0.00 to 0.00 ps at slow (above 0, below the 941 ps period)
   lef_size: FAIL  LEF size 229.664 x 153.200 um, outline 227.664 x 151.200 um
   slow_as_fast: FAIL  fast clock-to-output and insertion below the slow model's; not below (fast/slow): ...
   spef_net_missing: FAIL  145 drivers without parasitics in rpu.spef, 1 of them with loads: ...

Not checked
-----------

* The top's own wires, since the small top has no layout or parasitics.
* The shift-mode constraints (``rpu_shift.sdc``), a copy of the block's own,
  were not read at a top.
* The SRAMs are empty cells in the GDS, and every slack through them rests on
  their typical view.
* Only 17 ports were compared, one or two of each interface, against 451.
* No top was routed to the pins, so pin access is judged by tracks alone.
