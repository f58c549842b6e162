# Detailed routing
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/global_route.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

# Route with the global guides, signals at or below TopMetal1
# A run that still has violations after 40 iterations does not converge here, so it stops.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set route_options [list -droute_end_iter 40 -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after the first routing"

# Repair antennas found on the routed wires
# Each repair reroutes the changed nets, so at most three rounds are run.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_connect
  detailed_route {*}$route_options
  set violations [drt::detailed_route_num_drvs]
  incr rounds
  puts "route: antenna round $rounds, $violations violations"
}
check_antennas -report_file $reports/route_antennas.txt
set antenna_nets [ant::antenna_violation_count]

# Check the result
if {![design_is_routed]} {
  error "some nets are not routed"
}
if {$violations > 0} {
  save_stage route_failed
  error "detailed routing left $violations violations (see $reports/route_drc.rpt)"
}

save_stage route

# Report with extracted parasitics
# Extraction drops the router's patches from the session, so it follows the save.
extract_routed route
report_design_area
report_worst_slack -max
report_worst_slack -min
write_summary route [list \
  router_violations $violations \
  antenna_rounds $rounds \
  antenna_nets $antenna_nets \
  antenna_diodes [llength [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_antennanp"]]]
