# Hand-off SDC of one mode at one corner

source [file join [file dirname [info script]] figures.tcl]
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_MODE_SDC)
set output $::env(HANDOFF_SDC)
set_thread_count $::env(THREADS)

# Load the routed block at this corner alone
define_corners $corner
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef -corner $corner $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Record every constraint command that the mode's SDC issues
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_sense set_sense
  set_clock_transition set_clock_uncertainty set_propagated_clock set_clock_gating_check set_ideal_latency
  set_ideal_network set_ideal_transition set_timing_derate set_case_analysis set_logic_zero set_logic_one
  set_logic_dc set_disable_timing set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_port_fanout_number set_max_transition set_max_capacitance set_max_fanout set_min_capacitance
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_data_check set_max_time_borrow set_min_pulse_width group_path set_operating_conditions
  set_wire_load_model set_wire_load_mode set_units
}
set issued {}
proc record_command {command operation} {
  lappend ::issued $command
}
foreach command $constraint_commands {
  if {[info commands $command] ne ""} {
    trace add execution $command enter record_command
  }
}

# Read the mode's SDC one command at a time, keeping its comments with the constraints they head
# Comments stay pending until a command issues a constraint, so a comment above a 'set' of object
# lists ends up above the constraints that use them.
set file [open $source_sdc]
set lines [split [read $file] "\n"]
close $file
set title [string trimleft [lindex $lines 0] "# "]
set lines [lrange $lines 1 end]
set blocks {}
set pending {}
set text ""
utl::teeStringBegin
foreach line $lines {
  if {$text eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend pending $line
    continue
  }
  append text $line "\n"
  if {![info complete $text]} {
    continue
  }
  set issued {}
  uplevel #0 $text
  set text ""
  if {[llength $issued] > 0} {
    lappend blocks [list $pending $issued]
    set pending {}
  }
}
set messages [utl::teeStringEnd]
if {$text ne ""} {
  error "$source_sdc ends inside an unfinished command"
}
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $messages unmatched]} {
  error "the mode's SDC names an object that does not exist: $unmatched"
}
foreach command $constraint_commands {
  if {[info commands $command] ne ""} {
    trace remove execution $command enter record_command
  }
}

# Time the block with the mode's own SDC
# The loads were set after the parasitics were read, so the SPEF is read again before timing.
read_spef -corner $corner $::env(HANDOFF_SPEF)
set figures [worst_figures]
dict for {key value} $figures {
  puts "write_sdc: [file tail $source_sdc] at $corner, $key slack $value ns"
}
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_RESOLVED)

# Object lists as plain names
proc name_list {names} {
  set names [lsort -dictionary $names]
  set text [join $names]
  if {[string length $text] <= 80} {
    return "{$text}"
  }
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 96} {
      lappend lines "  $line"
      set line ""
    }
    set line [string trim "$line $name"]
  }
  lappend lines "  $line"
  return "\{\n[join $lines "\n"]\n\}"
}

proc object_text {word} {
  if {[llength $word] == 0} {
    return ""
  }
  set by_type [dict create]
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
      return ""
    }
    dict lappend by_type $type $element
  }
  set parts {}
  dict for {type objects} $by_type {
    switch $type {
      Port {
        set all_in [lsort [lmap port [all_inputs] {get_full_name $port}]]
        set all_out [lsort [lmap port [all_outputs] {get_full_name $port}]]
        set names [lsort [lmap port $objects {get_full_name $port}]]
        if {$names eq $all_in} {
          lappend parts {[all_inputs]}
        } elseif {$names eq $all_out} {
          lappend parts {[all_outputs]}
        } else {
          lappend parts "\[get_ports [name_list $names]\]"
        }
      }
      Pin { lappend parts "\[get_pins [name_list [lmap pin $objects {get_full_name $pin}]]\]" }
      Instance { lappend parts "\[get_cells [name_list [lmap cell $objects {get_full_name $cell}]]\]" }
      Net { lappend parts "\[get_nets [name_list [lmap net $objects {get_full_name $net}]]\]" }
      Clock {
        set names [lmap clock $objects {get_name $clock}]
        if {[lsort $names] eq [lsort [lmap clock [all_clocks] {get_name $clock}]] && [llength $names] > 1} {
          lappend parts {[all_clocks]}
        } else {
          lappend parts "\[get_clocks [name_list $names]\]"
        }
      }
      default {
        error "no plain form for a $type object in an SDC command"
      }
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts]\]"
}

# Clock arrival at a reference pin, in ns after the clock's edge at its port
proc reference_arrival {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL" || $path eq ""} {
    error "[get_full_name $pin] has no $side clock arrival"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Read the hand-off reference register of each clock
set references {}
set file [open $::env(HANDOFF_REFERENCES)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[llength $line] != 3} {
    error "$::env(HANDOFF_REFERENCES): unreadable line '$line'"
  }
  dict set references [lindex $line 0] [lindex $line 1]
}
close $file
set reference_tolerance 0.020
set reference_offsets {}

