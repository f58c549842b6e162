# Gates with tied inputs in a synthesized netlist
# Usage: TIED_LEF="..." TIED_LIBERTY="..." TIED_NETLIST=netlist.v TIED_REPORT=report.txt \
#   openroad -no_init -exit scripts/tied_gates.tcl
# A tie cell's net is followed through buffers and inverters. A logic gate on it has a tied input,
# which synthesis would have folded had it seen the constant. Flops (a reset synchronizer's first
# stage, the reset pins of flops without a reset) and memory pins are held by ties by design, and
# a buffer that only drives a port or nothing is listed apart.
foreach lef $::env(TIED_LEF) {
  read_lef $lef
}
foreach lib $::env(TIED_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(TIED_NETLIST)
link_design rcor
set block [ord::get_db_block]

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

# Follow each tie through buffers and inverters
set tied {}
set gates [dict create]
set buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set gate [$load getInst]
      set master [$gate getMaster]
      if {[is_sequential $master]} {
        continue
      }
      if {[is_buffer $master]} {
        set out [$gate findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
        set next [$out getNet]
        if {$next eq "NULL" || [llength [$next getITerms]] == 1} {
          set ports [expr {$next eq "NULL" ? 0 : [llength [$next getBTerms]]}]
          lappend buffers "[$gate getName] ([$master getName]) drives [expr {$ports > 0 ? "$ports port only" : "nothing"}]"
        } else {
          lappend nets $next
        }
        continue
      }
      lappend tied "[$gate getName]/[[$load getMTerm] getName] ([$master getName]) from [$inst getName]"
      dict set gates [$gate getName] 1
    }
  }
}

# Report
set file [open $::env(TIED_REPORT) w]
puts $file "# gates with tied inputs in $::env(TIED_NETLIST), written by scripts/tied_gates.tcl"
foreach line $tied {
  puts $file "tied $line"
}
foreach line $buffers {
  puts $file "constant buffer $line"
}
puts $file "tied_inputs [llength $tied]"
puts $file "tied_gates [dict size $gates]"
puts $file "constant_buffers [llength $buffers]"
close $file
puts "tied gates: [dict size $gates] gates with [llength $tied] tied inputs, [llength $buffers] constant buffers without logic loads, in $::env(TIED_NETLIST)"
if {[dict size $gates] > 0} {
  exit 1
}
