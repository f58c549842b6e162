# Floorplan and scan check

set database $::env(CHECK_DATABASE)
set stage $::env(CHECK_STAGE)
set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts "check: $database at stage $stage"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [box_list [$block getCoreArea]]
set die [box_list [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set tolerance [expr {[$block getDbUnitsPerMicron] / 100}]

# Targets
set utilization_window [dict create floorplan {0.50 0.54} place {0.50 0.70} final {0.50 0.75}]
# An implementation on a die fixed by another gives its own floorplan window
if {[info exists ::env(CHECK_FLOORPLAN_WINDOW)]} {
  dict set utilization_window floorplan $::env(CHECK_FLOORPLAN_WINDOW)
}
set aspect_target 4.0
set die_area_max 2530000
set halo_x 20.0
set halo_y 4.0
set top_layer TopMetal1
set bottom_layer Metal2
set pin_edges {
  top {clk_core rst_core_n meas_* ref_*}
  bottom {res_*}
  left {clk_cfg rst_cfg_n cfg_* scan_*}
}

# Outline
set width [um [expr {$core_x1 - $core_x0}]]
set height [um [expr {$core_y1 - $core_y0}]]
set aspect [expr {$width / $height}]
result [expr {abs($aspect - $aspect_target) < 0.02 * $aspect_target}] outline.aspect \
  [format "core %.2f x %.2f um, aspect %.3f (target %.1f)" $width $height $aspect $aspect_target]
set die_width [um [expr {[lindex $die 2] - [lindex $die 0]}]]
set die_height [um [expr {[lindex $die 3] - [lindex $die 1]}]]
set die_aspect [expr {$die_width / $die_height}]
result [expr {abs($die_aspect - $aspect_target) <= 0.005 * $aspect_target}] outline.die_aspect \
  [format "die %.2f x %.2f um, aspect %.4f (target %.1f within 0.5%%)" $die_width $die_height $die_aspect $aspect_target]
set die_area [expr {$die_width * $die_height}]
result [expr {$die_area <= $die_area_max}] outline.die_area \
  [format "die %.0f um2 (at most %.0f)" $die_area $die_area_max]
set expected_width $::env(CORE_WIDTH)
set expected_height $::env(CORE_HEIGHT)
result [expr {abs($width - $expected_width) < 0.5 && abs($height - $expected_height) < 0.5}] outline.size \
  [format "core %.2f x %.2f um, planned %.2f x %.2f um" $width $height $expected_width $expected_height]

# Utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill cells hold no logic, so the routed design's figure leaves them out
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
lassign [dict get $utilization_window $stage] low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.3f of the core (cells %.0f um2, macros %.0f um2, window %.2f to %.2f)" \
    $utilization $cell_area $macro_area $low $high]
if {$stage in {place final}} {
  result [expr {$unplaced == 0}] placement.placed "$unplaced instances not placed"
}

# Supplies of every cell
if {$stage in {place final}} {
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  result [expr {$open_supplies == 0}] supplies.connected "$open_supplies supply pins unconnected"
}

# Macros: tile M north in R0, tile R south in MX, column by bank index
set banks [dict create]
set strays {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_bank_([mr])([0-9]+)/} [$inst getName] -> tile index]} {
    dict set banks $tile$index $inst
  } else {
    lappend strays [$inst getName]
  }
}
result [expr {[dict size $banks] == 8 && [llength $strays] == 0}] macros.count \
  "[dict size $banks] bank macros, others: [llength $strays]"
