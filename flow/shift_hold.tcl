# Hold repair in scan shift
# The Makefile passes the shift-mode SDC as FUNC_SDC for this session. The functional SDC holds
# scan_enable at 0, so the scan paths get no hold repair in the other stages.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/cts.odb
# Scale wire capacitance by corner, as sign-off extracts it
set_corner_rc
set block [ord::get_db_block]

# Repair hold in shift
estimate_parasitics -placement
report_worst_slack -min
set scan_inputs [get_pins -hierarchical */SCD -filter "direction == input"]
set scan_hold_before [list [worst_slack_to $scan_inputs slow min] [worst_slack_to $scan_inputs fast min]]
set existing [instance_set]
repair_timing -hold -match_cell_footprint -hold_margin 0.05 -max_utilization 75
lassign [count_new_instances $existing] hold_buffers memory_hold_buffers
puts "shift_hold: $hold_buffers hold buffers"

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_worst_slack -min
write_summary shift_hold [list \
  hold_buffers $hold_buffers \
  scan_hold_before_ns [join $scan_hold_before /] \
  scan_hold_slow_ns [worst_slack_to $scan_inputs slow min] \
  scan_hold_fast_ns [worst_slack_to $scan_inputs fast min]]
save_stage shift_hold
