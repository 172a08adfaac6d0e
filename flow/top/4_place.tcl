# Top global placement of the spine, timing-driven, with the tiles as blocks
source [file join [file dirname [info script]] .. common.tcl]

load_stage 3_scan_swap

global_placement -timing_driven -density $spine_place_density

set figures [report_stage_timing 4_place]
puts "place: [format {wns %.1f ps, tns %.1f ps, hold %.1f ps} {*}[dict values $figures]]"
report_placement_groups 4_place $placement_groups($design)
write_metrics 4_place $figures
save_stage 4_place
