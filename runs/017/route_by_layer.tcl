# The top's route stage of release 1.0 up to the repaired global route, with
# the router's use and overflow by layer printed, run from a checkout of that
# release (make the 6_cts database first, then RESULTS_DIR names a folder
# holding a copy of it)
source flow/backend.tcl

load_corners 6_cts
source $::env(REPAIR_HOOK)
set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($design) $route_adjustment
source $::env(TRUNK_HOOK)

global_route -verbose -congestion_report_file $reports_dir/first_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports_dir/repaired_congestion.rpt
