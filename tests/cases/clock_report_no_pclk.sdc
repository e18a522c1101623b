create_clock -name clk_base -period 7.14 [get_ports clk_base]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