set column_left {}
dict for {key inst} $banks {
  set tile [string index $key 0]
  set index [string range $key 1 end]
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  set expected [expr {$tile eq "m" ? "R0" : "MX"}]
  set flush [expr {$tile eq "m" ? abs($y1 - $core_y1) <= $tolerance : abs($y0 - $core_y0) <= $tolerance}]
  result $inside macros.inside.$key "[$inst getName] within the core"
  result [expr {[$inst getOrient] eq $expected}] macros.orientation.$key \
    "[$inst getName] is [$inst getOrient], planned $expected"
  result $flush macros.edge.$key "[$inst getName] flush with the [expr {$tile eq "m" ? "north" : "south"}] core edge"
  result [$inst isFixed] macros.fixed.$key "[$inst getName] placement [$inst getPlacementStatus]"
  dict set column_left $key $x0
}
if {[dict size $banks] == 8} {
  set order_ok 1
  set stack_ok 1
  foreach index {0 1 2 3} {
    if {abs([dict get $column_left m$index] - [dict get $column_left r$index]) > $tolerance} {
      set stack_ok 0
    }
    if {$index > 0 && [dict get $column_left m$index] <= [dict get $column_left m[expr {$index - 1}]]} {
      set order_ok 0
    }
  }
  result $order_ok macros.columns "bank columns 0 to 3 run west to east"
  result $stack_ok macros.stacked "M and R banks of one index share their x"
  set width_macro [[[dict get $banks m0] getMaster] getWidth]
  set gaps [lmap index {0 1 2} {
    expr {[dict get $column_left m[expr {$index + 1}]] - [dict get $column_left m$index] - $width_macro}
  }]
  result [expr {[lindex $gaps 1] > [lindex $gaps 0] && [lindex $gaps 1] > [lindex $gaps 2]}] macros.centre_gap \
    "gaps [join [lmap gap $gaps {format %.1f [um $gap]}] {, }] um, the centre one widest"
}

# Keep-outs: no row or cell within a macro halo
set halo_boxes {}
dict for {key inst} $banks {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set hx [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
  set hy [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
  lappend halo_boxes [list [expr {$x0 - $hx + $tolerance}] [expr {$y0 - $hy + $tolerance}] \
    [expr {$x1 + $hx - $tolerance}] [expr {$y1 + $hy - $tolerance}]]
}
set rows_inside 0
foreach row [$block getRows] {
  foreach halo $halo_boxes {
    if {[overlaps [box_list [$row getBBox]] $halo]} {
      incr rows_inside
    }
  }
}
result [expr {$rows_inside == 0}] keepout.rows "$rows_inside rows inside a macro halo of $halo_x x $halo_y um"
set cells_inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach halo $halo_boxes {
    if {[overlaps [box_list [$inst getBBox]] $halo]} {
      incr cells_inside
    }
  }
}
result [expr {$cells_inside == 0}] keepout.cells "$cells_inside cells inside a macro halo"

# Pins on their planned edges
set wrong_edge {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set planned ""
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  set actual ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_list $box] x0 y0 x1 y1
      lassign $die dx0 dy0 dx1 dy1
      if {$y1 >= $dy1} { set actual top }
      if {$y0 <= $dy0} { set actual bottom }
      if {$x0 <= $dx0} { set actual left }
      if {$x1 >= $dx1} { set actual right }
    }
  }
  if {$planned eq "" || $actual ne $planned} {
    lappend wrong_edge "$name ($actual, planned [expr {$planned eq "" ? "none" : $planned}])"
  }
}
result [expr {[llength $wrong_edge] == 0}] pins.edges \
  "[expr {$signal_pins - [llength $wrong_edge]}] of $signal_pins signal pins on their planned edge [lrange $wrong_edge 0 4]"

# Routing layers
set max_level [$block getMaxRoutingLayer]
set min_level [$block getMinRoutingLayer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
result [expr {$max_level == $top_level && $min_level == $bottom_level}] layers.routing \
  "signal routing on levels $min_level to $max_level, planned $bottom_level ($bottom_layer) to $top_level ($top_layer)"
set above {}
proc above_top {layer} {
  if {$layer eq "NULL" || $layer eq ""} {
    return 0
  }
  return [expr {[$layer getRoutingLevel] > $::top_level}]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[above_top $layer]} {
        lappend above "[$net getName] special wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      # Ask a via only on a via opcode; the decoder crashes when asked on a path
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getBlockVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {[above_top $layer]} {
        lappend above "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above_top [$box getTechLayer]]} {
        lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[above_top [[$obstruction getBBox] getTechLayer]]} {
    lappend above "obstruction on [[[$obstruction getBBox] getTechLayer] getName]"
  }
}
result [expr {[llength $above] == 0}] layers.above_top \
  "[llength $above] shapes above $top_layer [lrange $above 0 3]"

# Next net along a scan chain, and whether a scan flop was passed
# A chain runs through scan inputs, lockup latches and single-input buffers or inverters. Timing
# repair can string more than a dozen buffers on one scan connection (run X2: 13 or more after
# g_lane[0].u_lane/negate_ri_q), so up to 64 are followed.
proc next_in_chain {net {depth 0}} {
  set followers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set inputs [llength [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]
    set is_flop [expr {$pin eq "SCD"}]
    set is_latch [expr {$pin eq "D" && [$master isSequential] && [$master findMTerm SCD] eq "NULL"}]
    set output "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [[$candidate getMTerm] getName] ne "Q_N"} {
        set output [$candidate getNet]
        break
      }
    }
    if {$is_flop || $is_latch} {
      return [list $output $is_flop]
    }
    if {$inputs == 1 && ![$master isSequential] && $output ne "NULL"} {
      lappend followers $output
    }
  }
  # Only a buffer or inverter that leads on to the chain continues it
  foreach output $followers {
    if {[string match "scan_out*" [lindex [lmap b [$output getBTerms] {$b getName}] 0]]} {
      return [list $output 0]
    }
    if {$depth < 64} {
      set next [next_in_chain $output [expr {$depth + 1}]]
      if {[lindex $next 0] ne "NULL"} {
        return $next
      }
    }
  }
  return [list NULL 0]
}

