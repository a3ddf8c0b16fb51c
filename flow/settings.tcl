# Sizes and targets of the layout, shared by the stages and the floorplan check

# Outline, fixed at RTL freeze (x0 y0 x1 y1 in um). It came from 52% utilization of the
# synthesized cells and macros at a 3:2 shape, with a 2.16 um margin, and no longer
# follows synthesis.
set die_box {0 0 212.976 142.56}
set core_box {2.16 2.16 210.816 140.4}

# macros: halo on every side, and the macro-to-macro width of a channel, which leaves
# rows of 14.04 um between the halos so that they still get taps
set macro_master fakeram_256x64
set macro_halo 1.08
set channel_width 16.2

# Pairs face one channel and share its port logic. Homography buffer pairs hold the same
# word of both row buffers, so the write data and the row select meet in the channel.
# Cache pairs are the two banks that one 128-bit fill beat writes.
set hbuf_pairs {{u_hbuf.u_ram0 u_hbuf.u_ram3} {u_hbuf.u_ram1 u_hbuf.u_ram4} {u_hbuf.u_ram2 u_hbuf.u_ram5}}
set cache_pairs {{u_cache.u_bank0 u_cache.u_bank1} {u_cache.u_bank2 u_cache.u_bank3}}

# Units by the names of their cells; the first pattern that matches wins.
set unit_patterns {
  u_solve.u_regfile {^u_solve\.(u_regfile|u_file)\.}
  u_solve.u_pipe0   {^u_solve\.(u_pipe0|g_pipe\\?\[0\\?\]\.g_on\.u_pipe)\.}
  u_solve.u_pipe1   {^u_solve\.(u_pipe1|g_pipe\\?\[1\\?\]\.g_on\.u_pipe)\.}
  u_solve.u_pipe2   {^u_solve\.(u_pipe2|g_pipe\\?\[2\\?\]\.g_on\.u_pipe)\.}
  u_solve.u_recip   {^u_solve\.u_recip\.}
  u_solve.u_pose    {^u_solve\.u_pose\.}
  u_solve           {^u_solve\.}
  u_acc             {^u_acc\.}
  u_hbuf            {^u_hbuf\.}
  u_foot            {^u_foot\.}
  u_cache           {^u_cache\.}
  u_warp            {^u_warp\.}
  u_cfg             {^u_cfg\.}
  resets            {^u_(core|fabric)_rst\.}
}

# Unit regions, all at one density of the synthesized area. The solve engine's region
# takes the units of u_solve that have none of their own, but for the pose port, which
# stays free to sit at its pins.
set region_units {u_solve.u_pipe0 u_solve.u_regfile u_solve.u_pipe1 u_solve u_foot u_warp u_cfg u_acc}
set free_units {u_solve.u_pose u_hbuf u_cache resets top}
set region_density 0.40

# layers
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_pin_layer M9

# scan: chain 15 on hclk, chains 0 to 14 on core_clk
set scan_chains_core 15
set scan_chain_fabric 15
set reset_sync_instances {u_core_rst u_fabric_rst}
# first stage of an rpu_sync_bit; the second has 1 in place of the 0
set sync_first_stage {^(.*\.stage_q\\?\[)0(\\?\].*)$}

# cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
