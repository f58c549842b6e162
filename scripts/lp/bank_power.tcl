# Bank power with joined enables

# Read the sign-off run's libraries, database and typical parasitics
foreach lib $::env(BANK_LIBS) {
  read_liberty $lib
}
read_db $::env(BANK_ODB)
# Take the divider from the SPEF header: the sign-off writes a flat layout's SPEF with '|'.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BANK_SPEF)] 1]
read_spef $::env(BANK_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Apply the run's port loads and drivers, and its workload activity
source $::env(BANK_PORTS)
namespace eval ::so {}
source $::env(BANK_ACTIVITY)
set scene [sta::cmd_scene]
puts "bank power: read [llength $::env(BANK_LIBS)] libraries, $::env(BANK_ODB), $::env(BANK_SPEF)"

# Add up every leaf instance, as the run's power table does
set total 0.0
set count 0
set banks {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [get_property $pin direction] eq "output"} {
        puts "NO LIBERTY [get_full_name $inst] [get_property $inst ref_name]"
      }
    }
  }
  set total [expr {$total + [lindex [sta::instance_power $inst $scene] 3]}]
  incr count
  if {[get_property $inst ref_name] eq $::env(BANK_CELL)} {
    lappend banks $inst
  }
}
puts "TOTAL $count $total"

proc pin_of {inst port} {
  get_pins [string map {\\ {}} [get_full_name $inst]]/$port
}

proc report_state {inst state} {
  puts "BANK [string map {\\ {}} [get_full_name $inst]] $state [sta::instance_power $inst [sta::cmd_scene]]"
}

# Look up a pin's workload activity in the run's table.
# The pin's activity property prints the duty to three places, so it is not read back from there.
proc workload_of {pin} {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($key)]} {
    error "no workload activity for $key"
  }
  return $::so::activity($key)
}

# Set a port's enables to one duty, keeping their toggles
# Net behind any buffers and delay cells, so that a repair buffer on one enable pin leaves it one signal
proc root_net {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $net
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
}

proc hold_port {inst ports duty} {
  foreach port $ports {
    set pin [pin_of $inst $port]
    sta::set_power_pin_activity $pin [lindex [workload_of $pin] 0] $duty
  }
}

foreach inst $banks {
  set name [string map {\\ {}} [get_full_name $inst]]

  # List the enables' nets and the activity that the run gave them
  set saved {}
  foreach port {A_CLK A_MEN A_REN A_WEN B_CLK B_MEN B_WEN B_REN} {
    set pin [pin_of $inst $port]
    lassign [workload_of $pin] density duty
    set origin [lindex [get_property $pin activity] 2]
    lappend saved $pin $density $duty
    puts "PIN $name $port [string map {\\ {}} [get_full_name [root_net $pin]]] $density $duty $origin"
  }
  report_state $inst signed

  # Hold the read and write enables high with no toggles
  sta::set_power_pin_activity [pin_of $inst A_REN] 0 1
  sta::set_power_pin_activity [pin_of $inst B_WEN] 0 1
  report_state $inst held
  foreach {pin density duty} $saved {
    sta::set_power_pin_activity $pin $density $duty
  }

  # Take each port's two enables as one signal, off or on
  foreach read {0 1} {
    hold_port $inst {A_MEN A_REN} $read
    foreach write {0 1} {
      hold_port $inst {B_MEN B_WEN} $write
      report_state $inst "read$read/write$write"
    }
  }
  foreach {pin density duty} $saved {
    sta::set_power_pin_activity $pin $density $duty
  }
  report_state $inst restored
}
puts "BANKS [llength $banks]"
