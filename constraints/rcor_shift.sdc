# Cavite-RCOR scan shift mode

# Clocks: both at the tester's 25 MHz, in phase, so a chain may pass from one to the other
# through a lockup latch
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode: scan shift, reset synchronizers bypassed, clock gates open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains, timed against clk_core at the tester
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets
set stream_inputs [get_ports {meas_valid meas_first meas_data[*] ref_valid ref_first ref_data[*]}]
set stream_outputs [get_ports {meas_ready ref_ready}]
set_input_delay {*}$core_edge -max 3.0 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 3.0 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs
set_input_delay {*}$core_edge -max 3.4 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 3.4 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_valid res_data[*]}]
set cfg_edge [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_edge -max 11.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_edge -max 11.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# In scan_mode the resets reach every flop directly, with no synchronizer, and the tester
# holds them still while it shifts, so they get a bound and no hold check
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
