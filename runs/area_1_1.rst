Area of release 1.1
===================

Release 1.1 was signed off with 74,169 placed cells and 11,732.8 um2 of
standard cells, against the 52,000 placed cells of the plan. The next release
is to recover area without a change at any port, so before any change we
counted where the cells and the area of 1.1 are: by unit, by class of cell and
by register. The layout is the routed 1.1 layout in ``build/rpu_eco1`` from the
release run of ``8faf511`` (tag ``v1.1``). Its DEF has the sha256 that the
release run's sign-off report lists (``1c62ee8e...``). The 1.0 layout in
``build/rpu`` (DEF ``cda39dbf...``) was counted the same way.

Runs
----

``scripts/area_report.py`` reads a flat netlist with the kit's Liberty views
and, for a routed layout, the DEF and LEF views, and prints the tables below.
``make area-report`` runs it on ``6_final.v`` with its DEF and on
``1_synth.v``, and writes ``reports/area_final.rst`` and
``reports/area_synth.rst`` in the build folder. We ran it from a working copy
of ``54a337d`` with the new files, in a scratch folder that holds links to
``6_final.v``, ``6_final.def`` and ``1_synth.v`` of each layout, so that the
reports stay out of the layout's folder. The Makefile did not include the
fragment yet, so it was named on the command line::

   make -f Makefile -f scripts/area.mk area-report BUILD_DIR=scratch/rpu_eco1 \
     RTL_FILES="build/rpu_eco1/src/rtl/*.sv"
   make -f Makefile -f scripts/area.mk area-report BUILD_DIR=scratch/rpu RTL_FILES="rtl/*.sv"
   make -f Makefile -f scripts/area.mk area-report-case BUILD_DIR=scratch/case RTL_FILES="rtl/*.sv"

The make target takes about 35 s on one core for both reports. The RTL is
read only to find the instances of the Booth multiplier, whose names are the
same in both copies.
The stage table of 1.0 further down comes from the same script run on the
stage netlists of ``build/rpu`` (``--netlist build/rpu/4_1_cts.v`` and so on)
and was put together by hand from their class tables.

``make area-report-case`` runs the script on four small netlists in
``tests/cases/area``. The known one gives a report, and each bad one stops it
with its own message::

   area report: FAIL: masters without a Liberty view (1): NAND2x9_ASAP7_75t_R
   area report: FAIL: tests/cases/area/broken.v:21: cannot read instance of INVx1_ASAP7_75t_R
   area report: FAIL: cells that fit no class rule (2): hold1 (NAND2x1_ASAP7_75t_R), spare1 (INVx1_ASAP7_75t_R)

The target also fails when ``FLOW_HOME`` points to no kit, because the
Liberty files are not found.

How cells are counted
---------------------

Every cell's area is the ``area`` of its Liberty cell, from the SS views of RVT
and LVT that the flow reads. Taps and fill have no Liberty view, so theirs is
the ``SIZE`` of their LEF macro. For each of the 166 standard-cell masters in
the netlist, the Liberty area equals the LEF size. The SRAM differs (687.971
um2 in Liberty against 16.72 x 42.0 um = 702.24 um2 in LEF), so macros are
listed apart and left out of every share.

A cell's unit is the first pattern of ``unit_patterns`` in the layout
settings that matches its name, which the script reads from
``flow/settings.tcl``. Cells that the ECO added carry the prefix ``eco1_``
ahead of their synthesized name, and the prefix is removed before the match.
Every other cell goes to ``top``, including every cell that the layout adds,
since none of those carries a unit's name.

