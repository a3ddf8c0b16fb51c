# Functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk: the grade's period in ps, a variable of the mode (941 for rpu, 800 for
# rpu_fast); an SDC read without it stops here
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "func.sdc: CORE_PERIOD_PS is not set (the grade's core_clk period in ps)"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
set fabric_period 2500
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan is held off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers take their flops in functional mode.
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc

set core_io [at_mean_arrival core_clk]
set fabric_io [at_mean_arrival hclk]

# depth stream
set depth_in [get_ports {depth_tvalid depth_tdata[*] depth_tlast depth_tuser}]
set_input_delay {*}$core_io -max 376 $depth_in
set_input_delay {*}$core_io -min 0 $depth_in
set_output_delay {*}$core_io -max 376 [get_ports depth_tready]
set_output_delay {*}$core_io -min 0 [get_ports depth_tready]

# pose stream
set pose_in [get_ports {pose_valid pose_data[*] pose_last pose_user}]
set_input_delay {*}$core_io -max 424 $pose_in
set_input_delay {*}$core_io -min 0 $pose_in
set_output_delay {*}$core_io -max 424 [get_ports pose_ready]
set_output_delay {*}$core_io -min 0 [get_ports pose_ready]

# texel read master
set tex_in [get_ports {tex_arready tex_rvalid tex_rdata[*] tex_rresp[*] tex_rlast}]
set tex_out [get_ports {tex_arvalid tex_araddr[*] tex_arlen[*] tex_arsize[*] tex_arburst[*] tex_rready}]
set_input_delay {*}$core_io -max 470 $tex_in
set_input_delay {*}$core_io -min 0 $tex_in
set_output_delay {*}$core_io -max 470 $tex_out
set_output_delay {*}$core_io -min 0 $tex_out

# pixel stream
set pix_out [get_ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser}]
set_input_delay {*}$core_io -max 330 [get_ports pix_tready]
set_input_delay {*}$core_io -min 0 [get_ports pix_tready]
set_output_delay {*}$core_io -max 330 $pix_out
set_output_delay {*}$core_io -min 0 $pix_out

# AHB-Lite configuration slave
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric_io -max 1250 $ahb_in
set_input_delay {*}$fabric_io -min 0 $ahb_in
set_output_delay {*}$fabric_io -max 1250 $ahb_out
set_output_delay {*}$fabric_io -min 0 $ahb_out

# scan ports, 20% of the period; chain 15 runs on hclk, the others on core_clk
set scan_core_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_io -max [expr {0.2 * $core_period}] $scan_core_in
set_input_delay {*}$core_io -min 0 $scan_core_in
set_output_delay {*}$core_io -max [expr {0.2 * $core_period}] $scan_core_out
set_output_delay {*}$core_io -min 0 $scan_core_out
set_input_delay {*}$fabric_io -max [expr {0.2 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_io -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_io -max [expr {0.2 * $fabric_period}] -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_io -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$fabric_io -max [expr {0.2 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_io -min 0 [get_ports {scan_out[15]}]

# Both resets are asynchronous pins into two-flop synchronizers, so the wire to the
# first stage is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# core_clk and hclk are asynchronous. Every crossing is a two-flop synchronizer or data
# held stable under one, so the wire is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
# Crossing data is sampled only after its synchronizer settles, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
