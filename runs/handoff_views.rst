Hand-off views and their timing models
======================================

The chip places ``rpu`` twice as a hard block and times it from the hand-off
views that ``make handoff`` writes from the final layout. We read each view
back as a top would read it, and compared the two timing models with the
block's own timing through the same ports. The figures below are those of the
final sign-off of commit ``9c3cba1`` (``make -k signoff``,
``runs/signoff.csv``), which writes, reads and compares the views after
``make final`` in a clean checkout. That layout has the RTL changes after
freeze, the hold repair at its causes and the register skew fix, in which
each SRAM's clock buffer hangs on a ``BUFx4`` tap beside the driver of its
feed net and the clock trim swaps 17 leaf buffers to RVT (1,869 hold buffers,
74,073 placed cells, 57.5% utilization after routing). The views before the
fix were of the frozen RTL's layout (RTL ``6b2cb45``, layout flow as at
``afc8774``).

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
     - 311.4 to 360.0
     - 295.8 to 378.0 (derated)
   * - ``depth_tdata[0]`` setup
     - 201.0
     - -119.5
     - -119.5
   * - ``depth_tdata[0]`` hold
     - -142.9
     - 223.5
     - 223.5
   * - ``depth_tready`` clock to output, late
     - 193.5
     - 559.6
     - 559.2
   * - ``hsel`` hold
     - -72.5
     - -2.0
     - -2.0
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
``depth_tvalid``     setup                      14.54     14.54    0.00    -17.85    -17.85    0.00
``depth_tvalid``     hold                      227.86    227.86    0.00    154.01    154.01    0.00
``depth_tdata[0]``   setup                    -119.49   -119.49    0.00    -98.79    -98.79    0.00
``depth_tdata[0]``   hold                      223.47    223.47    0.00    152.25    152.25    0.00
``depth_tready``     clock to output, late     559.58    559.15    0.43    309.08    308.83    0.25
``depth_tready``     clock to output, early    466.31    466.59   -0.28    265.57    265.63   -0.06
``tex_rvalid``       setup                     -57.67    -57.67    0.00    -52.97    -52.97    0.00
``tex_rvalid``       hold                      243.90    243.90    0.00    162.69    162.69    0.00
``tex_rdata[0]``     setup                    -145.38   -145.38    0.00   -102.89   -102.89    0.00
``tex_rdata[0]``     hold                      243.67    243.67    0.00    157.89    157.89    0.00
``tex_arvalid``      clock to output, late     596.27    595.61    0.66    323.70    323.31    0.39
``tex_arvalid``      clock to output, early    486.52    486.83   -0.31    275.13    275.28   -0.15
``tex_araddr[5]``    clock to output, late     583.65    582.97    0.68    317.91    317.54    0.37
``tex_araddr[5]``    clock to output, early    486.72    487.02   -0.30    274.65    274.80   -0.15
``pose_valid``       setup                      46.81     46.82   -0.01     10.17     10.16    0.01
``pose_valid``       hold                      230.40    230.40    0.00    152.27    152.27    0.00
``pose_data[0]``     setup                    -169.44   -169.44    0.00   -112.92   -112.92    0.00
``pose_data[0]``     hold                      278.29    278.29    0.00    175.90    175.90    0.00
``pose_ready``       clock to output, late     628.12    627.72    0.40    345.70    345.45    0.25
``pose_ready``       clock to output, early    530.52    530.76   -0.24    299.55    299.62   -0.07
``pix_tready``       setup                      59.70     59.70    0.00     -4.73     -4.73    0.00
``pix_tready``       hold                      251.87    251.87    0.00    163.94    163.94    0.00
``pix_tvalid``       clock to output, late     548.88    548.47    0.41    301.67    301.42    0.25
``pix_tvalid``       clock to output, early    457.22    457.49   -0.27    259.30    259.36   -0.06
``pix_tdata[0]``     clock to output, late     524.04    523.31    0.73    292.12    291.72    0.40
``pix_tdata[0]``     clock to output, early    442.03    442.26   -0.23    251.80    251.85   -0.05
``hsel``             setup                     121.48    121.47    0.01     49.85     49.84    0.01
``hsel``             hold                       -1.98     -1.98    0.00     11.36     11.36    0.00
``hwdata[0]``        setup                     172.57    172.57    0.00     75.69     75.69    0.00
``hwdata[0]``        hold                      -14.49    -14.49    0.00      2.94      2.94    0.00
``hreadyout``        clock to output, late     275.81    275.80    0.01    137.83    137.76    0.07
``hreadyout``        clock to output, early    225.44    225.46   -0.02    115.94    115.94    0.00
``hrdata[0]``        clock to output, late     251.13    251.09    0.04    124.98    124.91    0.07
``hrdata[0]``        clock to output, early    205.80    205.84   -0.04    106.29    106.29    0.00
``core_clk``         insertion, earliest       311.40    295.83   15.57    182.52    173.39    9.13
``core_clk``         insertion, latest         360.01    378.01  -18.00    212.95    223.59  -10.64
``hclk``             insertion, earliest        57.84     54.95    2.89     36.29     34.48    1.81
``hclk``             insertion, latest          63.94     67.13   -3.19     39.87     41.87   -2.00
===================  ======================  ========  ========  ======  ========  ========  ======