A cell takes the first class in this list that fits it. A cell that fits none
stops the report.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - Macros
     - Liberty cell with a ``memory`` group
   * - Clock gates (ICG)
     - Liberty ``clock_gating_integrated_cell``
   * - Scan flops, plain flops
     - Liberty ``ff`` group, scan when the cell has both ``SE`` and ``SI`` pins
   * - Latches
     - Liberty ``latch`` group
   * - Tie cells
     - every output function a constant
   * - Clock tree buffers and inverters
     - buffer or inverter named ``clkbuf_*``, ``clkbuf_macro_<n>`` or
       ``clktap_macro_<n>``, the names that the tree builder and the SRAM
       leaf step of the clock tree stage give
   * - Hold buffers
     - buffer named ``hold<n>``, or ``eco1_port_hold<n>`` from the ECO's port step
   * - Port buffers
     - buffer named ``input<n>``, ``output<n>`` or ``scan_*_buffer<n>``
   * - Repair buffers and inverters
     - buffer or inverter named ``rebuffer<n>`` or ``load_slew<n>``
   * - Logic rebuilt by timing repair
     - cell named ``remap<n>``, from the cones of logic that the timing repair
       rebuilds
   * - Multiplier cells
     - ``FA``, ``HA``, ``MAJ``, ``XOR`` or ``XNOR`` cell whose name has a level
       that is an instance of ``rpu_booth_mul`` in the RTL (``u_mul``,
       ``u_first``, ``u_second``)
   * - Adder cells outside the multipliers
     - any other ``FA``, ``HA`` or ``MAJ`` cell
   * - Muxes
     - ``MUX`` cell. The kit's views have none, so the select logic is
       mapped to AND-OR and OR-AND gates, which count as other logic.
   * - Buffers and inverters from synthesis
     - a buffer or an inverter by its Liberty function, with a synthesized name
   * - Other logic
     - any other cell with a synthesized name, which is ``_<n>_`` at some level
       of the hierarchy, or ``u_*`` for the kit cells that the RTL instantiates
       (the gates of the reset synchronizers)

Sign-off's figures
------------------

The sign-off report of the release run gives ``placed_cells`` 74,169 and
``cell_area_um2`` 11,732.77386. These are exactly the standard cells of the
routed netlist (74,169, 11,732.774 um2), tie cells included, with no taps,
fill or macros. The DEF holds 542,201 components, which are these 74,169 cells,
4,075 taps, 463,947 fill cells and the 10 SRAMs. The report's utilization of
57.53% takes the taps and the SRAMs' LEF area in as well:
(11,732.774 + 118.827 + 7,022.4) / 32,804.767 = 57.534%. The record in
``runs/signoff.csv`` is that of the ``4d8690e`` layout before the port step
(11,732.3 um2), and it has no placed-cell figure.

For 1.0 the same count gives 74,073 cells and 11,721.853 um2, which are the
figures of the 1.0 sign-off report.

Results
-------

.. The tables from here to the next comment are generated by
   scripts/area_report.py (make area-report on build/rpu_eco1), not edited.

.. list-table:: Cells of ``rpu_eco1/6_final.v``
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Standard cells of the netlist
     - 74,169
     - 11,732.774
   * - Taps
     - 4,075
     - 118.827
   * - Fill
     - 463,947
     - 13,156.948
   * - Macros
     - 10
     - 6,879.710

.. list-table:: Standard cells of ``rpu_eco1/6_final.v`` by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share of area
     - Flops
     - Flop area (um2)
     - Flop share of unit
   * - ``u_solve.u_regfile``
     - 2,445
     - 496.2
     - 4.2%
     - 768
     - 279.9
     - 56.4%
   * - ``u_solve.u_pipe0``
     - 2,925
     - 464.8
     - 4.0%
     - 469
     - 171.0
     - 36.8%
   * - ``u_solve.u_pipe1``
     - 2,991
     - 469.0
     - 4.0%
     - 469
     - 171.1
     - 36.5%
   * - ``u_solve.u_recip``
     - 3,948
     - 587.6
     - 5.0%
     - 447
     - 163.0
     - 27.7%
   * - ``u_solve.u_pose``
     - 2,085
     - 377.3
     - 3.2%
     - 689
     - 251.2
     - 66.6%
   * - ``u_solve``
     - 5,617
     - 1,023.3
     - 8.7%
     - 1,328
     - 484.1
     - 47.3%
   * - ``u_acc``
     - 2,649
     - 557.8
     - 4.8%
     - 1,066
     - 388.6
     - 69.7%
   * - ``u_hbuf``
     - 1,424
     - 252.5
     - 2.2%
     - 351
     - 127.9
     - 50.7%
   * - ``u_foot``
     - 4,297
     - 765.4
     - 6.5%
     - 1,248
     - 455.0
     - 59.4%
   * - ``u_cache``
     - 9,910
     - 1,760.1
     - 15.0%
     - 2,758
     - 1,005.4
     - 57.1%
   * - ``u_warp``
     - 25,506
     - 3,829.9
     - 32.6%
     - 3,535
     - 1,290.5
     - 33.7%
   * - ``u_cfg``
     - 1,480
     - 291.7
     - 2.5%
     - 576
     - 210.0
     - 72.0%
   * - ``resets``
     - 17
     - 2.0
     - 0.0%
     - 4
     - 1.2
     - 57.1%
   * - ``top``
     - 8,875
     - 855.3
     - 7.3%
     - 4
     - 1.5
     - 0.2%
   * - Total
     - 74,169
     - 11,732.8
     - 100.0%
     - 13,712
     - 5,000.1
     - 42.6%

