# Slice placement of the datapath registers
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/ties.odb
set block [ord::get_db_block]

# Find edge-triggered registers
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
proc is_register {inst} {
  return [dict exists $::registers $inst]
}

# Register that a memory pin is wired to, directly
proc pin_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || ![is_register $inst]} {
      continue
    }
    if {[$iterm isInputSignal] && [$other isOutputSignal]} {
      return $inst
    }
    if {[$iterm isOutputSignal] && [$other isInputSignal] && [[$other getMTerm] getName] eq "D"} {
      return $inst
    }
  }
  return ""
}

# Pack a row of cells around their targets, keeping their order
# Each entry is {inst target_x}; overlapping runs are merged and centred on their targets.
proc legalize_row {cells left right} {
  set clusters {}
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell inst target
    set width [[$inst getMaster] getWidth]
    lappend clusters [list [list $inst] $target $width [expr {$target}] 1]
    while {[llength $clusters] > 1} {
      lassign [lindex $clusters end-1] prev_cells prev_x prev_width prev_sum prev_count
      lassign [lindex $clusters end] last_cells last_x last_width last_sum last_count
      if {$prev_x + $prev_width <= $last_x} {
        break
      }
      set sum [expr {$prev_sum + $last_sum - $last_count * $prev_width}]
      set count [expr {$prev_count + $last_count}]
      set width [expr {$prev_width + $last_width}]
      set x [expr {min(max(round(double($sum) / $count), $left), $right - $width)}]
      set clusters [lreplace $clusters end-1 end [list [concat $prev_cells $last_cells] $x $width $sum $count]]
    }
  }
  set placed {}
  foreach cluster $clusters {
    lassign $cluster members x
    set x [snap_to_site $x]
    foreach inst $members {
      lappend placed [list $inst $x]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  return $placed
}

# Fix a register at its slice site and record the site
proc place_slice_cell {inst x y orient group bit} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  foreach {key value} [list slice_x $x slice_y $y slice_bit $bit] {
    odb::dbIntProperty_create $inst $key $value
  }
  odb::dbStringProperty_create $inst slice_group $group
}

# Place each bank's slice beside its pin edge
# Read data and read address take the first row past the ties, write data and write address the next.
set pin_classes {A_DOUT read_data A_ADDR read_addr B_DIN write_data B_ADDR write_addr}
foreach bank [find_banks] {
  lassign $bank tile index memory
  set bank_name [lindex [split [$memory getName] /] 0]
  set rows [pin_edge_rows $memory]
  set row_cells [dict create 1 {} 2 {}]
  set found 0
  set missing {}
  foreach {prefix role} $pin_classes {
    set row [expr {[string match read* $role] ? 1 : 2}]
    foreach iterm [$memory getITerms] {
      if {![regexp "^${prefix}\\\[(\[0-9\]+)\\\]$" [[$iterm getMTerm] getName] -> bit]} {
        continue
      }
      set inst [pin_register $iterm]
      if {$inst eq ""} {
        lappend missing [[$iterm getMTerm] getName]
        continue
      }
      set target [expr {[pin_x $iterm] - [[$inst getMaster] getWidth] / 2}]
      dict lappend row_cells $row [list $inst $target "$bank_name/$role" $bit]
      incr found
    }
  }
  if {[llength $missing] > 0} {
    puts "slices: $bank_name has no register at [llength $missing] pins: [lrange $missing 0 7]"
  }
  if {$found == 0} {
    error "no slice registers found at $bank_name"
  }
  set box [$memory getBBox]
  foreach row {1 2} {
    lassign [lindex $rows $row] y orient
    set cells [dict get $row_cells $row]
    set info [dict create]
    foreach cell $cells {
      dict set info [lindex $cell 0] [lrange $cell 2 3]
    }
    foreach placed [legalize_row [lmap cell $cells {lrange $cell 0 1}] [$box xMin] [$box xMax]] {
      lassign $placed inst x
      place_slice_cell $inst $x $y $orient {*}[dict get $info $inst]
    }
  }
  puts "slices: $bank_name, $found registers in two rows"
}

# Collect lane registers by word
set lanes [dict create]
foreach inst [dict keys $registers] {
  if {![regexp {^g_lane\\\[([0-9]+)\\\]\.u_lane/(.*)$} [$inst getName] -> lane local]} {
    continue
  }
  regsub {\$.*$} $local {} local
  if {![regexp {^(.*)\\\[([0-9]+)\\\]$} $local -> word bit]} {
    set word $local
    set bit 0
  }
  dict set word_of $inst $lane/$word
  dict set lanes $lane $word $bit $inst
}
if {[dict size $lanes] == 0} {
  error "no lane registers found"
}

