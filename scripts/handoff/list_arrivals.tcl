# Register clock arrivals of one mode at one corner

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

# Load the routed block at this corner alone
define_corners $corner
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
read_spef -corner $corner $::env(HANDOFF_SPEF)

proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [format %.4f [sta::time_sta_ui [$path arrival]]]
}

# Write the mode's reference and every register's rising arrival, late and early
set file [open $::env(HANDOFF_ARRIVALS) w]
foreach clock {clk_core clk_cfg} {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if {$index < 0} {
    error "the mode's SDC gives $clock no reference register"
  }
  set reference [lindex $words [expr {$index + 1}]]
  puts $file "reference $clock [get_full_name $reference] [arrival $reference max] [arrival $reference min]"
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      continue
    }
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    puts $file "register $clock [get_full_name $pin] $late $early"
    incr count
  }
  puts "list_arrivals: $clock at $corner, reference [get_full_name $reference], $count registers"
}
close $file
