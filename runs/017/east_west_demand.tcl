# Guides of the first global route of a trial's placed top, and the first
# driver behind each net's buffers, for east_west_demand.py
source flow/backend.tcl

load_corners 6_cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($design) $route_adjustment
source $::env(TRUNK_HOOK)
global_route -allow_congestion -guide_file $reports_dir/demand.guide \
  -congestion_report_file $reports_dir/demand_congestion.rpt

set out [open $reports_dir/demand_drivers.tsv w]
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver ""
  set input ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set driver [$inst getName]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"} {
        set a_net [[$inst findITerm A] getNet]
        set input [expr {$a_net eq "NULL" ? "" : [$a_net getName]}]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    }
  }
  puts $out "[$net getName]\t$driver\t$input"
}
close $out
