# Register file clock crossings

# Bound the debug request on its way from hclk to clk. Its fields are held
# until the acknowledge returns through a synchroniser, so only the delay
# matters and the hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound the acknowledge, its read data and the core reset status on their way
# back, under the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
