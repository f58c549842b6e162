# Register-to-register timing of the trial netlist at the slow corner
read_liberty build/peak/slow.lib
read_verilog build/peak/rcor_peak_synth.v
link_design rcor_peak

# Constrain clk_core with its setup uncertainty and 5% on-chip variation
create_clock -name clk_core -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Report the worst paths between registers
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout cap slew} -digits 3
report_checks -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 3 -format end
report_wns -digits 3
report_tns -digits 3
