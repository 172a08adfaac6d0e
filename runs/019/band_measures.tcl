# First global route of a placed tile (6_cts) with parts of the band's supply
# or its M6 blockage taken out, which is no design but a measure of what
# they cost. MEASURE is none, band_stacks (the stacks under the band pairs),
# stock_stacks (those under the stock pairs, inside the band), all_stacks or
# m6_blockage. Run from the project's root with RESULTS_DIR on a copy.
source flow/backend.tcl

load_corners 6_cts
set measure $::env(MEASURE)
if {$measure ni {none band_stacks stock_stacks all_stacks m6_blockage}} {
  error "unknown measure $measure"
}

set band_top 0
foreach obstruction [[block] getObstructions] {
  set band_top [expr {max($band_top, [microns [[$obstruction getBBox] yMax]])}]
}

# band pairs are the wide M5 straps
set band_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [microns [$box getDX]] > $m5_strap_width} {
        lappend band_straps [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
}

set removed 0
if {$measure eq "m6_blockage"} {
  foreach obstruction [[block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
} elseif {$measure ne "none"} {
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [microns [$box yMax]] > $band_top} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[string match via1_* [$via getName]]} {
          continue
        }
        set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        set under_band_pair 0
        foreach strap $band_straps {
          if {$centre > [lindex $strap 0] && $centre < [lindex $strap 1]} {
            set under_band_pair 1
          }
        }
        if {($measure eq "band_stacks" && !$under_band_pair) || ($measure eq "stock_stacks" && $under_band_pair)} {
          continue
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "measure $measure: $removed shapes removed, band top $band_top um"

set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($design) $route_adjustment
global_route -verbose -allow_congestion -guide_file $reports_dir/measure_$measure.guide \
  -congestion_report_file $reports_dir/measure_$measure.rpt
