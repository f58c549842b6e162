# Clock tree power recovery, and hold delays moved off the setup-critical paths
# CLOCK_RECOVER_FROM names the stage whose database and parasitics are read, CLOCK_RECOVER_TO the
# stage written, and CLOCK_RECOVER_STEP the step: "size" sizes the clock tree buffers and repairs
# hold; "move" moves hold delays and repairs setup and hold on the sized tree's extracted wires.
# They run as two stages, since the first run of both in one stage (run C1) read +0.127 ns of setup
# before routing and +0.035 ns once the 1,389 changed nets were routed and extracted: the clock
# nets' old wires had stood in for their new ones while the hold delays were placed.
#
# Clock buffers: release 1.2's clock tree settings build every level of the tree from
# sg13g2_buf_16. On run B4's sign-off they were 1,373 cells and 23.2 mW of the workload's 90.88 mW
# (runs/lp/breakdown_b4.rst). Here each clock tree buffer of sg13g2_buf_16 becomes sg13g2_buf_8,
# which draws half the internal energy a transition (0.038 against 0.075 pJ at the typical corner)
# and has half the input capacitance (8.0 against 15.9 fF at the slow corner), and whose delay at
# the tree's loads of 10 to 70 fF is 3 to 22 ps longer (slow corner, 40 ps input slew), less what
# its smaller children take off its parent's load; a buffer whose output slew would then pass
# slew_limit at the slow corner stays sg13g2_buf_16. The tree's dummy loads (clkload*) stay as
# built, since they set its balance. On run B4's database (before routing), this moved the
# registers' clock arrivals by -0.07 to +0.23 ns at the slow corner (median +0.08), cost 13 ps of
# setup and 10 ps of fast hold, and took the workload power estimate from 92.7 to 84.0 mW
# (scripts/lp/workload_power.tcl).
#
# Hold delays: where a hold delay sits on a path that is short of setup slack, it delays that path
# as well as the short one that needed it (run B4's worst path, u_cdc/core_addr_q[1] to
# u_crossbar_east/g_bank[0].clock_enable_q, +0.035 ns, carried hold33668, 0.65 ns at the slow
# corner, for the short path from the slice's own sram_route_q[3]). Those delays are removed and
# hold is repaired again with a setup margin, so that the new delays go on the branches that only
# the short paths use; a setup repair by sizing follows, and a last hold repair.
#
# The result is kept only if its extracted slacks clear the floors below; otherwise the stage
# writes its input unchanged and says so.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/eco1/common.tcl
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set from $::env(CLOCK_RECOVER_FROM)
set to $::env(CLOCK_RECOVER_TO)
set step $::env(CLOCK_RECOVER_STEP)
if {$step ni {size move}} {
  error "CLOCK_RECOVER_STEP is '$step', not size or move"
}

# Slew limit of a sized clock buffer's output at the slow corner (ns); sign-off's clock slew limit
# is 150 ps at the typical corner, where the slow corner's 0.12 ns reads about 0.08 ns
set slew_limit 0.12
# A hold delay moves when the setup slack through it is below this (ns)
set setup_target 0.2
# Hold repair keeps its delays off nets whose driver has less setup slack than this (ns): a hold
# delay of sg13g2_dlygate4sd3_1 costs 0.6 to 0.7 ns at the slow corner, and the repair's own
# setup margin did not hold once routed (run C2: a delay placed at +0.316 ns of estimated setup
# slack on the path into u_crossbar_east/g_bank[2].clock_enable_q read -0.025 ns once routed and
# extracted), so such nets are set dont_touch for the repair, which then puts its delays further up
# the short paths, where they have left the long one
set protect_slack 1.0
# Margins of the repairs here (ns): setup, which the hold repair keeps too (twice as much where
# hold delays are placed again, since run C1's new delays lost 0.09 ns of setup once routed), and
# hold, with 10 ps over the post-route repair's 0.03 ns, since run C1's rerouted clock nets took
# 6 ps off the fast hold slack
set setup_margin 0.12
set hold_setup_margin [expr {$step eq "move" ? 0.2 : $setup_margin}]
set hold_margin 0.04
# Floors of the guard: the release's goals (setup +0.084 ns, hold +0.027 ns) or the input's slack,
# whichever is lower, so that the stage keeps a result that is no worse than its input on either;
# the size step may spend setup down to zero, for the move step to win back
set setup_goal [expr {$step eq "move" ? 0.084 : 0.0}]
set hold_goal 0.027

