# Placed top with its cells and their density, drawn by OpenROAD
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The spine's cells are a fraction of a pixel high at this scale, so the
# density map over 2 um bins shows where they are. Supply, tracks and the
# tiles' obstructions are hidden.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]] \
  -width 1600 $::env(IMAGE)
exit
