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
# Each bump column has an M9 pair under it, centred on the column, and three
# more pairs stand between two columns.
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
set m9_pitch [expr {$bump_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_pitch -offset [expr {fmod($m9_offset, $m9_pitch)}] -extend_to_boundary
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

# Spine stacks. pdngen joins every rail to each M7 strap of its net by a stack
# from M2 to M7, and under the strap pairs these stacks took a quarter of the
# spine's M4 and M6 tracks, which its east-west wires need. In the spine every
# rail keeps the V2 cuts of its stack, an M3 strap under each M7 strap ties
# them together, and the rest of a stack stays only every spine_stack_pitch
# along the strap, one net's stacks halfway between the other's. The edge
# strips and the channel rows keep a stack on every rail, since they are fed
# from their ends. The pitch is derived in the specification, section Power
# grid. The rails within spine_edge_zone of the tiles keep whole stacks too.
# The drivers of the tiles' inputs sit there, and at line rate those rows
# draw 4.6 uA per um2 where the spine is densest, against 3.3 between them.
set die [[block] getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
}
set rails_per_stack [expr {max(1, round($spine_stack_pitch / (2 * $row_height)))}]
set edge_zone [dbu $spine_edge_zone]
set removed_cuts 0
set spine_m3_straps 0
set net_index 0
foreach net_name {VDD VSS} {
  set swires [[[block] findNet $net_name] getSWires]
  set swire_of_net [lindex $swires 0]
  set swire_boxes {}
  foreach swire $swires {
    lappend swire_boxes {*}[$swire getWires]
  }
  set m7_straps {}
  foreach swire_box $swire_boxes {
    if {![$swire_box isVia] && [[$swire_box getTechLayer] getName] eq "M7"} {
      lappend m7_straps [list [$swire_box xMin] [$swire_box xMax]]
    }
  }
  set m7_straps [lsort -integer -index 0 $m7_straps]

  # stack pieces and pads in the spine, by rail (y) and M7 strap (column)
  set stacks {}
  set fills {}
  set rails {}
  foreach swire_box $swire_boxes {
    set centre_y [expr {([$swire_box yMin] + [$swire_box yMax]) / 2}]
    if {$centre_y <= $spine_bottom || $centre_y >= $spine_top} {
      continue
    }
    set centre_x [expr {([$swire_box xMin] + [$swire_box xMax]) / 2}]
    set column -1
    for {set index 0} {$index < [llength $m7_straps]} {incr index} {
      lassign [lindex $m7_straps $index] strap_left strap_right
      if {$centre_x > $strap_left && $centre_x < $strap_right} {
        set column $index
      }
    }
    if {$column < 0} {
      continue
    }
    if {[$swire_box isVia]} {
      set via [$swire_box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom in {M2 M3 M4 M5 M6}} {
        lappend stacks [list $bottom $swire_box $centre_y $column]
        lappend rails $centre_y
      }
    } elseif {[$swire_box getWireShapeType] eq "DRCFILL"} {
      lappend fills [list DRCFILL $swire_box $centre_y $column]
    }
  }

  # Rails of this net, bottom up. Every rails_per_stack-th one keeps its
  # whole stack, VSS offset by half that count. A strap may keep its stacks
  # spine_stack_stagger rails above those of its western neighbour.
  set rails [lsort -integer -unique $rails]
  set offset [expr {$net_index * $rails_per_stack / 2}]
  set straps [dict create]
  foreach piece [concat $stacks $fills] {
    lassign $piece bottom swire_box centre_y column
    set rail [lsearch -sorted -integer $rails $centre_y]
    if {$rail < 0} {
      error "pdn: a pad at y [microns $centre_y] has no stack"
    }
    set next_to_tiles [expr {$centre_y < $spine_bottom + $edge_zone || $centre_y > $spine_top - $edge_zone}]
    set keep [expr {($rail + $column * $spine_stack_stagger) % $rails_per_stack == $offset || $next_to_tiles}]
    if {$bottom eq "M2"} {
      dict lappend straps $column [list [$swire_box xMin] [$swire_box yMin] [$swire_box xMax] [$swire_box yMax]]
    } elseif {!$keep} {
      odb::dbSBox_destroy $swire_box
      incr removed_cuts
    }
  }

  # one M3 strap over the V2 cuts under each M7 strap
  set m3 [[ord::get_db_tech] findLayer M3]
  if {$rails_per_stack == 1} {
    set straps {}
  }
  dict for {column boxes} $straps {
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    odb::dbSBox_create $swire_of_net $m3 $x1 $y1 $x2 $y2 STRIPE
    incr spine_m3_straps

    # The strap takes the M3 above the cells under it, which then reach
    # their pins on M2 alone, and gates packed there shorted on M2. Global
    # placement keeps the strap's width clear.
    if {$spine_strap_keepout} {
      create_blockage -soft -region [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    }
  }
  incr net_index
}
puts "pdn: spine stacks every $rails_per_stack rails, $removed_cuts stack shapes removed, $spine_m3_straps M3 straps"

# The channels' M3 pairs cross the spine too, and take the M3 above the
# spine's cells there in the same way.
set channel_keepouts 0
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach swire_box [$swire getWires] {
      if {$spine_strap_keepout && ![$swire_box isVia] && [[$swire_box getTechLayer] getName] eq "M3"
          && [$swire_box yMin] < $spine_bottom && [$swire_box yMax] > $spine_top} {
        create_blockage -soft -region [list [microns [$swire_box xMin]] [microns $spine_bottom] \
          [microns [$swire_box xMax]] [microns $spine_top]]
        incr channel_keepouts
      }
    }
  }
}
puts "pdn: $channel_keepouts channel M3 straps kept clear in the spine"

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
