# First global route of a placed top with every supply shape of the spine
# taken out but the rails: no grid, only a measure of how far the spine's
# wires alone fill it. Run on a trial's 6_cts database, as the route stage
# loads it.
source flow/backend.tcl

load_corners 6_cts
set die [[block] getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
}

# every via above M2, every pad and every M3 strap inside the spine
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach swire_box [$swire getWires] {
      if {[$swire_box yMin] < $spine_bottom || [$swire_box yMax] > $spine_top} {
        continue
      }
      if {[$swire_box isVia]} {
        set via [$swire_box getBlockVia]
        set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
      } else {
        set layer [[$swire_box getTechLayer] getName]
      }
      if {$layer in {M2 M3 M4 M5 M6} && ![string match FOLLOWPIN [$swire_box getWireShapeType]]} {
        odb::dbSBox_destroy $swire_box
        incr removed
      }
    }
  }
}
puts "spine supply removed: $removed shapes"

set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($design) $route_adjustment
source $::env(TRUNK_HOOK)
global_route -verbose -allow_congestion -congestion_report_file $reports_dir/spine_supply_removed.rpt
