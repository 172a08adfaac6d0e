# Top power grid: spine rails, M7 to M9 straps, the tiles' M6 pins, bump feeds
source [file join [file dirname [info script]] .. common.tcl]

load_stage 1_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Bumps sit at bump_pitch in both directions, VDD and VSS alternating, with
# the first column and row half a pitch in from the die's lower left corner.
# Each bump column has an M9 pair under it, centred on the column.
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set pair_width [expr {2 * $m9_strap_width + $m9_strap_spacing}]
set m9_offset [expr {$bump_pitch / 2 - $pair_width / 2 - $core_left}]

define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $bump_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}

# No M7 strap falls in a channel, so the rails of the channel and side rows
# are joined to those of the spine and the edge strips by an M3 pair down
# the middle of each gap between tiles, one tile pitch apart.
set tile_master ""
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_master [$inst getMaster]
    break
  }
}
set tile_pitch [expr {[microns [$tile_master getWidth]] + $channel_width($design)}]
set m3_pair_width [expr {2 * $m3_strap_width + $m3_strap_spacing}]
set m3_offset [expr {$die_margin($design) - $channel_width($design) / 2 - $core_left - $m3_pair_width / 2}]
add_pdn_stripe -grid top -layer M3 -width $m3_strap_width -spacing $m3_strap_spacing \
  -pitch $tile_pitch -offset $m3_offset
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M7 M8}

# Cut pitches for the kit's via spacing: V8 needs 0.114, and V6 0.078, both
# to the tiles and in the spine's stacks from M2, where pdngen's own pitch
# of 0.066 left 14,503 V6 cuts too close at sign-off.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The tiles' M6 straps are their supply pins, joined by the M7 straps above.
define_pdn_grid -name tiles -macro -cells xbar_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen

check_power_grid -net VDD -floorplanning -error_file $reports_dir/2_pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $reports_dir/2_pdn_VSS.rpt

# Bump feed points: the middle of each bump on the M9 strap of its net.
set die [[block] getDieArea]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list $net_name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
    }
  }
}
set feeds [open $reports_dir/2_pdn_bumps.txt w]
set bumps 0
for {set column 0} {($column + 0.5) * $bump_pitch < [microns [$die xMax]]} {incr column} {
  set x [expr {($column + 0.5) * $bump_pitch}]
  for {set row 0} {($row + 0.5) * $bump_pitch < [microns [$die yMax]]} {incr row} {
    set y [expr {($row + 0.5) * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set nearest ""
    foreach strap $straps {
      lassign $strap strap_net strap_x
      if {$strap_net eq $net_name && ($nearest eq "" || abs($strap_x - $x) < abs($nearest - $x))} {
        set nearest $strap_x
      }
    }
    if {$nearest eq "" || abs($nearest - $x) > $pair_width} {
      error "no $net_name M9 strap under the bump at $x $y"
    }
    puts $feeds [format "%s M9 %.3f %.3f" $net_name $nearest $y]
    incr bumps
  }
}
close $feeds
puts "pdn: $bumps bump feed points"

save_stage 2_pdn