proc repair_hold_off_critical {} {
  set protected {}
  foreach net [[ord::get_db_block] getNets] {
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
    if {$slack ne "INF" && $slack < $::protect_slack} {
      lappend protected [get_nets [$net getName]]
    }
  }
  puts "$::to: hold repair with [llength $protected] nets under $::protect_slack ns of setup slack set dont_touch"
  if {[llength $protected] > 0} {
    set_dont_touch $protected
  }
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin -max_utilization 75
  if {[llength $protected] > 0} {
    unset_dont_touch $protected
  }
}

# Read the extracted wires ahead of the SDC, as the final report does
read_views
read_db $::env(BUILD_DIR)/$from.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/${from}_$corner.spef
}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate from placement, then read the extracted wires over the estimate, so that new nets have
# an estimate and old ones their extracted wires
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

# Record the cells and pins ahead of the changes
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

# Every change below is made inside one incremental global route, which follows the changed nets
reserve_routing
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set sized 0
set kept_16 {}
set changes {0.0}
set data_buffers 0
set setup_sized [slack_ns slow max]
set hold_sized [slack_ns fast min]
if {$step eq "size"} {
  # Clock tree buffers: the tree's buffers are those of sg13g2_buf_16 whose output net is a clock net
  set clock_buffers {}
  set data_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set leaf [lindex [split [$inst getName] /] end]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      incr data_buffers
      continue
    }
    if {[string match clkload* $leaf]} {
      continue
    }
    lappend clock_buffers [$inst getName]
  }
  if {[llength $clock_buffers] == 0} {
    error "$to: no clock tree buffer of sg13g2_buf_16 found"
  }
  set clock_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq* $master] || [string match sg13g2_*lgcp* $master]} {
      lappend clock_pins [get_pins [$inst getName]/CLK]
    }
  }
  foreach pin $clock_pins {
    set arrival_before([get_full_name $pin]) [get_property $pin arrival_max_rise]
  }
  # Sized in the database, inside the incremental global route, which then follows the changed nets
  set buf_8 [[ord::get_db] findMaster sg13g2_buf_8]
  set buf_16 [[ord::get_db] findMaster sg13g2_buf_16]
  foreach name $clock_buffers {
    [$block findInst $name] swapMaster $buf_8
  }
  set kept_16 {}
  foreach name $clock_buffers {
    if {[get_property [get_pins $name/X] slew_max] > $slew_limit} {
      [$block findInst $name] swapMaster $buf_16
      lappend kept_16 $name
    }
  }
  set sized [expr {[llength $clock_buffers] - [llength $kept_16]}]
  set changes {}
  foreach pin $clock_pins {
    lappend changes [expr {[get_property $pin arrival_max_rise] - $arrival_before([get_full_name $pin])}]
  }
  set changes [lsort -real $changes]
  set count [llength $changes]
  puts [format "%s: %d clock buffers of sg13g2_buf_16 (and %d data buffers, left alone), %d sized to sg13g2_buf_8,\
    %d kept for slew over %.2f ns" $to [llength $clock_buffers] $data_buffers $sized [llength $kept_16] $slew_limit]
  puts [format "%s: clock arrival change at %d clock pins, slow corner: min %+.3f, median %+.3f, max %+.3f ns" \
    $to $count [lindex $changes 0] [lindex $changes [expr {$count / 2}]] [lindex $changes end]]
  set setup_sized [slack_ns slow max]
  set hold_sized [slack_ns fast min]
  puts "$to: clock buffers sized, slow setup $setup_sized ns, fast hold $hold_sized ns"
}

