# Tile global placement, timing-driven, with the scan flops in
source [file join [file dirname [info script]] .. common.tcl]

load_stage 3_scan_swap

# band keep-outs, lowest rows first
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
if {$band_port_rows_top > 0} {
  create_blockage -soft -region [list $core_left $core_bottom $core_right $band_port_rows_top]
}
set strap_keepouts 0
if {$band_strap_keepout_top > 0} {
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        create_blockage -soft -region [list [expr {[microns [$box xMin]] - $band_strap_keepout_margin}] \
          $core_bottom [expr {[microns [$box xMax]] + $band_strap_keepout_margin}] $band_strap_keepout_top]
        incr strap_keepouts
      }
    }
  }
}
puts [format "place: port rows kept free up to %.2f um, %d M5 straps kept free up to %.2f um" \
  $band_port_rows_top $strap_keepouts $band_strap_keepout_top]

global_placement -timing_driven -density $place_density

set figures [report_stage_timing 4_place]
puts "place: [format {wns %.1f ps, tns %.1f ps, hold %.1f ps} {*}[dict values $figures]]"
report_placement_groups 4_place $placement_groups($design)
write_metrics 4_place $figures
save_stage 4_place
