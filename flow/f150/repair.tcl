# Post-route repair on the extracted wires, one round a session
# REPAIR_FROM names the stage whose database and parasitics are read, and REPAIR_TO the stage written.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco1/common.tcl
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Read the extracted wires ahead of the SDC, as the final report does
# The port budgets refer to the register nearest the mean clock arrival, so the SDC must see the
# extracted clock tree to place them as sign-off does.
read_views
set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)
read_db $::env(BUILD_DIR)/$from.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/${from}_$corner.spef
}
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $messages unmatched]} {
  error "the SDC names an object that does not exist: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate from placement, then read the extracted wires over the estimate
# The repair then times each net that it changes by its placement, where without an estimate it
# took wire load models (EST-0027), and its fixes did not hold once routed (run A5: -0.190 ns before
# the first round, -0.200 and -0.161 ns after each).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/${from}_$corner.spef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set_repair_targets
set setup_before [slack_ns slow max]
set hold_fast_before [slack_ns fast min]
set hold_slow_before [slack_ns slow min]
puts "$to: before, slow setup $setup_before ns, fast hold $hold_fast_before ns, slow hold $hold_slow_before ns"

# Record the cells and pins ahead of the repair
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

# Repair setup, then hold, on the extracted wires
# Setup is repaired to a margin over zero, since the routed wires of the changed nets read slower
# than their placement estimate. Hold keeps the flow's margin.
# Setup repair only sizes cells and swaps pins here: in runs A5, A6 and A7 the buffers that it
# inserted were routed the long way round through the lanes' columns, and took back more than
# they had gained (A7: from -0.243 to -0.530 ns in the second round).
set setup_margin 0.1
set hold_margin 0.03
reserve_routing
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning \
  -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin $hold_margin -max_utilization 75

# Legalize new and resized cells around the others, which stay put
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what changed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
    continue
  }
  lassign [dict get $placed $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $placed] + $added - [llength [$block getInsts]]}]
puts "$to: $added cells added, $removed removed, $resized resized, $moved moved"

# Route the changed nets again
set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "$to: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt
set violations 0
if {$rerouted > 0} {
  set violations [route_in_detail "post-route repair ($to)"]
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  incr antenna_rounds
  set violations [route_in_detail "antenna repair $antenna_rounds"]
}
check_antennas -report_file $reports/${to}_antennas.txt
set antenna_nets [ant::antenna_violation_count]
global_connect
save_stage $to

# Report on the new wires
extract_routed $to
report_worst_slack -max
report_worst_slack -min
write_summary $to [list \
  setup_wns_slow_before_ns $setup_before \
  hold_worst_fast_before_ns $hold_fast_before \
  hold_worst_slow_before_ns $hold_slow_before \
  cells_added $added \
  cells_removed $removed \
  cells_resized $resized \
  cells_moved $moved \
  nets_rerouted $rerouted \
  router_violations $violations \
  antenna_rounds $antenna_rounds \
  antenna_nets $antenna_nets]