.. list-table:: Cells of ``rpu_eco1/6_final.v`` by class
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share of area
   * - Scan flops
     - 13,708
     - 4,999.0
     - 42.6%
   * - Plain flops
     - 4
     - 1.2
     - 0.0%
   * - Latches
     - 0
     - 0.0
     - 0.0%
   * - Clock gates (ICG)
     - 153
     - 42.4
     - 0.4%
   * - Multiplier cells
     - 1,883
     - 334.8
     - 2.9%
   * - Adder cells outside the multipliers
     - 4,074
     - 814.2
     - 6.9%
   * - Muxes
     - 0
     - 0.0
     - 0.0%
   * - Buffers and inverters from synthesis
     - 12,426
     - 579.3
     - 4.9%
   * - Other logic
     - 34,045
     - 4,173.0
     - 35.6%
   * - Logic rebuilt by timing repair
     - 501
     - 54.5
     - 0.5%
   * - Repair buffers and inverters
     - 3,761
     - 312.9
     - 2.7%
   * - Hold buffers
     - 1,875
     - 149.8
     - 1.3%
   * - Clock tree buffers and inverters
     - 1,327
     - 241.9
     - 2.1%
   * - Port buffers
     - 392
     - 28.9
     - 0.2%
   * - Tie cells
     - 20
     - 0.9
     - 0.0%
   * - Taps
     - 4,075
     - 118.8
     - -
   * - Fill
     - 463,947
     - 13,156.9
     - -
   * - Macros
     - 10
     - 6,879.7
     - -
   * - Standard cells of the netlist
     - 74,169
     - 11,732.8
     - 100.0%

.. list-table:: Flops of ``rpu_eco1/6_final.v``
   :header-rows: 1

   * - 
     - Cells
     - Area (um2)
     - Against a NAND2, or share
   * - ``NAND2x1_ASAP7_75t_R``
     - 
     - 0.08748
     - 1.00
   * - ``SDFHx1_ASAP7_75t_R``
     - 
     - 0.36450
     - 4.17
   * - Flops
     - 13,712
     - 5,000.1
     - 18.5% of cells, 42.6% of area

