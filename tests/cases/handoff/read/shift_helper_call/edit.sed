s/-clock \[get_clocks {core_clk}\]/{*}[at_mean_arrival core_clk]/
