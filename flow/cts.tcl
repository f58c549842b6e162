# Clock tree synthesis
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage $::env(BUILD_DIR)/clock_tree.odb
# Scale wire capacitance by corner, as sign-off extracts it
set_corner_rc
set block [ord::get_db_block]
set core_port [$block findBTerm clk_core]
set core_net [$core_port getNet]

# Collect the memory clock pins held apart
set memory_clock_pins {}
foreach bank [find_banks] {
  set memory [lindex $bank 2]
  foreach name {A_CLK B_CLK} {
    set iterm [$memory findITerm $name]
    if {[$iterm getNet] ne "NULL"} {
      error "[$memory getName]/$name is already connected"
    }
    lappend memory_clock_pins $iterm
  }
}

# Build the memory tree from the port
# Its own root at the clk_core pin and the tree builder's own buffering give it about 1 ns less
# insertion delay than the gated crossbar trees at the slow corner.
set port_box [[lindex [$core_port getBPins] 0] getBBox]
set memory_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
set memory_net [odb::dbNet_create $block sram_clock]
$memory_net setSigType CLOCK
[$memory_root findITerm A] connect $core_net
[$memory_root findITerm X] connect $memory_net
$memory_root setLocation [$port_box xMin] [expr {[$port_box yMin] - [dbu 30.0]}]
$memory_root setPlacementStatus PLACED
foreach iterm $memory_clock_pins {
  $iterm connect $memory_net
}
set_max_fanout 8 [current_design]
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_enable -sink_clustering_size 8 \
  -macro_clustering_size 2 -distance_between_buffers 100 -repair_clock_nets -apply_ndr none

# Time the built tree
# Port budgets count from the mean register arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_repair_targets
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Rising clk_core arrival at a pin at the slow corner, midway between early and late, in ns
proc slow_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \^(?:min|max) clk_core \^ \(clock prop\)} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "$pin_name has no propagated clk_core arrival"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

# Mean slice register arrival of each bank
set slice_means [dict create]
foreach inst [$block getInsts] {
  set group [odb::dbStringProperty_find $inst slice_group]
  if {$group ne "NULL"} {
    dict lappend slice_means [lindex [split [$group getValue] /] 0] [slow_arrival [$inst getName]/CLK]
  }
}
set slice_means [dict map {bank times} $slice_means {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

# Lead of each memory clock pin over its bank's slice registers, as {pin lead}
proc memory_leads {} {
  sta::worst_slack_cmd max
  set leads {}
  foreach bank [find_banks] {
    set memory [lindex $bank 2]
    set slice_mean [dict get $::slice_means [lindex [split [$memory getName] /] 0]]
    foreach name {A_CLK B_CLK} {
      lappend leads [list [$memory getName]/$name [expr {$slice_mean - [slow_arrival [$memory getName]/$name]}]]
    }
  }
  return $leads
}

proc mean_lead {} {
  set values [lmap entry [memory_leads] {lindex $entry 1}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Trim the memory clock lead to about 1.0 ns at the slow corner
# Hold at a memory input needs about 0.85 ns against a slice register's 0.3 ns clock-to-output, and the
# lead costs the memory inputs setup time. Each buffer ahead of the memory root delays all 16 pins alike,
# by about 0.12 ns. With a gate for each bank, the banks' slice registers spread over 0.33 ns (run X2),
# so the mean is trimmed only above 1.05 ns and each pin may lead by 0.7 to 1.3 ns.
set trims 0
while {[mean_lead] > 1.05 && $trims < 8} {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins sram_clock_root/A] \
    -buffer_name sram_clock_trim$trims -net_name sram_clock_trim$trims
  [[$memory_root findITerm A] getNet] setSigType CLOCK
  incr trims
  puts [format "cts: %d trim buffers, mean memory clock lead %.3f ns" $trims [mean_lead]]
}

# Check every memory clock lead
set bad_leads 0
foreach entry [memory_leads] {
  lassign $entry name lead
  puts [format "cts: %s leads its slice registers by %.3f ns (slow)" $name $lead]
  if {$lead < 0.7 || $lead > 1.3} {
    incr bad_leads
  }
}
if {$bad_leads > 0} {
  error "$bad_leads memory clock pins lead their slice registers by less than 0.7 ns or more than 1.3 ns"
}
set leads [lmap entry [memory_leads] {lindex $entry 1}]

# Legalize the trees
global_connect
detailed_placement
check_placement -verbose

# Lend clock time to registers that end failing paths but start easy ones
# Registers within 0.6 ns of failing, whose own outgoing paths have 1.5 ns to spare, get a delay cell
# and a buffer ahead of their clock pins, one pair for each leaf net, about 0.8 ns at the slow corner.
# The margin covers what global routing costs, and the hold lost at their inputs is repaired below.
# Registers on port paths keep their clock, because port budgets count from the mean arrival.
estimate_parasitics -placement
set candidates {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 5000 \
    -slack_max 0.6 -path_group clk_core] {
  lappend candidates [[$path_end path] pin]
}
set port_registers [dict create]
set port_pins {}
foreach path_end [find_timing_paths -path_delay max -from [all_inputs] -scenes slow -group_path_count 100000] {
  lappend port_pins [[$path_end path] pin]
}
# A path's pins run back through the launching register into the clock tree, so its register is
# the one whose clock pin the path passes (the last pin is the clock port).
foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -scenes slow -group_path_count 100000] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      lappend port_pins $pin
      break
    }
  }
}
foreach pin $port_pins {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
set skew_groups [dict create]
foreach pin $candidates {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set terminals [dict create]
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    dict set terminals [get_property $other lib_pin_name] $other
  }
  set outgoing [find_timing_paths -path_delay max -from [dict get $terminals Q] -scenes slow]
  if {[llength $outgoing] == 0 || [[lindex $outgoing 0] slack] < 1.5e-9} {
    continue
  }
  if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
    continue
  }
  set clock_pin [dict get $terminals CLK]
  dict lappend skew_groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}

