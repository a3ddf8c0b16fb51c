# Small top of two rpu copies: clocks, derates, drivers and loads (ps, fF)

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The clocks reach the block pins with no tree of the top's own.
set_propagated_clock [all_clocks]

# The models' delay arcs carry no derate of the block, so the top derates them as it
# does its own cells. Their setup and hold checks already hold the block's derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set_load 10 [all_outputs]
source scripts/handoff_drivers.sdc