.. list-table:: Largest register groups of ``rpu_eco1/6_final.v``
   :header-rows: 1

   * - 
     - Register
     - Unit
     - Copies
     - Bits
     - Area (um2)
     - Share of area
   * - 1
     - ``u_cache.g_bank[*].u_queue.g_slot[*].slot_data_q``
     - ``u_cache``
     - 12
     - 768
     - 279.9
     - 2.4%
   * - 2
     - ``u_solve.u_file.g_entry[*].value_q``
     - ``u_solve.u_regfile``
     - 32
     - 768
     - 279.9
     - 2.4%
   * - 3
     - ``u_solve.u_seq.queue_h_q``
     - ``u_solve``
     - 1
     - 768
     - 279.9
     - 2.4%
   * - 4
     - ``u_acc.u_fifo.g_entry[*].entry_q``
     - ``u_acc``
     - 4
     - 552
     - 201.2
     - 1.7%
   * - 5
     - ``u_warp.u_port.g_entry[*].entry_q``
     - ``u_warp``
     - 12
     - 396
     - 144.3
     - 1.2%
   * - 6
     - ``u_cache.g_tag[*].entry_tag_q``
     - ``u_cache``
     - 32
     - 384
     - 140.0
     - 1.2%
   * - 7
     - ``u_solve.u_pose.ahead_q``
     - ``u_solve.u_pose``
     - 1
     - 288
     - 105.0
     - 0.9%
   * - 8
     - ``u_solve.u_pose.pose_words``
     - ``u_solve.u_pose``
     - 1
     - 288
     - 105.0
     - 0.9%
   * - 9
     - ``u_foot.box_q``
     - ``u_foot``
     - 1
     - 276
     - 100.6
     - 0.9%
   * - 10
     - ``u_solve.g_pipe[*].g_on.u_pipe.u_mul.g_row[*].g_bit[*].g_register.bit_q``
     - ``u_solve.u_pipe0``, ``u_solve.u_pipe1``
     - 276
     - 276
     - 100.6
     - 0.9%
   * - 11
     - ``u_cache.g_bank_data[*].data_q``
     - ``u_cache``
     - 4
     - 192
     - 70.0
     - 0.6%
   * - 12
     - ``u_foot.window_left_q``
     - ``u_foot``
     - 1
     - 192
     - 70.0
     - 0.6%
   * - 13
     - ``u_foot.window_right_q``
     - ``u_foot``
     - 1
     - 192
     - 70.0
     - 0.6%
   * - 14
     - ``u_foot.window_self_q``
     - ``u_foot``
     - 1
     - 192
     - 70.0
     - 0.6%
   * - 15
     - ``u_hbuf.read_h_q``
     - ``u_hbuf``
     - 1
     - 192
     - 70.0
     - 0.6%
   * - 16
     - ``u_warp.pending_q``
     - ``u_warp``
     - 1
     - 156
     - 56.9
     - 0.5%
   * - 17
     - ``u_cfg.cfg_q``
     - ``u_cfg``
     - 1
     - 153
     - 55.8
     - 0.5%
   * - 18
     - ``u_cfg.u_snap.loaded_cfg_q``
     - ``u_cfg``
     - 1
     - 153
     - 55.8
     - 0.5%
   * - 19
     - ``u_cfg.u_snap.snap_q``
     - ``u_cfg``
     - 1
     - 153
     - 55.8
     - 0.5%
   * - 20
     - ``u_solve.u_seq.cfg_q``
     - ``u_solve``
     - 1
     - 153
     - 55.8
     - 0.5%
   * - 21
     - ``u_solve.u_seq.tile_mom_q``
     - ``u_solve``
     - 1
     - 136
     - 49.6
     - 0.4%
   * - 22
     - ``u_warp.u_secondary_project.g_delay[*].y_q``
     - ``u_warp``
     - 5
     - 135
     - 49.5
     - 0.4%
   * - 23
     - ``u_warp.u_primary_project.g_delay[*].x_q``
     - ``u_warp``
     - 5
     - 135
     - 49.5
     - 0.4%
   * - 24
     - ``u_warp.u_primary_project.g_delay[*].y_q``
     - ``u_warp``
     - 5
     - 135
     - 49.4
     - 0.4%
   * - 25
     - ``u_warp.u_secondary_project.g_delay[*].x_q``
     - ``u_warp``
     - 5
     - 135
     - 49.3
     - 0.4%
   * - 26
     - ``u_acc.tile_q``
     - ``u_acc``
     - 1
     - 133
     - 48.5
     - 0.4%
   * - 27
     - ``u_acc.sums_q``
     - ``u_acc``
     - 1
     - 132
     - 48.1
     - 0.4%
   * - 28
     - ``u_cache.done_q``
     - ``u_cache``
     - 1
     - 128
     - 46.7
     - 0.4%
   * - 29
     - ``u_cache.pin_q``
     - ``u_cache``
     - 1
     - 128
     - 46.7
     - 0.4%
   * - 30
     - ``u_cache.u_axi.rdata_q``
     - ``u_cache``
     - 1
     - 128
     - 46.7
     - 0.4%
   * - 31
     - ``u_solve.u_recip.u_first.g_row[*].g_bit[*].g_register.bit_q``
     - ``u_solve.u_recip``
     - 126
     - 126
     - 45.9
     - 0.4%
   * - 32
     - ``u_solve.u_seq.word``
     - ``u_solve``
     - 1
     - 121
     - 44.1
     - 0.4%
   * - 33
     - ``u_warp.request_q``
     - ``u_warp``
     - 1
     - 118
     - 43.0
     - 0.4%
   * - 34
     - ``u_hbuf.wcfg_q``
     - ``u_hbuf``
     - 1
     - 114
     - 41.6
     - 0.4%
   * - 35
     - ``u_warp.u_primary_mapper.first_base_q``
     - ``u_warp``
     - 1
     - 99
     - 36.1
     - 0.3%
   * - 36
     - ``u_warp.u_secondary_mapper.first_base_q``
     - ``u_warp``
     - 1
     - 99
     - 36.1
     - 0.3%
   * - 37
     - ``u_warp.u_secondary_mapper.g_split.second_base_q``
     - ``u_warp``
     - 1
     - 99
     - 36.1
     - 0.3%
   * - 38
     - ``u_cache.g_bank[*].u_queue.g_slot[*].slot_addr_q``
     - ``u_cache``
     - 12
     - 96
     - 35.0
     - 0.3%
   * - 39
     - ``u_cache.rsp_q``
     - ``u_cache``
     - 1
     - 96
     - 35.0
     - 0.3%
   * - 40
     - ``u_solve.g_pipe[*].g_on.u_pipe.product2_q``
     - ``u_solve.u_pipe0``, ``u_solve.u_pipe1``
     - 2
     - 96
     - 35.0
     - 0.3%
   * - 
     - 40 of 400 groups
     - 
     - 
     - 8,881
     - 3,237.9
     - 27.6%

