# the block's own style back: the sign-off helpers sourced, core_clk delays from at_mean_arrival
/^current_design /a\
source /opt/signoff/sdc.tcl
s/-clock \[get_clocks {core_clk}\]/{*}[at_mean_arrival core_clk]/
