# Shared procedures of the release 1.1 ECO stages

# Pins of every signal net, with each pin's cell and place
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Reserve routing resources as global routing did
proc reserve_routing {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}

# Route in detail, and again once if a pin lost its access point
# A new cell beside a routed pin can leave that pin without an access point (DRT-1231) on a net that
# the patch did not touch. That net's wires are removed and the run is repeated.
proc route_in_detail {step} {
  set reports $::env(BUILD_DIR)/reports
  set options [list -droute_end_iter 40 -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$options} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error $message
    }
    set block [ord::get_db_block]
    foreach {match name} $pins {
      set net [[$block findITerm $name] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: no access point at $name, so [$net getName] is routed again"
    }
    detailed_route {*}$options
  }
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $step, $violations violations after detailed routing"
  if {![design_is_routed]} {
    save_stage eco_failed
    error "some nets are not routed after $step"
  }
  if {$violations > 0} {
    save_stage eco_failed
    error "detailed routing after $step left $violations violations (see $reports/eco_drc.rpt)"
  }
  return $violations
}
