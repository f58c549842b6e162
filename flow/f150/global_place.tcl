# Global placement with the pins of release 1.1
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/slices.odb
set block [ord::get_db_block]

# Buffer the ports
buffer_ports

# Put each pin where release 1.1 has it
# The grade is a drop-in replacement, so its pins are copied, not placed.
set pins 0
set file [open $::env(FLOW_DIR)/f150/pins.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins.txt names $name, which is no port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus PLACED
  incr pins
}
close $file
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] > 0} continue
  $bterm getName
}]
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}
puts "global_place: $pins pins placed as release 1.1 has them"

# Place cells around the fixed pins
# At a target density of 0.75 the logic packed the middle of the strip to 95% in places, and
# repair buffers at global route were then legalized up to 200 um away (run X1), so the target
# leaves room for them.
set density 0.62
global_placement -density $density -routability_driven -timing_driven

# Share the remaining tie cells among nearby loads
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO

# Connect supplies of the new cells
global_connect

# Require every connected endpoint to be constrained
# Scan inputs float until the chains are stitched, so unconnected pins are counted apart.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set floating 0
set unconstrained {}
foreach line [split $messages "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set inst [$block findInst [regsub -all {([][])} [file dirname $name] {\\\1}]]
  if {$inst ne "NULL" && [[$inst findITerm [file tail $name]] getNet] eq "NULL"} {
    incr floating
  } else {
    lappend unconstrained $name
  }
}
puts "global_place: $floating unconnected endpoints, [llength $unconstrained] unconstrained"
if {[llength $unconstrained] > 0} {
  error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

report_design_area
report_worst_slack -max
report_tns
save_stage global_place
