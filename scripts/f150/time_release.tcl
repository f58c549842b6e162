# Release 1.1's routed database at the grade's clock
# Usage: TIME_CORNER=slow TIME_LIBERTY="..." TIME_DATABASE=final.odb TIME_SPEF=final_slow.spef \
#   TIME_SDC=constraints/f150/rcor_func.sdc TIME_OUTPUT=dir openroad -no_init -exit scripts/f150/time_release.tcl
# One corner is loaded a session, as sign-off times them.
set corner $::env(TIME_CORNER)
define_corners $corner
foreach lib $::env(TIME_LIBERTY) {
  read_liberty $lib
}
read_db $::env(TIME_DATABASE)
read_spef $::env(TIME_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIME_SDC)
read_spef $::env(TIME_SPEF)

# Summarize
set output $::env(TIME_OUTPUT)
file mkdir $output
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.5 -format summary \
  > $output/endpoints_$corner.rpt

# Show the worst path of each class
set classes {
  lane_byte_products {g_lane[*].u_lane/half_*_q*}
  lane_combine {g_lane[*].u_lane/result_*_q*}
  lane_join {g_lane[*].u_lane/product_*_q*}
  peak {u_peak/*}
  formatter {u_formatter/*}
  crossbar {u_crossbar_*/*}
}
set report $output/classes_$corner.rpt
file delete $report
foreach {name pattern} $classes {
  set pins [get_pins -quiet -hierarchical $pattern -filter "direction == input"]
  puts "time_release: $name, [llength $pins] endpoint pins"
  report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 3 >> $report
}
report_checks -path_delay max -from [get_pins u_bank_*/u_sram/*] -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -to [all_outputs] -digits 3 >> $report
