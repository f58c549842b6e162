# Release 1.1 functional ECO on the frozen routed database
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
load_stage $::env(FROZEN_DIR)/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
source $::env(ECO_CONES)
source $::env(FLOW_DIR)/eco1/common.tcl

# Record the frozen cells and the pins of every signal net
remove_fillers
set frozen_places [dict create]
foreach inst [$block getInsts] {
  dict set frozen_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

reserve_routing
global_route -start_incremental

# Find an instance by its netlist name
# The database keeps the brackets of a flattened register name escaped.
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Find the net that a cone reference names
proc frozen_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set inst [find_instance $name]
      if {$inst eq "NULL"} {
        error "eco: the database has no register $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
    }
    default {
      error "eco: no rule for a cone leaf of kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco: cone reference $kind $args has no net"
  }
  return $net
}

# Create the copied cells and their output nets
foreach cell $eco_cells {
  lassign $cell name master_name source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $block $master $name
}
foreach connection $eco_connections {
  lassign $connection cell pin kind
  if {$kind eq "new" && [$block findNet [lindex $connection 3]] eq "NULL"} {
    odb::dbNet_create $block [lindex $connection 3]
  }
}
foreach connection $eco_connections {
  lassign $connection cell pin kind
  set net [frozen_net $kind {*}[lrange $connection 3 end]]
  [[$block findInst $cell] findITerm $pin] connect $net
}
puts "eco: [llength $eco_cells] cells copied from the resynthesized netlist"

# Move each changed register's data pin to its new cone
foreach target $eco_targets {
  lassign $target name pin kind
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    error "eco: the database has no instance $name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [frozen_net $kind {*}[lrange $target 3 end]]
}
puts "eco: [llength $eco_targets] register and clock-gate inputs moved to their new cones"

# Remove the registers that the new netlist lacks, joining the scan chain across each
# The register's scan output is its Q, so every load of Q takes the register's scan input net
# instead. The functional loads are left driving nothing and are swept below.
set removed_registers {}
foreach entry $eco_removed {
  set name [lindex $entry 0]
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    error "eco: the database has no register $name"
  }
  set output [[$inst findITerm Q] getNet]
  set scan_input [[$inst findITerm SCD] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $scan_input
    }
  }
  odb::dbInst_destroy $inst
  lappend removed_registers $name
  puts "eco: removed register $name, its scan loads now on [$scan_input getName]"
}

# Sweep the cells that no longer drive anything
# Antenna diodes do not count as loads, and go with their net. A cell with an open output, such as
# the clock tree's balancing loads, was built so and stays.
set swept {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else {continue}}]
    if {[llength $outputs] == 0} {
      continue
    }
    set used 0
    set diodes {}
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set used 1
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes [$load getInst]
        } elseif {[$load isInputSignal]} {
          set used 1
        }
      }
    }
    if {!$used} {
      lappend dead $inst {*}$diodes
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set dead_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco: swept [llength $swept] cells that drove nothing, and $dead_nets empty nets"
foreach name [lsort $swept] {
  puts "eco: swept $name"
}

# Place each new cell at the centre of the cells that it connects to
# A cell joined only to other new cells takes their places, so the estimate runs a few times.
set new_cells [lmap cell $eco_cells {$block findInst [lindex $cell 0]}]
set places [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] other_x other_y
        } elseif {[dict exists $frozen_places [$neighbour getName]]} {
          lassign [$neighbour getLocation] other_x other_y
        } else {
          continue
        }
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
global_connect

# Legalize the new cells around the frozen ones, which stay put
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_places $name] &&
      [dict get $frozen_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco: frozen cell $name moved or changed"
  }
}
if {$moved > 0} {
  error "eco: $moved frozen cells moved"
}

# Remove the wires of every net whose pins changed, so that the routers take them again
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
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set violations [route_in_detail patch]

# Repair antennas on the new wires
# Each repair routes again, so at most three rounds are run.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  incr antenna_rounds
  set violations [route_in_detail "antenna repair $antenna_rounds"]
}
check_antennas -report_file $reports/eco_antennas.txt
set antenna_nets [ant::antenna_violation_count]
global_connect
save_stage route

# Report the patch
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_places [$inst getName]]} {
    incr added
  }
}
set file [open $reports/eco_patch.txt w]
puts $file "# eco patch summary, written by flow/eco1/patch.tcl"
foreach {key value} [list cells_copied [llength $eco_cells] cells_added $added \
    cells_swept [llength $swept] registers_removed [llength $removed_registers] \
    registers_rewired [llength $eco_targets] frozen_cells_moved $moved nets_rerouted $rerouted \
    router_violations $violations antenna_rounds $antenna_rounds antenna_nets $antenna_nets \
    run_time_s [expr {[clock seconds] - $::stage_start}]] {
  puts $file [format "%-28s %s" $key $value]
  puts [format "summary eco_patch: %-28s %s" $key $value]
}
close $file