# Lane words that reach a net through logic
proc source_words {net} {
  if {[dict exists $::source_memo $net]} {
    return [dict get $::source_memo $net]
  }
  dict set ::source_memo $net {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::word_of $inst]} {
      lappend found [dict get $::word_of $inst]
    } elseif {![is_register $inst] && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[source_words [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::source_memo $net $found
  return $found
}

# Find each word's pipeline stage from the words that feed it
set source_memo [dict create]
set stage [dict create]
set sources [dict create]
dict for {lane words} $lanes {
  dict for {word bits} $words {
    set found {}
    foreach inst [dict values $bits] {
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        lappend found {*}[source_words [$data getNet]]
      }
    }
    dict set sources $lane/$word [lsort -unique $found]
    dict set stage $lane/$word 0
  }
}
for {set pass 0} {$pass < [dict size $stage]} {incr pass} {
  set changed 0
  dict for {word feeders} $sources {
    set level 0
    foreach feeder $feeders {
      if {$feeder ne $word} {
        set level [expr {max($level, [dict get $stage $feeder] + 1)}]
      }
    }
    if {$level != [dict get $stage $word]} {
      dict set stage $word [expr {min($level, [dict size $stage])}]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# Place lane registers in bit-ordered columns at the centre
# Columns follow the pipeline from west to east, and each word is a column segment with bit 0 at the
# bottom, so a stage's logic sits between its input and output columns.
set lane_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= [[$block getCoreArea] xMin] && [$row_box xMax] >= [[$block getCoreArea] xMax]} {
    lappend lane_rows [list [$row_box yMin] [$row getOrient]]
  }
}
set lane_rows [lsort -integer -index 0 $lane_rows]
set widest 1
dict for {lane words} $lanes {
  dict for {word bits} $words {
    set widest [expr {max($widest, [tcl::mathfunc::max {*}[dict keys $bits]] + 1)}]
  }
}
set column_height [expr {2 * $widest}]
set cell_width [[[lindex [dict values [lindex [dict values $lanes] 0]] 0 1] getMaster] getWidth]
set column_gap [dbu 8.0]
set pitch [snap_to_site [expr {[[$block getCoreArea] xMin] + $cell_width + $column_gap}]]
set pitch [expr {$pitch - [[$block getCoreArea] xMin]}]
set first_row [expr {([llength $lane_rows] - $column_height) / 2}]
if {$first_row < 3} {
  error "lane columns of $column_height rows do not fit the [llength $lane_rows] free rows"
}
set layouts [dict create]
dict for {lane words} $lanes {
  set columns {}
  set order [lsort -command {apply {{a b} {
    set by_stage [expr {[dict get $::stage $a] - [dict get $::stage $b]}]
    expr {$by_stage != 0 ? $by_stage : [string compare $a $b]}
  }}} [lmap word [dict keys $words] {string cat $lane / $word}]]
  set used $column_height
  set column_stage -1
  foreach key $order {
    set word [lindex [split $key /] 1]
    set width [expr {[tcl::mathfunc::max {*}[dict keys [dict get $words $word]]] + 1}]
    if {$used + $width > $column_height || [dict get $stage $key] != $column_stage} {
      lappend columns {}
      set used 0
      set column_stage [dict get $stage $key]
    }
    lset columns end [concat [lindex $columns end] [list [list $word $used]]]
    incr used $width
  }
  dict set layouts $lane $columns
}
set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set lane_count [dict size $lanes]
set total_columns [tcl::mathop::+ {*}[lmap columns [dict values $layouts] {llength $columns}]]
set left [snap_to_site [expr {$centre - ($total_columns + $lane_count - 1) * $pitch / 2}]]
foreach lane [lsort -integer [dict keys $layouts]] {
  set columns [dict get $layouts $lane]
  set placed 0
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [expr {$left + $column * $pitch}]
    foreach segment [lindex $columns $column] {
      lassign $segment word offset
      dict for {bit inst} [dict get $lanes $lane $word] {
        lassign [lindex $lane_rows [expr {$first_row + $offset + $bit}]] y orient
        place_slice_cell $inst $x $y $orient "g_lane\[$lane\]/$word" $bit
        incr placed
      }
    }
  }
  puts "slices: lane $lane, $placed registers in [llength $columns] columns from x [format %.2f [microns $left]] um"
  set left [expr {$left + ([llength $columns] + 1) * $pitch}]
}

# Confirm the fixed cells do not overlap
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    dict lappend by_row [lindex [$inst getLocation] 1] [list [lindex [$inst getLocation] 0] $inst]
  }
}
set overlaps 0
dict for {y cells} $by_row {
  set right -1
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x inst
    if {$x < $right} {
      puts "slices: [$inst getName] overlaps its neighbour"
      incr overlaps
    }
    set right [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
if {$overlaps > 0} {
  error "$overlaps fixed cells overlap"
}

save_stage slices
