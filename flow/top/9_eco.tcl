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

# The port budgets count again from the registers that the extracted wires
# put nearest the mean arrival, as the sign-off picks them.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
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

# The sign-off read hold at the tiles' stream inputs about 2 ps below this
# stage (run 026: m_axis_tready[4] at +7.8 against +9.8 ps, s_axis_tdata[35]
# at +8.5 against +10.3 ps), so the ECO repairs hold to 12 ps.
set hold_margin [flow_setting TOP_ECO_HOLD_MARGIN 12]
repair_hold

# Hold repair sizes its cells on the routes' estimates, and on extracted
# wires some hold far more than the margin. Where such a path is also short
# of the setup aim, the surplus is worth setup: the cell in front of tile
# 3's m_axis_tready held 19 ps at FF while its path ended the top's worst
# setup at +61.9 ps (run 026). Each hold cell on a path short of the aim
# takes the variant, of any size and threshold voltage, with the most setup
# slack that still keeps the hold margin.
unset_dont_use $hold_cells
set variants [lsort -unique [lmap cell [get_lib_cells $hold_cells] {get_name $cell}]]
set traded 0
foreach inst [[block] getInsts] {
  if {![regexp {^HB} [[$inst getMaster] getName]]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set pin [get_pins [$inst getName]/Y]
  set best [[$inst getMaster] getName]
  set best_setup [get_property $pin slack_max]
  if {$best_setup >= $eco_setup_margin || [get_property $pin slack_min] < $hold_margin} {
    continue
  }
  set first $best
  foreach variant $variants {
    replace_cell $cell $variant
    set setup [get_property $pin slack_max]
    if {[get_property $pin slack_min] >= $hold_margin && $setup > $best_setup} {
      set best $variant
      set best_setup $setup
    }
  }
  replace_cell $cell $best
  if {$best ne $first} {
    puts "eco: [$inst getName] $first to $best, setup [format %.1f $best_setup] ps, hold [format %.1f [get_property $pin slack_min]] ps"
    incr traded
  }
}
set_dont_use $dont_use_cells
puts "eco: $traded hold cells traded for setup"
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

# Band sources' nets that lost their wires get guides from the plan again,
# as in the route stage, in place of the incremental route's.
if {[flow_setting ROW_BUS_GUIDES 1]} {
  set row_bus_routes [row_bus_parts $reports_dir/9_eco_repaired_row_bus.tsv]
  set rerouted [dict create]
  foreach part {upper lower} {
    set nets {}
    foreach net [dict get $row_bus_routes $part] {
      if {[dict exists $touched [$net getName]]} {
        lappend nets $net
      }
    }
    dict set rerouted $part $nets
  }
  puts "eco: [llength [dict get $rerouted upper]] and [llength [dict get $rerouted lower]] band nets routed again"
  if {[llength [dict get $rerouted upper]] + [llength [dict get $rerouted lower]]} {
    write_guides $reports_dir/9_eco.guide
    plan_row_bus_guides $rerouted $reports_dir/9_eco.guide
  }
}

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
