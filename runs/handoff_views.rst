Hand-off views and their timing models
======================================

The chip places ``rpu`` twice as a hard block and times it from the hand-off
views that ``make handoff`` writes from the final layout. We read each view
back as a top would read it, and compared the two timing models with the
block's own timing through the same ports. The layout is the signed-off one of
the frozen RTL (RTL ``6b2cb45``, layout flow as at ``afc8774``), copied to
``build/handoff/rpu``. The views, reads and comparisons were made at commit
``71c20d1``.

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
     - 299.6 to 356.3
     - 284.6 to 374.1 (derated)
   * - ``depth_tdata[0]`` setup
     - 201.0
     - -102.0
     - -102.0
   * - ``depth_tdata[0]`` hold
     - -142.9
     - 203.9
     - 203.9
   * - ``depth_tready`` clock to output, late
     - 193.5
     - 545.0
     - 544.3
   * - ``hsel`` hold
     - -72.5
     - -2.5
     - -2.5
   * - Port arcs more than 2 ps from the block's, of 34
     - 34
     - 0
     -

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
``depth_tvalid``     setup                      51.00     51.00    0.00     -0.50     -0.50    0.00
``depth_tvalid``     hold                      196.47    196.48   -0.01    145.28    145.28    0.00
``depth_tdata[0]``   setup                    -102.04   -102.04    0.00    -94.23    -94.23    0.00
``depth_tdata[0]``   hold                      203.93    203.93    0.00    145.57    145.57    0.00
``depth_tready``     clock to output, late     544.98    544.32    0.66    304.94    304.58    0.36
``depth_tready``     clock to output, early    453.21    453.52   -0.31    262.64    262.71   -0.07
``tex_rvalid``       setup                     -58.97    -58.97    0.00    -58.93    -58.93    0.00
``tex_rvalid``       hold                      187.91    187.91    0.00    141.77    141.77    0.00
``tex_rdata[0]``     setup                    -109.14   -109.14    0.00    -91.81    -91.81    0.00
``tex_rdata[0]``     hold                      209.19    209.19    0.00    148.18    148.19   -0.01
``tex_arvalid``      clock to output, late     557.52    556.86    0.66    311.00    310.64    0.36
``tex_arvalid``      clock to output, early    461.08    461.32   -0.24    266.56    266.74   -0.18
``tex_araddr[5]``    clock to output, late     562.07    561.40    0.67    310.41    310.04    0.37
``tex_araddr[5]``    clock to output, early    466.42    466.69   -0.27    267.47    267.67   -0.20
``pose_valid``       setup                      54.07     54.08   -0.01      0.52      0.52    0.00
``pose_valid``       hold                      190.81    190.81    0.00    143.51    143.51    0.00
``pose_data[0]``     setup                    -134.29   -134.29    0.00   -103.37   -103.37    0.00
``pose_data[0]``     hold                      243.86    243.86    0.00    165.73    165.73    0.00
``pose_ready``       clock to output, late     611.66    610.89    0.77    353.31    352.98    0.33
``pose_ready``       clock to output, early    505.65    505.74   -0.09    300.43    300.52   -0.09
``pix_tready``       setup                     123.32    123.32    0.00     21.68     21.68    0.00
``pix_tready``       hold                      215.56    215.56    0.00    146.77    146.77    0.00
``pix_tvalid``       clock to output, late     594.41    593.64    0.77    328.41    328.00    0.41
``pix_tvalid``       clock to output, early    501.26    501.56   -0.30    282.01    282.07   -0.06
``pix_tdata[0]``     clock to output, late     514.96    514.21    0.75    292.69    292.28    0.41
``pix_tdata[0]``     clock to output, early    431.63    431.85   -0.22    251.21    251.35   -0.14
``hsel``             setup                     139.81    139.81    0.00     59.47     59.47    0.00
``hsel``             hold                       -2.53     -2.53    0.00      8.59      8.58    0.01
``hwdata[0]``        setup                     180.07    180.07    0.00     79.55     79.55    0.00
``hwdata[0]``        hold                      -18.78    -18.78    0.00      0.22      0.22    0.00
``hreadyout``        clock to output, late     282.66    282.66    0.00    139.92    139.88    0.04
``hreadyout``        clock to output, early    231.93    231.99   -0.06    117.22    117.22    0.00
``hrdata[0]``        clock to output, late     262.18    262.14    0.04    128.91    128.86    0.05
``hrdata[0]``        clock to output, early    216.17    216.23   -0.06    110.33    110.34   -0.01
``core_clk``         insertion, earliest       299.56    284.58   14.98    183.68    174.49    9.19
``core_clk``         insertion, latest         356.27    374.08  -17.81    220.15    231.15  -11.00
``hclk``             insertion, earliest        55.08     52.32    2.76     33.21     31.55    1.66
``hclk``             insertion, latest          61.26     64.33   -3.07     37.92     39.81   -1.89
===================  ======================  ========  ========  ======  ========  ========  ======

