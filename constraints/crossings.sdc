# clk and hclk are asynchronous and meet only in cfg_cdc and the synchronizers, so each crossing
# is bounded to one core period to keep its data ahead of the two-flop synchronizer that releases it
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# same bound from the fabric side
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous and, with test_mode at 0, reaches only the first flop of its synchronizer
# and the gates that hold the handshake outputs low, so the bound also covers the path to those ports
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous and, with test_mode at 0, reaches only the first flop of its synchronizer
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports hresetn]
