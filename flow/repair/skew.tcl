# Clock time lent to the last failing registers, on the routed database
# SKEW_FROM names the stage whose database and parasitics are read, and SKEW_TO the stage written.
# A register that ends a path short of the setup target, but whose own outgoing paths have time to
# spare and whose input has hold to spare, gets a delay cell and a buffer ahead of its clock pin,
# as the clock tree stage does for its skew groups, with the smallest delay cell that brings the path
# over the target. Hold is then repaired off the setup-critical nets, the changed nets are routed
# again, and the result is kept only if its extracted slacks are no worse than the input's.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco1/common.tcl
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set from $::env(SKEW_FROM)
set to $::env(SKEW_TO)

# Targets (ns): setup of the release's goal with a margin for routing, the outgoing slack that a
# register must keep after its clock moves, and the fast hold slack that its input must keep
set setup_target 0.12
set outgoing_need 1.0
set hold_need 0.05
# The hold margin covers what routing takes from the placement estimate of the new nets: run Q2's
# first skew stage repaired fast hold to +0.043 ns before routing and read +0.024 ns once routed
set hold_margin 0.07
set setup_margin 0.12
set protect_slack 1.0
set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Read the extracted wires ahead of the SDC, as the final report does
read_views
read_db $::env(BUILD_DIR)/$from.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/${from}_$corner.spef
}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate from placement, then read the extracted wires over the estimate
proc estimate_over_extracted {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/${::from}_$corner.spef
  }
}
estimate_over_extracted
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set_repair_targets
set setup_before [slack_ns slow max]
set hold_fast_before [slack_ns fast min]
set hold_slow_before [slack_ns slow min]
puts "$to: before, slow setup $setup_before ns, fast hold $hold_fast_before ns, slow hold $hold_slow_before ns"

# Registers on port paths keep their clock, because port budgets count from the mean arrival
proc on_port_path {register} {
  set from_ports [find_timing_paths -path_delay max -from [all_inputs] -to [get_pins $register/D] -scenes slow]
  set to_ports [find_timing_paths -path_delay max -from [get_pins $register/CLK] -to [all_outputs] -scenes slow]
  return [expr {[llength $from_ports] > 0 || [llength $to_ports] > 0}]
}

# Pick the registers, grouped by their leaf clock net
# The ends are listed first, since a path search inside the loop would free the outer search's paths.
set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1000 \
    -slack_max $setup_target -path_group clk_core] {
  set pin [[$path_end path] pin]
  lappend ends [list [get_full_name [$pin instance]] [get_property $pin lib_pin_name] [expr {[$path_end slack] * 1e9}]]
}
set skew_groups [dict create]
foreach end $ends {
  lassign $end register pin_name slack
  if {$pin_name ne "D" || [on_port_path $register]} {
    puts [format "%s: %s/%s at %.3f ns left alone" $to $register $pin_name $slack]
    continue
  }
  set outgoing [get_property [get_pins $register/Q] slack_max]
  set hold [get_property [get_pins $register/D] slack_min]
  if {$outgoing < $outgoing_need || $hold < $hold_need + 0.2} {
    puts [format "%s: %s at %.3f ns left alone: %.3f ns outgoing, %.3f ns of hold" $to $register $slack $outgoing $hold]
    continue
  }
  dict lappend skew_groups [get_full_name [get_nets -of_objects [get_pins $register/CLK]]] $register
}