# Build each group's delay cell and buffer at the top level
# insert_buffer would put them in the registers' module with nets that the hierarchy does not hold,
# and such nets lose their parasitics in sign-off's extraction. Net names differ from the cell names,
# because the SPEF name map confuses a net with a cell of the same name.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set skewed 0
# Take groups and registers in name order
# Sorting the timer's pin handles orders them by address, which changes from session to session,
# so the skewed nets of runs S06 and S07 held their pins in another order and global routing
# went apart from there.
foreach net_name [lsort [dict keys $skew_groups]] {
  set pins [dict get $skew_groups $net_name]
  set names [lsort -unique [lmap pin $pins {get_full_name $pin}]]
  set clock_iterms [lmap name $names {sta::sta_to_db_pin [get_pins $name]}]
  set leaf_net [[lindex $clock_iterms 0] getNet]
  set location [[[$leaf_net getFirstOutput] getInst] getLocation]
  set delay [odb::dbInst_create $block $delay_master skew_delay_$skewed]
  set buffer [odb::dbInst_create $block $buffer_master skew_buffer_$skewed]
  set delayed_net [odb::dbNet_create $block skew_delayed_clock_$skewed]
  set skewed_net [odb::dbNet_create $block skew_clock_$skewed]
  foreach net [list $delayed_net $skewed_net] {
    $net setSigType CLOCK
  }
  [$delay findITerm A] connect $leaf_net
  [$delay findITerm X] connect $delayed_net
  [$buffer findITerm A] connect $delayed_net
  [$buffer findITerm X] connect $skewed_net
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $skewed_net
  }
  foreach inst [list $delay $buffer] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  incr skewed
  puts "cts: [llength $clock_iterms] registers on $net_name clocked later"
}
puts "cts: $skewed skew groups, [llength [join [dict values $skew_groups]]] registers"
global_connect
detailed_placement

# Check clock fanout
set worst_fanout 0
set worst_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] - 1 > $worst_fanout} {
    set worst_fanout [expr {[llength [$net getITerms]] - 1}]
    set worst_net [$net getName]
  }
}
puts "cts: largest clock fanout $worst_fanout, on $worst_net"
if {$worst_fanout > 8} {
  error "clock net $worst_net drives $worst_fanout pins, over the limit of 8"
}
set clock_buffers [clock_buffer_count]

# Repair setup, then hold, at both corners
# An implementation may leave out moves of the setup repair in SETUP_REPAIR_SEQUENCE. At 6.666 ns the
# buffer move strung chains of up to 40 buffers on side paths here (the 150 MHz grade's first run).
set setup_sequence unbuffer,sizeup,swap,buffer,clone,split
if {[info exists ::env(SETUP_REPAIR_SEQUENCE)] && $::env(SETUP_REPAIR_SEQUENCE) ne ""} {
  set setup_sequence $::env(SETUP_REPAIR_SEQUENCE)
}
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -setup_margin 0.3 -max_utilization 70 -repair_tns 100 \
  -sequence $setup_sequence
set before [instance_set]
repair_timing -hold -match_cell_footprint -hold_margin 0.05 -max_utilization 75
lassign [count_new_instances $before] hold_buffers memory_hold_buffers
puts "cts: $hold_buffers hold buffers, $memory_hold_buffers of them at memory inputs"

# Legalize and connect the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
set memory_inputs [get_pins -of_objects [get_cells u_bank_*/u_sram] -filter "direction == input"]
write_memory_hold_report cts
write_summary cts [list \
  skewed_registers [llength [join [dict values $skew_groups]]] \
  hold_buffers $hold_buffers \
  memory_hold_buffers $memory_hold_buffers \
  clock_buffers $clock_buffers \
  memory_lead_slow_ns [format "%.3f..%.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] \
  sram_hold_slow_ns [worst_slack_to $memory_inputs slow min] \
  sram_hold_fast_ns [worst_slack_to $memory_inputs fast min]]
save_stage cts
