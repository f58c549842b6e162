# Power grid
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/scan.odb

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the memory grids
# Metal5 stripes cross the memories' upright Metal4 supply pins and carry them up to TopMetal1.
set bank_names {}
foreach bank [find_banks] {
  lappend bank_names [[lindex $bank 2] getName]
}
define_pdn_grid -name banks -macro -instances $bank_names -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer Metal5 -width 2.00 -spacing 3.00 -pitch 10.00 -offset 2.00
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
