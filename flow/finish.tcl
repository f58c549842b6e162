# Fill and final views
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
set routed $::env(BUILD_DIR)/route.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set routed $::env(FINISH_INPUT)
}
load_stage $routed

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

# Extract the routed wires for the final report
extract_routed final
report_design_area