.. list-table:: Standard cells by unit, ``rpu_eco1/1_synth.v`` to ``rpu_eco1/6_final.v``
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Change
     - Area before (um2)
     - Area after (um2)
     - Change (um2)
     - Of which flops (um2)
   * - ``u_solve.u_regfile``
     - 2,513
     - 2,445
     - -68
     - 440.5
     - 496.2
     - +55.7
     - +56.0
   * - ``u_solve.u_pipe0``
     - 2,860
     - 2,925
     - +65
     - 420.9
     - 464.8
     - +43.9
     - +34.2
   * - ``u_solve.u_pipe1``
     - 2,891
     - 2,991
     - +100
     - 420.7
     - 469.0
     - +48.3
     - +34.2
   * - ``u_solve.u_recip``
     - 3,921
     - 3,948
     - +27
     - 552.6
     - 587.6
     - +35.0
     - +32.6
   * - ``u_solve.u_pose``
     - 2,055
     - 2,085
     - +30
     - 329.6
     - 377.3
     - +47.7
     - +50.2
   * - ``u_solve``
     - 5,779
     - 5,617
     - -162
     - 942.0
     - 1,023.3
     - +81.3
     - +96.8
   * - ``u_acc``
     - 2,647
     - 2,649
     - +2
     - 478.0
     - 557.8
     - +79.8
     - +77.8
   * - ``u_hbuf``
     - 1,382
     - 1,424
     - +42
     - 223.7
     - 252.5
     - +28.7
     - +25.6
   * - ``u_foot``
     - 4,309
     - 4,297
     - -12
     - 673.3
     - 765.4
     - +92.0
     - +91.0
   * - ``u_cache``
     - 9,838
     - 9,910
     - +72
     - 1,546.2
     - 1,760.1
     - +213.8
     - +201.1
   * - ``u_warp``
     - 25,694
     - 25,506
     - -188
     - 3,571.6
     - 3,829.9
     - +258.3
     - +258.8
   * - ``u_cfg``
     - 1,482
     - 1,480
     - -2
     - 249.5
     - 291.7
     - +42.2
     - +42.0
   * - ``resets``
     - 18
     - 17
     - -1
     - 2.0
     - 2.0
     - +0.0
     - +0.0
   * - ``top``
     - 1,029
     - 8,875
     - +7,846
     - 70.1
     - 855.3
     - +785.2
     - +0.3
   * - Total
     - 66,418
     - 74,169
     - +7,751
     - 9,920.9
     - 11,732.8
     - +1,811.9
     - +1,000.4

