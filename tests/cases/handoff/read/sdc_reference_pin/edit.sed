/-clock \[get_clocks {core_clk}\]/ s/ \[get_ports / -reference_pin [get_pins {u_foot.point_y_q[5]$_DFF_P_\/CLK}] [get_ports /
