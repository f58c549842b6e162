# Electrical repair and detailed placement
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/global_place.odb

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20

# Legalize
# Slice registers and memory ties stay fixed, so only the logic around them moves.
detailed_placement
check_placement -verbose

# Repair setup with ideal clocks, then legalize again
# Rebuffering is left out, because here it strings dozens of buffers along one path and then fails on it.
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -setup_margin 0.1 -max_utilization 70 -repair_tns 100 \
  -sequence unbuffer,sizeup,swap,clone,split
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect supplies of the new cells
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
save_stage place
