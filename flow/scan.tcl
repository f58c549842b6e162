# Scan flop replacement
# Runs ahead of the power grid because scan_replace crashes once the grid exists.
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/floorplan.odb

# Replace flops by their scan twins
set_dft_config -max_chains 4 -clock_mixing no_mix
report_dft_config
scan_replace

# Count flops left without scan
set plain 0
set scan 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match sg13g2_sdf* $cell]} {
    incr scan
  } elseif {[string match sg13g2_df* $cell]} {
    incr plain
  }
}
puts "scan: $scan scan flops, $plain plain flops"
if {$plain > 0} {
  error "scan_replace left $plain flops without scan"
}

report_design_area
save_stage scan
