# Hold repair of the patched database on its extracted wires
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco1/common.tcl
set ::clock_tree_built 1
set patched $::env(ECO_PATCHED_DIR)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Read the extracted wires ahead of the SDC, as the final report does
# The port budgets refer to the register nearest the mean clock arrival, so the SDC must see the
# extracted clock tree to place them as sign-off does.
read_views
read_db $patched/final.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $patched/final_$corner.spef
}
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $messages unmatched]} {
  error "the SDC names an object that does not exist: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $patched/final_$corner.spef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set hold_fast_before [slack_ns fast min]
set hold_slow_before [slack_ns slow min]
set setup_before [slack_ns slow max]
puts "eco repair: before, fast hold $hold_fast_before ns, slow hold $hold_slow_before ns, slow setup $setup_before ns"

# Judge against the library's limits, with its default fanout limit of 8
# The timer does not apply that default by itself, so it is set here. The copied cones come from
# a netlist that repair has not seen, and two of their gates drive 14 and 21 loads (run S11).
set_max_fanout 8 [current_design]

# Take out the fill and record the cells and nets
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

# Repair hold to the margin over the frozen run's worst hold
# Removing a register moves the mean clock arrival, and with it the register that the port budgets
# refer to, so the input paths read about a picosecond less hold slack than in release 1.0 although
# their wires are the same. The margin lifts every endpoint below it, those port paths included.
reserve_routing
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -hold -match_cell_footprint -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 75
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco repair: [llength $added] cells added by fanout and hold repair"

# Legalize the new cells around the others, which stay put
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco repair: $name resized from $master to [[$inst getMaster] getName]"
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco repair: $name moved"
  }
}
if {$moved > 0} {
  error "eco repair: $moved cells moved"
}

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
puts "eco repair: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
set violations 0
if {$rerouted > 0} {
  set violations [route_in_detail "hold repair"]
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  incr antenna_rounds
  set violations [route_in_detail "antenna repair $antenna_rounds"]
}
check_antennas -report_file $reports/eco_repair_antennas.txt
set antenna_nets [ant::antenna_violation_count]
global_connect
save_stage route

# Report the repair
set file [open $reports/eco_repair.txt w]
puts $file "# eco repair summary, written by flow/eco1/repair.tcl"
foreach {key value} [list hold_margin_ns $::env(ECO_HOLD_MARGIN) hold_worst_fast_before_ns $hold_fast_before \
    hold_worst_slow_before_ns $hold_slow_before setup_wns_slow_before_ns $setup_before \
    cells_added [llength $added] cells_resized $resized nets_rerouted $rerouted router_violations $violations \
    antenna_rounds $antenna_rounds antenna_nets $antenna_nets run_time_s [expr {[clock seconds] - $::stage_start}]] {
  puts $file [format "%-28s %s" $key $value]
  puts [format "summary eco_repair: %-28s %s" $key $value]
}
close $file
