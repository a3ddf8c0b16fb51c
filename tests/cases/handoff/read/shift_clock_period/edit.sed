s/^create_clock -name core_clk -period 10000\.0000 /create_clock -name core_clk -period 941.0000 /
