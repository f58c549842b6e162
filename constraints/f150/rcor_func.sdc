# Cavite-RCOR functional mode, 150 MHz grade (clk_core at 6.666 ns; everything else as the 133 MHz block)

# Clocks
create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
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

# Mode: scan is off, so the reset synchronizers and clock gates work normally
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# North edge: measurement and reference streams
set core_edge [at_mean_arrival clk_core]
set stream_inputs [get_ports {meas_valid meas_first meas_data[*] ref_valid ref_first ref_data[*]}]
set stream_outputs [get_ports {meas_ready ref_ready}]
set_input_delay {*}$core_edge -max 3.0 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 3.0 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# South edge: result stream
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_edge -max 3.4 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 3.4 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# West edge: register port
set cfg_edge [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 11.0 $register_inputs
set_input_delay {*}$cfg_edge -min 0.0 $register_inputs
set_output_delay {*}$cfg_edge -max 11.0 $register_outputs
set_output_delay {*}$cfg_edge -min 0.0 $register_outputs

# Scan ports: they carry no data while scan_enable is 0, but their paths to and from the chain
# ends stay timed, with the north stream budget, so that hold holds in this mode too
# Chains 2 and 3 begin on clk_cfg flops, since the stitch stage puts the register file's flops
# at the head of those chains, so their inputs are timed against clk_cfg.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1]}]
set scan_cfg_inputs [get_ports {scan_in[2] scan_in[3]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max 3.0 $scan_core_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_core_inputs
set_input_delay {*}$cfg_edge -max 3.0 $scan_cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $scan_cfg_inputs
set_output_delay {*}$core_edge -max 3.0 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# Resets are asserted asynchronously and released through two-flop synchronizers in
# each domain, so the ports get a bound in place of a clocked budget, and no hold check
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Crossings. The request and response toggles enter two-flop synchronizers, and the
# request and response registers are held stable from before the toggle flips until the
# handshake closes, so their receivers sample them at least two destination edges later.
# One clk_core period bounds each path, with no hold check because the clocks are unrelated.
set cfg_to_core [get_cells {u_cdc/request_toggle_q* u_cdc/request_read_q* u_cdc/request_addr_q* u_cdc/request_command_q* u_cdc/request_centre_q* u_cdc/request_tiles_q*}]
set core_to_cfg [get_cells {u_cdc/response_toggle_q* u_cdc/response_data*}]
set_max_delay 6.666 -ignore_clock_latency -from $cfg_to_core -to [get_clocks clk_core]
set_false_path -hold -from $cfg_to_core -to [get_clocks clk_core]
set_max_delay 6.666 -ignore_clock_latency -from $core_to_cfg -to [get_clocks clk_cfg]
set_false_path -hold -from $core_to_cfg -to [get_clocks clk_cfg]

# Scan chains pass from clk_cfg to clk_core only through lockup latches, whose outputs feed
# only scan inputs and shift only with scan_enable high. In this mode the clocks are unrelated,
# so the latch outputs get the crossings' bound and no hold check. Before stitching there are no
# latches and nothing is excepted.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay 6.666 -ignore_clock_latency -from $lockup_latches -to [get_clocks clk_core]
  set_false_path -hold -from $lockup_latches -to [get_clocks clk_core]
}
