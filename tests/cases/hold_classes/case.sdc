# Clock and input of the hold classification cases (ps)
create_clock -name core_clk -period 941 [get_ports clk]
set_input_delay -clock core_clk 0 [get_ports d]