.. list-table:: Standard cells of ``rpu_eco1/1_synth.v`` by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share of area
     - Flops
     - Flop area (um2)
     - Flop share of unit
   * - ``u_solve.u_regfile``
     - 2,513
     - 440.5
     - 4.4%
     - 768
     - 223.9
     - 50.8%
   * - ``u_solve.u_pipe0``
     - 2,860
     - 420.9
     - 4.2%
     - 469
     - 136.8
     - 32.5%
   * - ``u_solve.u_pipe1``
     - 2,891
     - 420.7
     - 4.2%
     - 469
     - 136.8
     - 32.5%
   * - ``u_solve.u_recip``
     - 3,921
     - 552.6
     - 5.6%
     - 447
     - 130.4
     - 23.6%
   * - ``u_solve.u_pose``
     - 2,055
     - 329.6
     - 3.3%
     - 689
     - 200.9
     - 61.0%
   * - ``u_solve``
     - 5,779
     - 942.0
     - 9.5%
     - 1,328
     - 387.2
     - 41.1%
   * - ``u_acc``
     - 2,647
     - 478.0
     - 4.8%
     - 1,066
     - 310.8
     - 65.0%
   * - ``u_hbuf``
     - 1,382
     - 223.7
     - 2.3%
     - 351
     - 102.4
     - 45.7%
   * - ``u_foot``
     - 4,309
     - 673.3
     - 6.8%
     - 1,248
     - 364.0
     - 54.1%
   * - ``u_cache``
     - 9,838
     - 1,546.2
     - 15.6%
     - 2,758
     - 804.3
     - 52.0%
   * - ``u_warp``
     - 25,694
     - 3,571.6
     - 36.0%
     - 3,535
     - 1,031.7
     - 28.9%
   * - ``u_cfg``
     - 1,482
     - 249.5
     - 2.5%
     - 576
     - 168.0
     - 67.3%
   * - ``resets``
     - 18
     - 2.0
     - 0.0%
     - 4
     - 1.2
     - 57.1%
   * - ``top``
     - 1,029
     - 70.1
     - 0.7%
     - 4
     - 1.2
     - 1.7%
   * - Total
     - 66,418
     - 9,920.9
     - 100.0%
     - 13,712
     - 3,999.7
     - 40.3%

.. End of the generated tables of build/rpu_eco1.

The 1.0 layout
--------------

.. The two tables below are generated by scripts/area_report.py (make
   area-report on build/rpu), not edited.

.. list-table:: Cells of ``rpu/6_final.v`` by class
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share of area
   * - Scan flops
     - 13,702
     - 4,996.8
     - 42.6%
   * - Plain flops
     - 4
     - 1.2
     - 0.0%
   * - Latches
     - 0
     - 0.0
     - 0.0%
   * - Clock gates (ICG)
     - 153
     - 42.4
     - 0.4%
   * - Multiplier cells
     - 1,883
     - 334.8
     - 2.9%
   * - Adder cells outside the multipliers
     - 4,074
     - 814.2
     - 6.9%
   * - Muxes
     - 0
     - 0.0
     - 0.0%
   * - Buffers and inverters from synthesis
     - 12,407
     - 578.5
     - 4.9%
   * - Other logic
     - 33,980
     - 4,165.6
     - 35.5%
   * - Logic rebuilt by timing repair
     - 501
     - 54.5
     - 0.5%
   * - Repair buffers and inverters
     - 3,761
     - 312.9
     - 2.7%
   * - Hold buffers
     - 1,869
     - 149.4
     - 1.3%
   * - Clock tree buffers and inverters
     - 1,327
     - 241.9
     - 2.1%
   * - Port buffers
     - 392
     - 28.9
     - 0.2%
   * - Tie cells
     - 20
     - 0.9
     - 0.0%
   * - Taps
     - 4,075
     - 118.8
     - -
   * - Fill
     - 464,316
     - 13,167.9
     - -
   * - Macros
     - 10
     - 6,879.7
     - -
   * - Standard cells of the netlist
     - 74,073
     - 11,721.9
     - 100.0%