# Scan: every edge-triggered flop is a scan flop, and the chains are as planned
set flops 0
set scan_flops 0
set scan_enable_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL"} {
    incr flops
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] ne "NULL"} {
      incr scan_enable_pins
    }
  } elseif {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
    incr flops
  }
}
if {$stage in {place final}} {
  result [expr {$flops > 0 && $scan_flops == $flops}] scan.replaced "$scan_flops of $flops flops have scan"
}
set planned_chains $::env(SCAN_CHAINS)
if {$planned_chains == 0} {
  result [expr {$scan_enable_pins == 0}] scan.chains \
    "chains not yet stitched as planned, $scan_enable_pins scan enable pins connected"
} else {
  set lengths {}
  for {set chain 0} {$chain < $planned_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set steps 0
    while {$net ne "NULL" && [incr steps] < 10 * $flops} {
      lassign [next_in_chain $net] net is_flop
      incr length $is_flop
      if {$net ne "NULL" && [string match "scan_out*" [lindex [lmap b [$net getBTerms] {$b getName}] 0]]} {
        break
      }
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {[tcl::mathop::+ {*}$lengths] == $flops}] scan.chains \
    "$planned_chains chains of [join $lengths {, }] flops, $flops flops in all"
  result [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] scan.balance "chains within 10% ($shortest to $longest)"
}

# Slice registers at their sites, in bit order
if {$stage in {place final}} {
  set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  set groups [dict create]
  set displaced {}
  foreach inst [$block getInsts] {
    set group [odb::dbStringProperty_find $inst slice_group]
    if {$group eq "NULL" || $group eq ""} {
      continue
    }
    set site_x [[odb::dbIntProperty_find $inst slice_x] getValue]
    set site_y [[odb::dbIntProperty_find $inst slice_y] getValue]
    set bit [[odb::dbIntProperty_find $inst slice_bit] getValue]
    lassign [$inst getLocation] x y
    if {abs($x - $site_x) > 2 * $row_height || abs($y - $site_y) > 2 * $row_height} {
      lappend displaced [$inst getName]
    }
    dict lappend groups [$group getValue] [list $bit $x $y]
  }
  set misordered {}
  dict for {group members} $groups {
    set members [lsort -integer -index 0 $members]
    if {[string match g_lane* $group]} {
      set axis 2
    } elseif {[string match *_data $group]} {
      set axis 1
    } else {
      continue
    }
    set previous ""
    foreach member $members {
      set position [lindex $member $axis]
      if {$previous ne "" && $position <= $previous} {
        lappend misordered $group
        break
      }
      set previous $position
    }
  }
  set count [tcl::mathop::+ {*}[lmap members [dict values $groups] {llength $members}]]
  result [expr {$count > 0 && [llength $displaced] == 0}] slices.sites \
    "$count slice registers, [llength $displaced] more than two rows from their sites [lrange $displaced 0 3]"
  result [expr {[dict size $groups] > 0 && [llength $misordered] == 0}] slices.order \
    "[dict size $groups] slice groups, out of bit order: [lrange $misordered 0 3]"
}

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
