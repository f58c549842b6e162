# Hand-off SDC check in a fresh session

source [file join [file dirname [info script]] figures.tcl]
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set tolerance 0.005
set failures 0

proc result {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc read_figures {path} {
  set figures {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\w+)\s+(\S+)\s*$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $file
  return $figures
}

# Load the hand-off netlist with this corner's Liberty
puts "check_sdc: [file tail $sdc] on [file tail $::env(HANDOFF_NETLIST)] at the $corner corner"
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# Read the SDC and keep every message it gives
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
set complaints [regexp -all -inline -line {^.*(?:Warning|Error|not found).*$} $messages]
if {$failed} {
  lappend complaints $error
}
result [expr {[llength $complaints] == 0}] sdc.read \
  "[llength $complaints] warnings or errors [lrange $complaints 0 3]"
read_spef $::env(HANDOFF_SPEF)

# Every constraint of the mode's SDC is here, object for object
# Port delays name another reference register by design, so the reference pin is left out.
proc constraint_lines {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set lines {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    }
    lappend lines $line
  }
  return [lsort $lines]
}
set written $::env(HANDOFF_SDC_READ)
write_sdc -no_timestamp -digits 4 $written
set expected [constraint_lines $::env(HANDOFF_SDC_RESOLVED)]
set found [constraint_lines $written]
set missing [lmap line $expected {expr {$line in $found ? [continue] : $line}}]
set extra [lmap line $found {expr {$line in $expected ? [continue] : $line}}]
set examples [lmap line [lrange [concat $missing $extra] 0 1] {string range $line 0 120}]
result [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $found] > 0}] sdc.complete \
  "[llength $found] constraints as read, [llength $missing] of the mode's SDC missing, [llength $extra] extra $examples"

# Time the block and compare with the mode's own SDC in the routed database
# The reference registers stand in for the mode's within a few ps, which the slacks may take too,
# against the mode's SDC and against the flow's report alike.
set figures [worst_figures]
set reference [read_figures $::env(HANDOFF_FIGURES)]
if {![dict exists $reference reference_offset]} {
  error "$::env(HANDOFF_FIGURES) gives no reference offset"
}
set slack_tolerance [expr {$tolerance + [dict get $reference reference_offset]}]
puts [format "check_sdc: slacks must agree within %.4f ns" $slack_tolerance]
foreach key {setup hold input_setup input_hold output_setup output_hold} {
  set value [dict get $figures $key]
  set expected [dict get $reference $key]
  if {$value eq "none" || $expected eq "none"} {
    result [expr {$value eq $expected}] slack.$key "$value here, $expected with the mode's SDC"
    continue
  }
  set difference [expr {$value - $expected}]
  result [expr {abs($difference) <= $slack_tolerance}] slack.$key \
    [format "%.4f ns here, %.4f ns with the mode's SDC (%+.4f)" $value $expected $difference]
}

# Compare with the flow's own final figures, which it times in the functional mode at slow and fast
if {[info exists ::env(HANDOFF_FLOW_FIGURES)] && $::env(HANDOFF_FLOW_FIGURES) ne ""} {
  set flow [read_figures $::env(HANDOFF_FLOW_FIGURES)]
  set compared 0
  foreach {key flow_key} [list setup setup_wns_${corner}_ns hold hold_worst_${corner}_ns] {
    if {![dict exists $flow $flow_key]} {
      continue
    }
    set value [dict get $figures $key]
    set expected [dict get $flow $flow_key]
    set difference [expr {$value - $expected}]
    set detail [format "%.4f ns here, %.3f ns in the flow's final report (%+.4f)" $value $expected $difference]
    # The flow times both corners in one session, which moves the fast corner's figures (run X2: +12 ps
    # of setup and -5 ps of hold against one corner alone), so only the slow corner is held to them.
    if {$corner eq "fast"} {
      puts "note flow.$key: $detail, not compared at the fast corner"
      continue
    }
    result [expr {abs($difference) <= $slack_tolerance}] flow.$key $detail
    incr compared
  }
  if {$compared == 0 && $corner ne "fast"} {
    puts "check_sdc: the flow's final report has no figure at the $corner corner"
  }
}

if {$failures > 0} {
  puts "check_sdc: $failures checks failed"
  exit 1
}
puts "check_sdc: all checks passed"
