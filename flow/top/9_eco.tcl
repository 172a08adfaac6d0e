# Top ECO: the last timing and limit misses, repaired on extracted wires
source [file join [file dirname [info script]] .. backend.tcl]
source [file join [file dirname [info script]] .. row_bus.tcl]

load_corners 8_finish
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
}
remove_fillers
extract_parasitics -for_timing -ext_model_file $extraction_rules
set figures [report_corners 9_eco_before]
puts "eco before: $figures"

# Cells as they stand, to find the nets that the repair touches
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($design) $route_adjustment
if {[info exists ::env(TRUNK_HOOK)]} {
  source $::env(TRUNK_HOOK)
}
set row_bus_routes [plan_row_bus_routes $reports_dir/9_eco_row_bus.tsv]
if {[info exists ::env(ROW_BUS_HOOK)]} {
  source $::env(ROW_BUS_HOOK)
}
file delete $reports_dir/9_eco_congestion.rpt

# Markers of the earlier routes stay in the database, and a route that
# overflows nothing would write them into its own report.
set markers [[block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_hold
puts "port buffers put back: [buffer_bare_ports]"
detailed_placement

# Nets of new, moved or resized cells lose their wires and are routed again.
set touched [dict create]
foreach inst [[block] getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations $route_iterations -verbose -congestion_report_file $reports_dir/9_eco_congestion.rpt

detailed_route -output_drc $reports_dir/9_eco_drc_last.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
check_placement -verbose
set violations [routing_violations 9_eco]
set antennas [check_antennas -report_file $reports_dir/9_eco_antennas.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"

write_final_files 9_eco
extract_parasitics -for_timing -ext_model_file $extraction_rules
set figures [report_corners 9_eco]
puts "eco: $figures"
write_metrics 9_eco [concat $figures [list drc $violations]]
