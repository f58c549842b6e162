# Clock skew and insertion delay
# Reads CLOCK_DATABASE, writes to CLOCK_REPORT when it is set. Arrivals are the rising edge at each clock
# pin, midway between the early and the late path, so the derates do not count as skew.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed [file rootname [file tail $::env(CLOCK_DATABASE)]]_clocks
  puts "clock_report: extracted parasitics from the routed wires"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}
report_worst_slack -max

# Rising arrival at a pin, as {clock corner seconds}
proc pin_arrivals {pin} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      dict lappend times [list $clock $corner] [$path arrival]
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    lappend found [list {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]]
  }
  return $found
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Sort clock pins into registers and memory pins
# A slice register counts for the bank whose name begins its slice group.
set register_times [dict create]
set memory_times [dict create]
set slice_times [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set arrivals [pin_arrivals $pin]
  if {[llength $arrivals] == 0} {
    puts "clock_report: [get_full_name $pin] has no propagated clock"
    continue
  }
  set bank ""
  set group [odb::dbStringProperty_find $inst slice_group]
  if {$group ne "NULL"} {
    set bank [lindex [split [$group getValue] /] 0]
  }
  foreach arrival $arrivals {
    lassign $arrival clock corner time
    if {[[$inst getMaster] isBlock]} {
      dict lappend memory_times [list $clock $corner] [list [get_full_name $pin] $time]
    } else {
      dict lappend register_times [list $clock $corner] $time
      if {$bank ne ""} {
        dict lappend slice_times [list $clock $corner $bank] $time
      }
    }
  }
}
if {[dict size $register_times] == 0} {
  error "no register has a propagated clock"
}

# Report registers by clock and corner
set lines {}
lappend lines [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach key [lsort [dict keys $register_times]] {
  lassign [summary [dict get $register_times $key]] count low mean high
  lappend lines [format "%-10s %-6s %-10s %6d %8s %8s %8s %8s" {*}$key registers $count \
    [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
  dict set register_mean $key $mean
}
foreach key [lsort [dict keys $memory_times]] {
  lassign [summary [lmap entry [dict get $memory_times $key] {lindex $entry 1}]] count low mean high
  lappend lines [format "%-10s %-6s %-10s %6d %8s %8s %8s %8s" {*}$key sram_pins $count \
    [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
}

# Report each memory pin against its slice registers
# The lead is the slice registers' mean arrival less the pin's arrival.
lappend lines ""
lappend lines [format "%-28s %-6s %8s %8s %8s %8s" pin corner arrival slices lead vs_mean]
foreach key [lsort [dict keys $memory_times]] {
  lassign $key clock corner
  foreach entry [lsort -index 0 [dict get $memory_times $key]] {
    lassign $entry name time
    set bank [lindex [split $name /] 0]
    set slice_key [list $clock $corner $bank]
    if {[dict exists $slice_times $slice_key]} {
      lassign [summary [dict get $slice_times $slice_key]] count low mean high
      set slices [ns $mean]
      set lead [ns [expr {$mean - $time}]]
    } else {
      set slices -
      set lead -
    }
    set versus [ns [expr {[dict get $register_mean $key] - $time}]]
    lappend lines [format "%-28s %-6s %8s %8s %8s %8s" $name $corner [ns $time] $slices $lead $versus]
  }
}

set text [join $lines "\n"]
puts $text
if {[info exists ::env(CLOCK_REPORT)]} {
  set file [open $::env(CLOCK_REPORT) w]
  puts $file "# Clock arrivals of [file tail $::env(CLOCK_DATABASE)], written by scripts/clock_report.tcl"
  puts $file $text
  close $file
  puts "clock_report: wrote $::env(CLOCK_REPORT)"
}