# Record the cells and pins ahead of the changes
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
reserve_routing
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Build each group's delay cell and buffer at the top level, as the clock tree stage does, trying
# the delay cells from the smallest up until every register of the group clears the target
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set skewed 0
foreach net_name [lsort [dict keys $skew_groups]] {
  set registers [lsort -unique [dict get $skew_groups $net_name]]
  set clock_iterms [lmap name $registers {sta::sta_to_db_pin [get_pins $name/CLK]}]
  set leaf_net [[lindex $clock_iterms 0] getNet]
  set location [[[$leaf_net getFirstOutput] getInst] getLocation]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] late_delay_$skewed]
  set buffer [odb::dbInst_create $block $buffer_master late_buffer_$skewed]
  set delayed_net [odb::dbNet_create $block late_delayed_clock_$skewed]
  set skewed_net [odb::dbNet_create $block late_clock_$skewed]
  foreach net [list $delayed_net $skewed_net] {
    $net setSigType CLOCK
  }
  [$delay findITerm A] connect $leaf_net
  [$delay findITerm X] connect $delayed_net
  [$buffer findITerm A] connect $delayed_net
  [$buffer findITerm X] connect $skewed_net
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $skewed_net
  }
  foreach inst [list $delay $buffer] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  # A larger cell is taken only while the registers' own outgoing paths keep the target
  set chosen [lindex $delay_masters 0]
  foreach master $delay_masters {
    $delay swapMaster [[ord::get_db] findMaster $master]
    estimate_over_extracted
    set worst_setup 1.0
    set worst_hold 1.0
    set worst_outgoing 10.0
    foreach name $registers {
      set worst_setup [expr {min($worst_setup, [get_property [get_pins $name/D] slack_max])}]
      set worst_hold [expr {min($worst_hold, [get_property [get_pins $name/D] slack_min])}]
      set worst_outgoing [expr {min($worst_outgoing, [get_property [get_pins $name/Q] slack_max])}]
    }
    puts [format "%s: %d registers on %s behind %s: setup %.3f ns, outgoing %.3f ns, fast hold %.3f ns" $to \
      [llength $registers] $net_name $master $worst_setup $worst_outgoing $worst_hold]
    if {$worst_outgoing < $setup_target} {
      break
    }
    set chosen $master
    if {$worst_setup >= $setup_target} {
      break
    }
  }
  if {[[$delay getMaster] getName] ne $chosen} {
    $delay swapMaster [[ord::get_db] findMaster $chosen]
  }
  puts "$to: $net_name takes $chosen"
  incr skewed
}
puts "$to: $skewed skew groups"
estimate_over_extracted
puts "$to: clocks moved, slow setup [slack_ns slow max] ns, fast hold [slack_ns fast min] ns"

# Repair hold with the nets short of setup set dont_touch, so that new delays stay off them
set protected {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < $protect_slack} {
    lappend protected [get_nets [$net getName]]
  }
}
if {[llength $protected] > 0} {
  set_dont_touch $protected
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 75
if {[llength $protected] > 0} {
  unset_dont_touch $protected
}
set setup_repaired [slack_ns slow max]
set hold_repaired [slack_ns fast min]
puts "$to: repaired before routing, slow setup $setup_repaired ns, fast hold $hold_repaired ns"

# Legalize new cells around the others, which stay put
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
set moved_cells 0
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
    incr moved_cells
  }
}
set removed [expr {[dict size $placed] + $added - [llength [$block getInsts]]}]
puts "$to: $added cells added, $removed removed, $resized resized, $moved_cells moved"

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
  set violations [route_in_detail "clock skew ($to)"]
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

# Judge the result on its extracted wires, and fall back to the input if it is worse on either side
extract_routed $to
set setup_after [slack_ns slow max]
set hold_fast_after [slack_ns fast min]
set hold_slow_after [slack_ns slow min]
set hold_floor [expr {min(0.027, $hold_fast_before, $hold_slow_before)}]
set kept 1
if {$setup_after < $setup_before || min($hold_fast_after, $hold_slow_after) < $hold_floor || $violations > 0} {
  set kept 0
  puts "$to: rolled back: slow setup $setup_after ns (before $setup_before), hold $hold_fast_after fast and\
    $hold_slow_after slow (floor $hold_floor), $violations routing violations"
  file rename -force $::env(BUILD_DIR)/$to.odb $::env(BUILD_DIR)/${to}_rejected.odb
  file copy -force $::env(BUILD_DIR)/$from.odb $::env(BUILD_DIR)/$to.odb
  foreach corner {slow fast} {
    file rename -force $::env(BUILD_DIR)/${to}_$corner.spef $::env(BUILD_DIR)/${to}_rejected_$corner.spef
    file copy -force $::env(BUILD_DIR)/${from}_$corner.spef $::env(BUILD_DIR)/${to}_$corner.spef
  }
  # The copies keep their source's time, which would leave later stages looking up to date
  foreach file [list $to.odb ${to}_slow.spef ${to}_fast.spef] {
    file mtime $::env(BUILD_DIR)/$file [clock seconds]
  }
} else {
  puts "$to: kept: slow setup $setup_after ns, hold $hold_fast_after fast and $hold_slow_after slow"
}
report_worst_slack -max
report_worst_slack -min
write_summary $to [list \
  setup_wns_slow_before_ns $setup_before \
  hold_worst_fast_before_ns $hold_fast_before \
  skew_groups $skewed \
  setup_wns_slow_repaired_ns $setup_repaired \
  hold_worst_fast_repaired_ns $hold_repaired \
  skew_kept $kept \
  cells_added $added \
  cells_removed $removed \
  cells_resized $resized \
  cells_moved $moved_cells \
  nets_rerouted $rerouted \
  router_violations $violations \
  antenna_rounds $antenna_rounds \
  antenna_nets $antenna_nets]