The port arcs agree to within 0.8 ps. The model's delay arcs carry no derate,
and the top's 5% cell derate restores it, so the small residue on the
clock-to-output rows is the top derating the model's whole arc where the block
derates each stage. The setup and hold arcs already hold the block's derates,
and agree to 0.01 ps.

The clock rows differ by the derate alone. The model gives its tree paths
without it (311.40 x 0.95 = 295.83, and 360.01 x 1.05 is the block's 378.01
to within rounding), and a top that derates its own tree sees the block's
figures. At SS the earliest ``core_clk`` arrival is an SRAM's clock pin
(``u_cache.u_bank2.u_macro/clk``) and the latest a register of the solver's
register file (``u_solve.u_file.g_entry[21].value_q[1]``), as
``report_clock_latency`` names them on the hand-off netlist, SPEF and
constraints, with the same 295.83 and 378.01 ps.

Reads
-----

``make handoff-read`` passed on every view::

   pass  check_placement clean
   pass  902 pin shapes of both copies, 0 off their tracks
   pass  bounding box (0,0;227.664,151.2), LEF 227.664 x 151.2 um
   pass  10 fakeram_256x64 instances, 10 in the netlist
   pass  144 drivers without parasitics in rpu.spef, 0 of them with loads
   pass  worst setup slack 19.29 ps at slow
   pass  worst hold slack 1.39 ps at fast
   pass  core_clk insertion 311.40 to 360.01 ps at slow (above 0, below the 941 ps period)
   pass  fast clock-to-output and insertion below the slow model's

The place of the mirrored copy was snapped by ``place_macro`` to x = 257.688
um, half an M5 pitch off the grid of the unmirrored one, which keeps its pins
on tracks. The flat read of the netlist, SPEF and constraints gives 19.29 ps of
setup at SS and 1.39 ps of hold at FF, against sign-off's 25.9 and 8.8 ps.
The worst setup paths now end at different registers. The flat read's ends at
``u_warp.u_bilinear.sum_2[14]``, and sign-off's at ``u_warp.u_blend.yb[16]``,
which the flat read gives 21.16 ps. We put the 4.7 ps between the two figures
for that register down to the extraction (the hand-off SPEF is the layout
tool's, and sign-off extracts its own), but did not trace it further.

For hold the two worst paths differ. Sign-off's is a scan input inside the
block, the scan path from ``u_warp.u_primary_project.y_low_6[22]`` into
``u_foot.prefetch_base_q[15]``, whose capture clock passes one of the leaf
buffers that the clock trim swapped to RVT. The flat read's is still the input
``pose_data[5]`` into ``u_solve.u_pose.pin_word_q[5]``. The hand-off
constraints leave the port drivers out, so that input arrives without the
delay of a ``BUFx2``. With the driver, as in the block's own constraints, the
pose inputs keep 13.7 ps of hold at FF (``make handoff-budgets``). We named
the flat read's paths with ``report_checks`` on the same views in the layout
tool's timer, which gave the same worst slacks, and sign-off's from its own
timing reports.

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
