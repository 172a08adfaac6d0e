# Global-route overflow of a stage over its placement density, drawn by OpenROAD
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The report marks each gcell whose use passes its adjusted capacity, once
# for each direction. The runs table and the records count the same markers.
# The route stage deletes its reports before routing and the router writes
# none when no gcell overflows, so a missing report is a route without
# overflow, and the map shows the density alone.
if {[file exists $::env(REPORT)]} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(REPORT)]
  puts "congestion map: [$category getMarkerCount] overflowed gcells"
  gui::select_marker_category $category
} else {
  puts "congestion map: 0 overflowed gcells (no report)"
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]] \
  -width 1600 $::env(IMAGE)
exit