# A port delay against the clock's hand-off reference register
# The mode's SDC refers each budget to the register nearest the mean arrival, which the sign-off
# helper picks anew in each session, among registers of equal arrival, and whose arrival moves by
# tenths of a picosecond between routings of one netlist (runs S04, S05). The hand-off SDC names
# a fixed register instead, so that it holds no routed figure. That register must lie within 20 ps,
# a fifth of the 0.1 ns step of the budgets, of the mode's reference on both sides, or the view is
# not written. No clk_cfg register lies within 5 ps of it at every corner (run S06).
set described {}
proc port_budget {command} {
  set words [lassign $command name]
  set options {}
  set positional {}
  set reference ""
  set clock ""
  set side ""
  set edge rise
  while {[llength $words] > 0} {
    set words [lassign $words word]
    switch -- $word {
      -clock { set words [lassign $words clock]; lappend options -clock $clock }
      -reference_pin { set words [lassign $words reference] }
      -max - -min { set side [string range $word 1 end]; lappend options $word }
      -clock_fall { set edge fall; lappend options $word }
      -rise - -fall - -add_delay - -source_latency_included - -network_latency_included { lappend options $word }
      default { lappend positional $word }
    }
  }
  lassign $positional delay ports
  if {$reference eq ""} {
    return [list $command {}]
  }
  if {$side eq ""} {
    error "$name against a reference pin needs -max and -min given apart"
  }
  set clock_name $clock
  if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} {
    set clock_name [get_name $clock]
  }
  if {![dict exists $::references $clock_name]} {
    error "$::env(HANDOFF_REFERENCES) names no reference register for $clock_name"
  }
  set reference [lindex $reference 0]
  set pin [get_pins [dict get $::references $clock_name]]
  if {[llength $pin] != 1} {
    error "the reference register [dict get $::references $clock_name] of $clock_name is not one pin"
  }

  # Check the stand-in against the mode's reference, and describe it once
  set note {}
  if {$clock_name ni $::described} {
    lappend ::described $clock_name
    foreach check {max min} {
      puts [format "write_sdc: %s reference %s arrives %.4f ns (%s) after the %s port edge" \
        $clock_name [get_full_name $pin] [reference_arrival $pin $edge $check] $check $clock_name]
      set offset [expr {[reference_arrival $pin $edge $check] - [reference_arrival $reference $edge $check]}]
      puts [format "write_sdc: %s reference %s is %+.4f ns from the mode's %s (%s)" \
        $clock_name [get_full_name $pin] $offset [get_full_name $reference] $check]
      lappend ::reference_offsets [expr {abs($offset)}]
      if {abs($offset) > $::reference_tolerance} {
        error "the reference register of $clock_name lies [format %.4f $offset] ns from the mode's reference; pick it again"
      }
    }
    set note [list \
      "# Budgets below count from the $clock_name edge at a register that stands in for the block's mean" \
      "# register arrival, to which the mode's budgets refer."]
  }
  return [list [list $name {*}$options [format %.4f $delay] -reference_pin $pin $ports] $note]
}

proc command_text {command} {
  set words {}
  foreach word $command {
    set objects [object_text $word]
    if {$objects ne ""} {
      lappend words $objects
    } elseif {[string is double -strict $word] || [regexp {^[-\w.]+$} $word]} {
      lappend words $word
    } else {
      lappend words [list $word]
    }
  }
  return [join $words]
}

# Write the hand-off SDC
set shown [string map [list "[pwd]/" ""] [file normalize $source_sdc]]
set file [open $output w]
puts $file "# $title, hand-off"
puts $file "# Generated by scripts/handoff/write_sdc.tcl from $shown and the routed database,"
puts $file "# with every object named. The same file serves every corner."
puts $file ""
puts $file "set_units -time ns -capacitance pF"
foreach block $blocks {
  lassign $block comments commands
  set previous x
  foreach line $comments {
    if {$line ne "" || $previous ne ""} {
      puts $file $line
    }
    set previous $line
  }
  foreach command $commands {
    set name [lindex $command 0]
    set note {}
    if {$name in {set_input_delay set_output_delay}} {
      lassign [port_budget $command] command note
    }
    foreach line $note {
      puts $file $line
    }
    puts $file [command_text $command]
  }
}
close $file
puts "write_sdc: wrote $output, [llength $blocks] groups of constraints"

# Keep the mode's figures for the check in a fresh session
set file [open $::env(HANDOFF_FIGURES) w]
dict for {key value} $figures {
  puts $file "$key $value"
}
puts $file [format "reference_offset %.4f" [tcl::mathfunc::max 0 {*}$reference_offsets]]
close $file
