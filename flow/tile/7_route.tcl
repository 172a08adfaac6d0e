# Tile routing: global route and repair on its wires, then detailed route
source [file join [file dirname [info script]] .. backend.tcl]

load_corners 6_cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($design) $route_adjustment

# The router writes no congestion report when no gcell overflows, so old
# reports are deleted first.
file delete $reports_dir/7_route_congestion.rpt $reports_dir/7_repaired_congestion.rpt

# A route that overflows stops the stage here.
global_route -congestion_report_file $reports_dir/7_route_congestion.rpt
estimate_parasitics -global_routing
set figures [report_corners 7_global_route]
puts "global route: $figures"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/7_repaired_congestion.rpt
estimate_parasitics -global_routing
set figures [report_corners 7_repaired]
puts "repaired: $figures"

# ASAP7's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports_dir/7_route_antennas.rpt

detailed_route -output_drc $reports_dir/7_route_drc_last.rpt -droute_end_iter 64 -verbose 1
set violations [routing_violations 7_route]
puts "detailed route: $violations violations"

# Extraction drops the router's patches, so the database is saved first.
save_stage 7_route
extract_parasitics -for_timing -ext_model_file $extraction_rules
set figures [report_corners 7_route]
puts "route: $figures"
write_metrics 7_route [concat $figures [list drc $violations]]
