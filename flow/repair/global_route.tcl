# Global routing
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/shift_hold.odb
# Scale wire capacitance by corner, as sign-off extracts it
set_corner_rc
set block [ord::get_db_block]
set congestion_report $::env(BUILD_DIR)/reports/congestion.rpt
file mkdir [file dirname $congestion_report]

# Route and return the total overflow from the congestion table, which only -verbose prints
# The router stops with an error on overflow that it cannot remove, incremental runs too, and any
# overflow left in the table fails here as well.
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "global routing failed: $message"
  }
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} {
      set overflow $value
    }
  }
  if {$overflow eq ""} {
    error "no congestion table in the global router's output"
  }
  if {$overflow != 0} {
    error "global routing left an overflow of $overflow"
  }
  return $overflow
}

# Reserve routing resources
# Metal2 carries the cell pins and crowding it slows detailed routing, so it keeps the most space.
# An implementation may give its own layer and adjustment pairs in GRT_LAYER_ADJUSTMENTS.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] && $::env(GRT_LAYER_ADJUSTMENTS) ne ""} {
  set layer_adjustments $::env(GRT_LAYER_ADJUSTMENTS)
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
set overflow [route_globally -congestion_iterations 100 -congestion_report_file $congestion_report -verbose]
puts "global_route: overflow $overflow before repair"

# Repair slew and capacitance with routed parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair setup and hold with routed parasitics
# Nets that the repair changes are timed from placement until they are routed again, and the routed
# slack then reads worse, so up to three rounds are run, until the slow corner stays positive or a
# round gains less than 20 ps.
set hold_buffers 0
set memory_hold_buffers 0
set cells_before [llength [$block getInsts]]
set setup_sequence unbuffer,sizeup,swap,buffer,clone,split
if {[info exists ::env(SETUP_REPAIR_SEQUENCE)] && $::env(SETUP_REPAIR_SEQUENCE) ne ""} {
  set setup_sequence $::env(SETUP_REPAIR_SEQUENCE)
}
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
  repair_timing -setup -match_cell_footprint -setup_margin 0.2 -max_utilization 70 -repair_tns 100 \
    -sequence $setup_sequence
  set existing [instance_set]
  repair_timing -hold -match_cell_footprint -hold_margin 0.05 -max_utilization 75
  lassign [count_new_instances $existing] added at_memory
  incr hold_buffers $added
  incr memory_hold_buffers $at_memory
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  set slack [sta::worst_slack_scene [sta::find_scene slow] max]
  puts "global_route: repair round $round, slow setup [slack_ns slow max] ns, fast hold [slack_ns fast min] ns"
  if {$slack >= 0 || ($round > 1 && $slack < $last_slack + 20e-12)} {
    break
  }
  set last_slack $slack
}
puts "global_route: [expr {[llength [$block getInsts]] - $cells_before}] more cells from repair, $hold_buffers hold buffers"

# Repair slew, capacitance and fanout again
# Buffer removal during timing repair can merge the loads of a buffer tree onto one weak driver, so
# each round above begins with this repair too.
estimate_parasitics -global_routing
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20

# Buffer constant nets over the fanout target
# Hierarchical synthesis keeps logic whose inputs are tied off across a module boundary, and repair
# skips its nets, which the timer holds constant. One such net, u_crossbar_west/_2656_, drove 40 loads
# at 2.67 ns (run X2). Its loads are split in groups of six, each behind its own buffer.
# The buffers are inserted on placement parasitics inside an incremental route, so that their nets are
# routed only once the buffers are legalized. On routed parasitics each insertion routes its net at
# once, and the router's pin access stopped on a buffer not yet legalized (DRT-0073, run R1).
set constant_buffers 0
estimate_parasitics -placement
global_route -start_incremental
sta::find_logic_constants
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else {continue}}]
  set driver [$net getFirstOutput]
  if {[llength $loads] <= 8 || $driver eq "NULL"} {
    continue
  }
  set value [sta::pin_sim_logic_value [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {$value ni {0 1}} {
    continue
  }
  puts "global_route: [$net getName], constant $value, drives [llength $loads] pins, split in groups of six"
  for {set first 0} {$first < [llength $loads]} {incr first 6} {
    set group [lrange $loads $first [expr {$first + 5}]]
    set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -buffer_name fanout_split_$constant_buffers -net_name fanout_split_net_$constant_buffers]]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr constant_buffers
  }
}
puts "global_route: $constant_buffers buffers on nets over the fanout target"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Repair antennas
# Diodes are placed and routed incrementally by the repair itself.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $::env(BUILD_DIR)/reports/global_route_antennas.txt
set antenna_nets [ant::antenna_violation_count]
puts "global_route: $antenna_nets nets over the antenna ratio after repair"

# Report
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
set memory_inputs [get_pins -of_objects [get_cells u_bank_*/u_sram] -filter "direction == input"]
write_summary global_route [list \
  overflow $overflow \
  hold_buffers $hold_buffers \
  memory_hold_buffers $memory_hold_buffers \
  antenna_diodes [llength [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_antennanp"]] \
  antenna_nets $antenna_nets \
  sram_hold_slow_ns [worst_slack_to $memory_inputs slow min] \
  sram_hold_fast_ns [worst_slack_to $memory_inputs fast min]]
save_stage global_route
