# Scan shift mode: both clocks at 100 MHz (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Shift holds the scan enable on, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Scan mode passes the reset pins straight to both domains.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

set core_io [at_mean_arrival core_clk]
set fabric_io [at_mean_arrival hclk]

# Every port has the tester's 2.5 ns, on the clock of the logic behind it.
set core_in [get_ports {depth_tvalid depth_tdata[*] depth_tlast depth_tuser pose_valid pose_data[*] pose_last pose_user tex_arready tex_rvalid tex_rdata[*] tex_rresp[*] tex_rlast pix_tready}]
set core_out [get_ports {depth_tready pose_ready tex_arvalid tex_araddr[*] tex_arlen[*] tex_arsize[*] tex_arburst[*] tex_rready pix_tvalid pix_tdata[*] pix_tlast pix_tuser}]
set fabric_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set fabric_out [get_ports {hreadyout hrdata[*] hresp}]

# functional ports
set_input_delay {*}$core_io -max 2500 $core_in
set_input_delay {*}$core_io -min 0 $core_in
set_output_delay {*}$core_io -max 2500 $core_out
set_output_delay {*}$core_io -min 0 $core_out
set_input_delay {*}$fabric_io -max 2500 $fabric_in
set_input_delay {*}$fabric_io -min 0 $fabric_in
set_output_delay {*}$fabric_io -max 2500 $fabric_out
set_output_delay {*}$fabric_io -min 0 $fabric_out

# scan ports; chain 15 runs on hclk, the others on core_clk
set scan_core_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_io -max 2500 $scan_core_in
set_input_delay {*}$core_io -min 0 $scan_core_in
set_output_delay {*}$core_io -max 2500 $scan_core_out
set_output_delay {*}$core_io -min 0 $scan_core_out
set_input_delay {*}$fabric_io -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_io -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_io -max 2500 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_io -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$fabric_io -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_io -min 0 [get_ports {scan_out[15]}]

# Both resets are asynchronous pins. In scan mode they reach every register's reset
# logic directly, so the wire is bounded to one shift period and has no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# core_clk and hclk are asynchronous and no chain mixes them, so a path between
# them is a functional crossing, bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks hclk] -to [get_clocks core_clk]
# Crossing data is sampled only after its synchronizer settles, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
