create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clock-tree slew, binding at the slow corner
set_max_transition -clock_path 70 [get_clocks {clk hclk}]
