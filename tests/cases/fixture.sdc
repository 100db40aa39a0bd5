create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 40 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_clock_uncertainty 0.375 [all_clocks]
