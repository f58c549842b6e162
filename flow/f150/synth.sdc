# Clocks for technology mapping
create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
