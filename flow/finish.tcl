# Fill and final views
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/route.odb

# Fill the rows
# Plain fill only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the final views
save_stage final
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
puts "finish: wrote final.def and final.v"

# Report with extracted parasitics
extract_routed final
report_design_area
report_worst_slack -max
report_worst_slack -min
write_memory_hold_report final
set memory_inputs [get_pins -of_objects [get_cells u_bank_*/u_sram] -filter "direction == input"]
write_summary final [list \
  fill_cells [llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_fill_*"]] \
  sram_hold_slow_ns [worst_slack_to $memory_inputs slow min] \
  sram_hold_fast_ns [worst_slack_to $memory_inputs fast min]]
