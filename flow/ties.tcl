# Tie cells
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/pdn.odb
set block [ord::get_db_block]
set pins_per_tie 8
set tie_ports {sg13g2_tiehi L_HI high sg13g2_tielo L_LO low}

# Collect memory pins held by tie cells
set bank_loads [dict create]
set old_ties {}
foreach bank [find_banks] {
  lassign $bank tile index memory
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach {master port value} $tie_ports {
      foreach driver [$net getITerms] {
        if {[[$driver getInst] getMaster] eq [[ord::get_db] findMaster $master]} {
          dict lappend bank_loads [list $memory $value] $iterm
          if {[$driver getInst] ni $old_ties} {
            lappend old_ties [$driver getInst]
          }
        }
      }
    }
  }
}

# Nearest free site in a row for a cell of the given width
proc free_site {row_y x width} {
  set site [dbu 0.48]
  set taken [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]
  for {set step 0} {$step < 1000} {incr step} {
    set candidate [expr {$x + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
    set clear 1
    foreach span $taken {
      if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict lappend ::occupied $row_y [list $candidate [expr {$candidate + $width}]]
      return $candidate
    }
  }
  error "no free site near $x in the row at $row_y"
}
set occupied [dict create]

# Share one tie cell among up to eight neighbouring pins
# Tie cells go in the first row beside the pin edge, which the slice registers leave free.
set new_ties {}
dict for {key loads} $bank_loads {
  lassign $key memory value
  set bank_name [lindex [split [$memory getName] /] 0]
  set master_name [lindex $tie_ports [expr {[lsearch $tie_ports $value] - 2}]]
  set port [lindex $tie_ports [expr {[lsearch $tie_ports $value] - 1}]]
  set master [[ord::get_db] findMaster $master_name]
  lassign [lindex [pin_edge_rows $memory] 0] row_y row_orient
  set loads [lsort -integer -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $pins_per_tie} {
    set group [lrange $loads $first [expr {$first + $pins_per_tie - 1}]]
    set name "$bank_name/tie_${value}_[expr {$first / $pins_per_tie}]"
    set tie [odb::dbInst_create $block $master $name]
    # Give the net its own name, since a written netlist cannot hold a net and an instance of one name
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $port] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    set centre [expr {[tcl::mathop::+ {*}[lmap iterm $group {pin_x $iterm}]] / [llength $group]}]
    set x [free_site $row_y [snap_to_site [expr {$centre - [$master getWidth] / 2}]] [$master getWidth]]
    $tie setOrient $row_orient
    $tie setLocation $x $row_y
    $tie setPlacementStatus FIRM
    lappend new_ties $tie
  }
  puts "ties: [$memory getName] $value, [llength $loads] pins on [expr {($first) / $pins_per_tie}] cells"
}

# Remove the emptied synthesis ties
set removed 0
foreach tie $old_ties {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      set tie_net $net
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr removed
  }
}
puts "ties: [llength $new_ties] memory tie cells placed, $removed synthesis ties removed"

# Keep the shared ties out of later tie repair
global_connect
foreach tie $new_ties {
  $tie setDoNotTouch 1
}
save_stage ties