The port arcs agree to within 0.8 ps. The model's delay arcs carry no derate,
and the top's 5% cell derate restores it, so the small residue on the
clock-to-output rows is the top derating the model's whole arc where the block
derates each stage. The setup and hold arcs already hold the block's derates,
and agree to 0.01 ps.

The clock rows differ by the derate alone: the model gives its tree
paths without it (299.56 x 0.95 = 284.58, 356.27 x 1.05 = 374.08), and a top
that derates its own tree sees the block's figures. The latest ``core_clk``
arrival belongs to an SRAM's clock pin (``u_cache.u_bank3.u_macro/clk``), not
to a register.

Reads
-----

``make handoff-read`` passed on every view::

   pass  check_placement clean
   pass  902 pin shapes of both copies, 0 off their tracks
   pass  bounding box (0,0;227.664,151.2), LEF 227.664 x 151.2 um
   pass  10 fakeram_256x64 instances, 10 in the netlist
   pass  141 drivers without parasitics in rpu.spef, 0 of them with loads
   pass  worst setup slack 23.66 ps at slow
   pass  worst hold slack 2.39 ps at fast
   pass  core_clk insertion 299.56 to 356.27 ps at slow (above 0, below the 941 ps period)
   pass  fast clock-to-output and insertion below the slow model's

The place of the mirrored copy was snapped by ``place_macro`` to x = 257.688
um, half an M5 pitch off the grid of the unmirrored one, which keeps its pins
on tracks. The flat read of the netlist, SPEF and constraints gives 23.7 ps of
setup at SS and 2.4 ps of hold at FF, against sign-off's 29.6 and 7.5 ps. The
difference is the extraction (the hand-off SPEF is the layout tool's, sign-off
extracts its own) and the port drivers that the hand-off constraints leave
out. The worst hold path is inside the block, into the scan input of
``u_cfg.rdata_q[16]``.

``make handoff-read-case`` turned down all four spoiled views, and ``make
handoff-compare-case`` found 18 port arcs out of line on a slow model with its
setup and hold arcs exchanged::

   ideal_clock: FAIL  core_clk insertion 0.00 to 0.00 ps at slow (above 0, below the 941 ps period)
   lef_size: FAIL  LEF size 229.664 x 153.200 um, outline 227.664 x 151.200 um
   slow_as_fast: FAIL  fast clock-to-output and insertion below the slow model's; not below (fast/slow): ...
   spef_net_missing: FAIL  142 drivers without parasitics in rpu.spef, 1 of them with loads: ...

Not checked
-----------

* The top's own wires, since the small top has no layout or parasitics.
* The shift-mode constraints (``rpu_shift.sdc``), a copy of the block's own,
  were not read at a top.
* The SRAMs are empty cells in the GDS, and every slack through them rests on
  their typical view.
* Only 17 ports were compared, one or two of each interface, against 451.
* No top was routed to the pins, so pin access is judged by tracks alone.
