First synthesis
===============

The first synthesis of the whole RTL counted the cells of each unit at
``PIPE_COUNT`` 2 and 3, to size the outline and the unit regions and to check
the estimates of the plan. It ran on the RTL as it stood just before commit
``eba1adf``, with the top ``rtl/rpu.sv`` not yet committed, at SS with RVT
and LVT cells, every register kept by name, and the functional constraints::

   make synth                                    # PIPE_COUNT 2
   make floorplan PIPE_COUNT=3 BUILD_DIR=build/rpu_pipes3

Both miss the 52,000 placed cells of the plan, before scan, tree and repair
add to them. The warp lane and the texel cache are well over their
estimates, while the solve engine is under its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Cells, 2 pipes
     - Cells, 3 pipes
     - Flops, 2 pipes
     - Cells at macro pins
   * - Moment accumulator (``u_acc``)
     - 5,000
     - 3,062
     - 2,990
     - 1,127
     - 
   * - Solve engine (``u_solve``), of which
     - 24,000
     - 19,693
     - 23,231
     - 3,476
     - 
   * - \ \ register file
     - 
     - 2,481
     - 2,416
     - 768
     - 
   * - \ \ each multiply-add pipe
     - 
     - 3,442 and 3,307
     - 3,400, 3,318 and 3,385
     - 490
     - 
   * - \ \ reciprocal unit
     - 
     - 5,066
     - 5,165
     - 431
     - 
   * - \ \ pose port
     - 
     - 1,413
     - 1,431
     - 419
     - 
   * - \ \ sequencer and operand selection
     - 
     - 3,984
     - 4,116
     - 878
     - 
   * - Homography buffer (``u_hbuf``)
     - in glue
     - 1,440
     - 1,433
     - 619
     - 404
   * - Footprint stage (``u_foot``)
     - in glue
     - 5,481
     - 5,398
     - 1,608
     - 
   * - Texel cache and fill (``u_cache``)
     - 4,000 with configuration and glue
     - 11,806
     - 11,673
     - 3,104
     - 489
   * - Warp lane (``u_warp``)
     - 19,000
     - 27,179
     - 27,183
     - 3,522
     - 
   * - Configuration (``u_cfg``)
     - in glue
     - 1,525
     - 1,519
     - 575
     - 
   * - Reset synchronizers and glue
     - in glue
     - 574
     - 970
     - 8
     - 
   * - Total
     - 52,000
     - 70,760
     - 74,397
     - 14,039
     - 

The cells at macro pins are the port registers and buffers on the SRAMs'
pins, counted within their unit. The third pipe adds 3,637 cells. At
``PIPE_COUNT`` 2 the outline came to 224.4 x 149.0 um (33,448 um2) at 52%,
against the plan's 196 x 130 um, and both macro rows still fit their edges.

A later synthesis at ``cbaee1e`` gave 69,083 cells at 2 pipes and 72,903 at
3, and a core of 221.5 x 149.0 um.
