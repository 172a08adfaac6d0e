# Top routing: global route and repair on its wires, then detailed route
source [file join [file dirname [info script]] .. backend.tcl]
source [file join [file dirname [info script]] .. row_bus.tcl]

load_corners 6_cts
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($design) $route_adjustment
if {[info exists ::env(TRUNK_HOOK)]} {
  source $::env(TRUNK_HOOK)
}
set row_bus_routes [plan_row_bus_routes $reports_dir/7_route_row_bus.tsv]
if {[info exists ::env(ROW_BUS_HOOK)]} {
  source $::env(ROW_BUS_HOOK)
}

# The router writes no congestion report when no gcell overflows, so old
# reports are deleted first.
file delete {*}[glob -nocomplain $reports_dir/7_*congestion.rpt]

# A route that overflows stops the stage here.
global_route -congestion_iterations $route_iterations -verbose -congestion_report_file $reports_dir/7_route_congestion.rpt
write_guides $reports_dir/7_route.guide
estimate_parasitics -global_routing
set figures [report_corners 7_global_route]
puts "global route: $figures"

global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin {*}$route_setup_options
repair_hold
puts "port buffers put back: [buffer_bare_ports]"
detailed_placement

# The repaired nets are routed again with all others (REPAIRED_FULL_ROUTE=0
# routes them alone, incrementally). On the tree of trial 022c, the incremental route of the repaired
# nets alone left the spine's M6 over capacity in 4,947 gcells, and the full
# route in none. A route that overflows nothing keeps the markers of the
# route before it and writes them into its own report, so these are deleted
# first.
if {[flow_setting REPAIRED_FULL_ROUTE 1]} {
  global_route -end_incremental -congestion_report_file $reports_dir/7_incremental_congestion.rpt
  set markers [[block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_iterations $route_iterations -verbose -congestion_report_file $reports_dir/7_repaired_congestion.rpt
} else {
  global_route -end_incremental -congestion_iterations $route_iterations -verbose -congestion_report_file $reports_dir/7_repaired_congestion.rpt
}
write_guides $reports_dir/7_repaired.guide
set row_bus_routes [row_bus_parts $reports_dir/7_repaired_row_bus.tsv]
estimate_parasitics -global_routing
set figures [report_corners 7_repaired]
puts "repaired: $figures"

# ASAP7's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports_dir/7_route_antennas.rpt

# The detailed route follows the plan's guides for the band sources' nets.
if {[flow_setting ROW_BUS_GUIDES 1]} {
  plan_row_bus_guides $row_bus_routes $reports_dir/7_repaired.guide
}

# Trials are judged here, before detailed routing.
if {[flow_setting GLOBAL_ROUTE_ONLY 0]} {
  exit
}

detailed_route -output_drc $reports_dir/7_route_drc_last.rpt -droute_end_iter 64 -verbose 1
set violations [routing_violations 7_route]

# The band sources' risers and drops crowd M7 at the bands' edges, and the
# first call stopped with 1,479 violations that no longer fell (trial 025i).
# A second call goes on from its wires.
if {$violations > 0} {
  detailed_route -output_drc $reports_dir/7_route_drc_last.rpt -droute_end_iter 64 -verbose 1
  set violations [routing_violations 7_route]
}
puts "detailed route: $violations violations"

# Extraction drops the router's patches, so the database is saved first.
save_stage 7_route
extract_parasitics -for_timing -ext_model_file $extraction_rules
set figures [report_corners 7_route]
puts "route: $figures"
write_metrics 7_route [concat $figures [list drc $violations]]
