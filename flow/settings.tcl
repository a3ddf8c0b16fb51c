# Sizes and targets of the layout, shared by the stages and the floorplan check

# outline
set core_utilization 0.52
set core_aspect 1.5
set core_margin 2.16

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

# unit regions, all at one density of the synthesized area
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
