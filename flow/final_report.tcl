# Final timing on extracted wires
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1

# Read the extracted wires ahead of the SDC
# The SDC refers the port budgets to the register nearest the mean clock arrival as the timer
# sees it when the SDC is read. Read in the finish session, before extraction, it gave run S07 an
# input setup slack of 0.247 ns at slow, against 0.299 ns with the SDC read after the SPEF.
read_views
read_db $::env(BUILD_DIR)/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $messages unmatched]} {
  error "the SDC names an object that does not exist: $unmatched"
}
set_repair_targets

# Read the wires again, because loads set by the SDC are timed wrongly until then
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}

# Report
report_worst_slack -max
report_worst_slack -min
write_memory_hold_report final
set memory_inputs [get_pins -of_objects [get_cells u_bank_*/u_sram] -filter "direction == input"]
write_summary final [list \
  fill_cells [llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_fill_*"]] \
  sram_hold_slow_ns [worst_slack_to $memory_inputs slow min] \
  sram_hold_fast_ns [worst_slack_to $memory_inputs fast min]]