.. list-table:: Standard cells by unit, ``rpu/1_synth.v`` to ``rpu/6_final.v``
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Change
     - Area before (um2)
     - Area after (um2)
     - Change (um2)
     - Of which flops (um2)
   * - ``u_solve.u_regfile``
     - 2,499
     - 2,445
     - -54
     - 440.8
     - 496.2
     - +55.4
     - +56.0
   * - ``u_solve.u_pipe0``
     - 2,955
     - 2,926
     - -29
     - 431.5
     - 464.8
     - +33.3
     - +34.2
   * - ``u_solve.u_pipe1``
     - 3,004
     - 2,992
     - -12
     - 434.3
     - 469.1
     - +34.8
     - +34.2
   * - ``u_solve.u_recip``
     - 3,981
     - 3,948
     - -33
     - 556.1
     - 587.6
     - +31.5
     - +32.6
   * - ``u_solve.u_pose``
     - 2,104
     - 2,085
     - -19
     - 328.1
     - 377.3
     - +49.1
     - +50.2
   * - ``u_solve``
     - 5,565
     - 5,525
     - -40
     - 917.9
     - 1,012.7
     - +94.8
     - +96.4
   * - ``u_acc``
     - 2,656
     - 2,649
     - -7
     - 480.3
     - 557.8
     - +77.6
     - +77.7
   * - ``u_hbuf``
     - 1,441
     - 1,424
     - -17
     - 225.9
     - 252.5
     - +26.6
     - +25.6
   * - ``u_foot``
     - 4,351
     - 4,297
     - -54
     - 677.4
     - 765.4
     - +87.9
     - +91.0
   * - ``u_cache``
     - 10,071
     - 9,910
     - -161
     - 1,566.4
     - 1,760.1
     - +193.7
     - +201.1
   * - ``u_warp``
     - 26,049
     - 25,506
     - -543
     - 3,606.2
     - 3,829.9
     - +223.8
     - +257.7
   * - ``u_cfg``
     - 1,481
     - 1,480
     - -1
     - 249.3
     - 291.7
     - +42.4
     - +42.0
   * - ``resets``
     - 18
     - 17
     - -1
     - 2.0
     - 2.0
     - +0.0
     - +0.0
   * - ``top``
     - 1,053
     - 8,869
     - +7,816
     - 71.9
     - 854.9
     - +783.0
     - +0.3
   * - Total
     - 67,228
     - 74,073
     - +6,845
     - 9,988.0
     - 11,721.9
     - +1,733.8
     - +998.9

.. End of the generated tables of build/rpu.

Where the area is
-----------------

The warp lane holds a third of the standard-cell area (3,829.9 um2, 32.6%),
and the solve engine with all its parts as much again less a little (20,011
cells, 3,418.2 um2, 29.1%). The texel cache follows with 15.0%. The 8,875
cells of ``top`` are almost all cells that the layout added, and take 7.3%.

Flops are 18.5% of the cells but 42.6% of the area: 13,712 flops in 5,000.1
um2. Every flop but the four reset stages of ``u_core_rst`` and
``u_fabric_rst`` is a scan flop, 13,560 of them ``SDFHx1``, which at 0.3645
um2 is 4.17 times a ``NAND2x1`` (0.08748 um2). Other logic is the next class
with 35.6%, then the adders outside the multipliers (6.9%), the buffers and
inverters that synthesis put in (4.9%) and the multipliers' own cells (2.9%).
Flops take more than half of the area in the configuration (72.0%), the
accumulator (69.7%), the pose port (66.6%), the footprint stage (59.4%), the
texel cache (57.1%) and the register file (56.4%), and a third in the warp
lane (33.7%).

The cells that the layout added come to 7,874 and 788.8 um2 (6.7% of the
area): 3,761 repair buffers and inverters in 312.9 um2, 1,327 clock tree
buffers in 241.9 um2, 1,875 hold buffers in 149.8 um2, 501 cells of rebuilt
logic in 54.5 um2, 392 port buffers in 28.9 um2 and 18 of the 20 tie cells.
Of the hold buffers, 1,869 are those of the 1.0 layout and 6 come from the
ECO's port step.

From synthesis to routing
-------------------------

The 1.1 layout is the routed 1.0 layout with the ECO on it, so its cells came
from the 1.0 synthesis. The synthesis of the 1.1 RTL in ``build/rpu_eco1`` is
a new run that was never laid out, and has 810 fewer cells than the 1.0 run
(66,418 against 67,228). The table of 1.1 above therefore also holds the
difference of two synthesis runs, most visibly in the solve engine's pipes,
which gain 65 and 100 cells there while they lose 29 and 12 in 1.0. The 1.0
pair below is the clean one. From it to the 1.1 layout the ECO added 96 cells
and 10.9 um2, 6 of them flops and 6 hold buffers.

