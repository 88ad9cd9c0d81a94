# Paths between clk_apb and clk_core in functional use

# The clocks are asynchronous and every path between them ends in a synchronizer or in data that one qualifies, so setup gets a bound of one functional core period.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks, and the bound above covers the path.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The same bound from the core side, for the acknowledge, its data and the core reset.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Hold has no meaning here either, as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
