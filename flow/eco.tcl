# Timing repair on the routed database
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/route.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Time the routed wires as sign-off extracts them
# The global-route estimate read 0.4 to 0.8 ns better than extraction on this block, so the last
# repair works from the extracted parasitics.
extract_routed eco_before
set setup_before [slack_ns slow max]
set hold_before [slack_ns slow min]
puts "eco: before repair, slow setup $setup_before ns, slow hold $hold_before ns, fast hold [slack_ns fast min] ns"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Note each cell's master and place, to find what the repair touches
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set before [cell_states]

# Buffer each scan input that reaches logic directly
# Ports were buffered before the chains were stitched, so the scan inputs got their loads later.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match {sg13g2_buf_*} [$master getName]]} {
    continue
  }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name scan_in_buffer_$index \
    -net_name scan_in_buffered_$index
  puts "eco: buffered [$bterm getName]"
}

# Repair slew, then setup, then hold, with the extracted wires
# Changed nets carry no extracted parasitics until they are routed again, so a margin covers them.
global_route -start_incremental
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
repair_timing -setup -match_cell_footprint -setup_margin 0.15 -repair_tns 100 -max_utilization 75 \
  -sequence unbuffer,sizeup,swap,buffer,clone,split
repair_timing -hold -match_cell_footprint -hold_margin 0.04 -max_utilization 78
detailed_placement
check_placement -verbose

# Unroute every net of a new, resized or moved cell, so the router takes it afresh
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $inst] && [dict get $before $inst] eq $state} {
    continue
  }
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets $net 1
    }
  }
}
# Route every net at an SRAM pin or a port again too: the router joins those off-grid pins with
# short diagonal jogs, which it cannot read back (DRT-1010)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched_nets $net 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets $net 1
    }
  }
}
foreach net [dict keys $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched_cells cells new, resized or moved; [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route the changed nets and repair antennas on them
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set route_options [list -droute_end_iter 40 -output_drc $reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_connect
  detailed_route {*}$route_options
  set violations [drt::detailed_route_num_drvs]
  incr rounds
}
check_antennas -report_file $reports/eco_antennas.txt
set antenna_nets [ant::antenna_violation_count]
if {![design_is_routed]} {
  error "some nets are not routed after the repair"
}
if {$violations > 0} {
  save_stage eco_failed
  error "routing after the repair left $violations violations (see $reports/eco_drc.rpt)"
}
global_connect
save_stage eco

# Report with extracted parasitics
extract_routed eco
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
write_summary eco [list \
  setup_before_slow_ns $setup_before \
  hold_before_slow_ns $hold_before \
  touched_cells $touched_cells \
  rerouted_nets [dict size $touched_nets] \
  router_violations $violations \
  antenna_nets $antenna_nets]