In 1.0 the standard-cell area grew by 1,733.8 um2 from synthesis to the final
layout. Of that, 998.9 um2 is the scan swap, which turns every flop from
``DFFHQNx1`` (0.2916 um2) into ``SDFHx1`` (0.3645 um2), 25% larger. The cells
that the layout added take 788.4 um2, and the repair removed 1,023
synthesized cells, mostly buffers, for 53.4 um2 less. The growth of every unit
is its flops' growth within 8 um2. The warp lane is the exception, where the
repair took out 543 cells and 33.9 um2 against 257.7 um2 of scan swap.

.. list-table:: Standard cells of the 1.0 layout by stage (from the class tables of each stage's netlist)
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Change
   * - ``1_synth``
     - 67,228
     - 9,988.0
     - 
   * - ``2_4_scan_swap``
     - 67,228
     - 10,986.9
     - 13,702 flops become scan flops, +998.9 um2
   * - ``3_3_detail_place``
     - 70,899
     - 11,342.3
     - 3,702 repair buffers, 427 rebuilt cells, 392 port buffers and 18 tie
       cells added, 868 synthesized cells removed
   * - ``4_1_cts``
     - 73,669
     - 11,688.5
     - 1,327 clock tree buffers, 1,447 hold buffers and 64 repair buffers
       added, 67 synthesized cells and 1 rebuilt cell removed
   * - ``5_1_global_route``
     - 74,073
     - 11,721.9
     - 422 hold buffers and 75 rebuilt cells added, 5 repair buffers and 88
       synthesized cells removed
   * - ``6_final``
     - 74,073
     - 11,721.9
     - 

The placement's own figure of movable area after detailed placement,
11,342.31 um2 in its log, is the same as the script's count of that netlist.

Register groups
---------------

The 40 largest of the 400 register groups hold 8,881 bits and 3,237.9 um2,
which is 27.6% of the standard-cell area and 64.8% of the flop area. Six of
them are storage, in 3,636 bits and 1,325.2 um2: the fill queue's data slots
(12 x 64), the register file (32 x 24), the sequencer's homography queue
(``queue_h_q``, 768), the moment FIFO (4 x 138), the pixel port's entries
(12 x 33) and the cache tags (32 x 12).

Most of the others look like staging. They hold a value that also sits in
another register, or carry it along a pipeline:

- The 153-bit frame configuration is held four times, in ``u_cfg.cfg_q``, in
  the snapshot's ``loaded_cfg_q`` and ``snap_q`` and in the sequencer's
  ``cfg_q``: 612 bits, 223.2 um2.
- The pose port keeps two sets of its twelve 24-bit words, ``ahead_q`` and
  ``pose_words``, and loads the second whole from the first: 576 bits,
  210.0 um2.
- Both projection units of the warp lane delay their x and y coordinates
  through five stages of 27 bits (``g_delay[*].x_q`` and ``y_q``): 540 bits,
  197.7 um2.
- The Booth multipliers register their rows (``g_register.bit_q``): 276 bits
  in the two pipes and 126 in the reciprocal's first multiplier among the 40,
  and 90 more in its second.
- The footprint stage holds three 192-bit windows (left, self and right),
  576 bits in 210.0 um2, and the homography buffer registers each 192-bit
  read (``read_h_q``).
- The cache registers each bank's read data (``g_bank_data[*].data_q``, 192
  of the 4 x 64 bits kept by synthesis), then the selected texel quad
  (``rsp_q``, 96 bits), and each 128-bit read beat of the AXI port
  (``u_axi.rdata_q``).

What was not checked
--------------------

- Sign-off and the layout were not run. The figures come from the netlists,
  DEF and views of the layouts that the release run left.
- The multiplier rule matches the instance name at any level of a cell's
  name, so a cell of another module under an instance called ``u_mul``,
  ``u_first`` or ``u_second`` would count as well. The RTL has no such
  instance.
- Synthesis kept only some levels of the hierarchy, so the XOR and XNOR cells
  of adders outside the multipliers are in other logic, and so is the select
  logic of every mux.
- The unit patterns have a row for a third solve pipe that matches nothing at
  two pipes. The layout's own ``unit_of`` does not remove the ECO prefix, so
  for the region and hold class scripts the 94 ECO cells of ``u_solve`` are in
  ``top``.
- ``u_sync_core_rst`` and ``u_sync_fabric_rst`` match no unit pattern and
  are counted in ``top``, while ``resets`` holds the two reset synchronizers.
