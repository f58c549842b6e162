# Floorplan
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/synth.odb
set block [ord::get_db_block]

# Strip synthesis buffers
remove_buffers

# Size die and core
set margin_x 9.60
set margin_y 7.56
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Make tracks on the cell pin grid
# The kit's default tracks miss the cells' pin grid, so Metal1 to Metal5 use 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Limit signal routing to TopMetal1
set_routing_layers -signal Metal2-TopMetal1

# Place bank columns
# Tile M banks face south from the north edge and tile R banks face north from the south edge.
set banks [find_banks]
if {[llength $banks] != 8} {
  error "expected 8 bank macros, found [llength $banks]"
}
set macro_master [[lindex $banks 0 2] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set column_x [list \
  $core_left \
  [expr {$core_left + $macro_width + $macro_channel}] \
  [expr {$core_right - 2 * $macro_width - $macro_channel}] \
  [expr {$core_right - $macro_width}]]
set centre_gap [expr {[lindex $column_x 2] - [lindex $column_x 1] - $macro_width}]
puts "floorplan: core $core_width x $core_height um, centre gap [format %.2f $centre_gap] um"
if {$centre_gap < 4 * $macro_halo_x} {
  error "core is too narrow for four bank columns (centre gap $centre_gap um)"
}
foreach bank $banks {
  lassign $bank tile index inst
  set x [expr {$core_left + floor(([lindex $column_x $index] - $core_left) / 0.48) * 0.48}]
  if {$tile eq "m"} {
    set y [expr {$core_top - $macro_height}]
    set orientation R0
  } else {
    set y $core_bottom
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "floorplan: [$inst getName] column $index at ([format %.2f $x], [format %.2f $y]) $orientation"
}

# Cut rows under macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Place pins on their edges
constrain_pins
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage floorplan