# Hold delays on paths short of setup
set moved {}
set candidates {}
if {$step eq "move"} {
  set candidates [$block getInsts]
}
foreach inst $candidates {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] || ![string match hold* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/X] slack_max]
  if {$slack < $setup_target} {
    lappend moved [$inst getName]
    puts [format "%s: hold delay %s (%s) on a path with %.3f ns of setup slack, removed" $to [$inst getName] \
      [[$inst getMaster] getName] $slack]
  }
}
# Each moved delay's loads go back to its input net, and the delay and its output net are deleted,
# in the database like the sizing above
foreach name $moved {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} {
    error "$to: hold delay $name drives a port"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
# The repairs refuse a netlist changed since the last estimate (EST-0104, an inconsistent parasitics
# state), so estimate again, and read the extracted wires over the estimate again
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/${from}_$corner.spef
}
puts "$to: hold delays moved, slow setup [slack_ns slow max] ns, fast hold [slack_ns fast min] ns"
repair_hold_off_critical
if {$step eq "move"} {
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning \
    -max_utilization 75
  repair_hold_off_critical
}
set setup_repaired [slack_ns slow max]
set hold_repaired [slack_ns fast min]
puts "$to: repaired before routing, slow setup $setup_repaired ns, fast hold $hold_repaired ns"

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

# Route the changed nets again, with every net of a resized cell, whose pins have moved in the cell
set resized_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set resized_nets [$net getName] 1
    }
  }
}
set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
  if {![dict exists $resized_nets $name] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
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
  set violations [route_in_detail "clock power recovery, $step ($to)"]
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

# Judge the result on its extracted wires, and fall back to the input if a floor is not met
extract_routed $to
set setup_after [slack_ns slow max]
set hold_fast_after [slack_ns fast min]
set hold_slow_after [slack_ns slow min]
set setup_floor [expr {min($setup_goal, $setup_before)}]
set hold_floor [expr {min($hold_goal, $hold_fast_before, $hold_slow_before)}]
set kept 1
if {$setup_after < $setup_floor || min($hold_fast_after, $hold_slow_after) < $hold_floor || $violations > 0} {
  set kept 0
  puts "$to: rolled back: slow setup $setup_after ns (floor $setup_floor), hold $hold_fast_after fast and\
    $hold_slow_after slow (floor $hold_floor), $violations routing violations"
  file rename -force $::env(BUILD_DIR)/$to.odb $::env(BUILD_DIR)/${to}_rejected.odb
  file copy -force $::env(BUILD_DIR)/$from.odb $::env(BUILD_DIR)/$to.odb
  foreach corner {slow fast} {
    file rename -force $::env(BUILD_DIR)/${to}_$corner.spef $::env(BUILD_DIR)/${to}_rejected_$corner.spef
    file copy -force $::env(BUILD_DIR)/${from}_$corner.spef $::env(BUILD_DIR)/${to}_$corner.spef
  }
} else {
  puts "$to: kept: slow setup $setup_after ns, hold $hold_fast_after fast and $hold_slow_after slow"
}
report_worst_slack -max
report_worst_slack -min
write_summary $to [list \
  step $step \
  setup_wns_slow_before_ns $setup_before \
  hold_worst_fast_before_ns $hold_fast_before \
  hold_worst_slow_before_ns $hold_slow_before \
  clock_buffers_sized $sized \
  clock_buffers_kept [llength $kept_16] \
  clock_arrival_change_min_ns [format %.3f [lindex $changes 0]] \
  clock_arrival_change_max_ns [format %.3f [lindex $changes end]] \
  setup_wns_slow_sized_ns $setup_sized \
  hold_worst_fast_sized_ns $hold_sized \
  hold_delays_moved [llength $moved] \
  setup_wns_slow_repaired_ns $setup_repaired \
  hold_worst_fast_repaired_ns $hold_repaired \
  setup_wns_slow_recovered_ns $setup_after \
  hold_worst_fast_recovered_ns $hold_fast_after \
  recovery_kept $kept \
  cells_added $added \
  cells_removed $removed \
  cells_resized $resized \
  cells_moved $moved_cells \
  nets_rerouted $rerouted \
  router_violations $violations \
  antenna_rounds $antenna_rounds \
  antenna_nets $antenna_nets]
