# Top floorplan: two rows of four tiles about the spine, pins by side
source [file join [file dirname [info script]] .. common.tcl]

read_technology SS
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_wire_values

# tiles, in port order
set tiles {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
      error "block [$inst getName] is not a port tile"
    }
    lappend tiles [list $port $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  error "[llength $tiles] port tiles, not 8"
}
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# Spine height from the wires that run east to west in it on M4 and M6: two
# sources' row buses, every tile's credits, events, reset and scan ends, the
# configuration bus that all tiles share, and the clock trunk at double width
# and spacing (three tracks). The other six row buses run over the tiles'
# reserved bands.
set pin_names [lmap mterm [$tile_master getMTerms] {$mterm getName}]
set row_bus_width [llength [lsearch -all -regexp $pin_names {^rb_out_}]]
set own_wires [llength [lsearch -all -regexp $pin_names {^(credit_out|stat_|tile_idle|rst_n|scan_in|scan_out)}]]
set shared_wires [llength [lsearch -all -regexp $pin_names {^cfg_port_enable}]]
set spine_wires [expr {2 * $row_bus_width + [llength $tiles] * $own_wires + $shared_wires + 3}]
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set spine_height [expr {$spine_wires / ($tracks_per_um * $spine_track_use($design))}]

# The spine also holds the top's own cells, at 40% over its length, with the
# tile halos on both sides.
set logic_area [cell_area]
set margin $die_margin($design)
set channel $channel_width($design)
set die_width [expr {2 * $margin + 4 * $tile_width + 3 * $channel}]
set logic_height [expr {$logic_area / ($die_width * 0.4) + 2 * $tile_halo}]
set spine_height [expr {ceil(max($spine_height, $logic_height) / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {2 * $margin + 2 * $tile_height + $spine_height}]
puts [format "floorplan: %d spine wires need %.2f um, %.0f um2 of cells need %.2f um, spine %.2f um" \
  $spine_wires [expr {$spine_wires / ($tracks_per_um * $spine_track_use($design))}] \
  $logic_area $logic_height $spine_height]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $die_width $die_height]

# The margins outside the tiles' stream edges keep a strip of rows for the
# gate that holds s_axis_tready low while a tile is stopped, so that it sits
# next to its port instead of a tile's height away in the spine.
set spine_bottom [expr {$margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Tiles: upper row as drawn, lower row mirrored about x, so that every spine
# edge faces the spine. Ports 0 to 3 are the upper row from west to east.
foreach entry $tiles {
  lassign $entry port inst
  set column [expr {$port % 4}]
  set x [expr {$margin + $column * ($tile_width + $channel)}]
  if {$port < 4} {
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $spine_top]
  } else {
    $inst setOrient MX
    $inst setLocation [dbu $x] [dbu $margin]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: port %d tile at %.3f %.3f to %.3f %.3f, %s" $port \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}

# Rows run through the channels and beside the outer tiles too, cut at the
# tile halos, so that every height of the core has a row and the fillers
# keep the wells and rails whole from strip to spine. They get taps like any
# other row. Soft blockages keep global placement out of them, so the top's
# cells go in the spine and the edge strips; a hard one would also bar the
# taps and fillers that belong there.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $channel_row_min_width
set_routing_layers -signal $min_routing_layer-$max_routing_layer($design)

set tile_rows [list [list $margin $spine_bottom] [list $spine_top [expr {$die_height - $margin}]]]
set channels [list [list 0 $margin]]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$margin + ($column + 1) * $tile_width + $column * $channel}]
  lappend channels [list $x [expr {$x + $channel}]]
}
lappend channels [list [expr {$die_width - $margin}] $die_width]
foreach span $channels {
  lassign $span x1 x2
  foreach rows $tile_rows {
    lassign $rows y1 y2
    create_blockage -soft -region [list $x1 $y1 $x2 $y2]
  }
}
puts "floorplan: [expr {2 * [llength $channels]}] channel and side blockages"

# Layers over the tiles: M1 to M5 belong to the tiles, and M6 too outside
# their reserved bands, where the top runs row-bus trunks. The blockages stop
# 0.2 um inside the tile edges, where the tiles' pins are reached.
set tech [ord::get_db_tech]
foreach entry $tiles {
  lassign $entry port inst
  set box [$inst getBBox]
  set inset [dbu 0.2]
  set x1 [expr {[$box xMin] + $inset}]
  set x2 [expr {[$box xMax] - $inset}]
  set y1 [expr {[$box yMin] + $inset}]
  set y2 [expr {[$box yMax] - $inset}]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create [block] [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  set band [dbu [snap_down [expr {$tile_height / 3}] 0.064]]
  if {$port < 4} {
    odb::dbObstruction_create [block] [$tech findLayer M6] $x1 [expr {[$box yMin] + $band}] $x2 $y2
  } else {
    odb::dbObstruction_create [block] [$tech findLayer M6] $x1 $y1 $x2 [expr {[$box yMax] - $band}]
  }
}

# Stream pins on the die edge straight outside the tile pin that they meet.
set die [[block] getDieArea]
set widths {tdata 64 tkeep 8 tdest 3}
set placed 0
foreach name [ports_matching {^(s|m)_axis_}] {
  regexp {^((s|m)_axis_(\w+))\[(\d+)\]$} $name -> base side field index
  set width [expr {[dict exists $widths $field] ? [dict get $widths $field] : 1}]
  set port [expr {$index / $width}]
  set pin [expr {$width > 1 ? "$base\[[expr {$index % $width}]\]" : $base}]
  set iterm [[lindex $tiles $port 1] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no tile pin $pin for $name"
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {$port < 4 ? [microns [$die yMax]] : 0}]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
  incr placed
}
puts "floorplan: $placed stream pins above their tile pins"

# The edge strips are blocked but for a window at each s_axis_tready pin,
# which holds the gate that drives the port and nothing else. Open strips
# drew spine cells across the tiles when the spine's west end filled up, and
# an open window did not keep the gate.
set window 4.32
foreach edge {bottom top} {
  if {$edge eq "bottom"} {
    set y1 0
    set y2 $margin
  } else {
    set y1 [expr {$die_height - $margin}]
    set y2 $die_height
  }
  set windows {}
  foreach name [ports_matching {^s_axis_tready\[}] {
    set bterm [[block] findBTerm $name]
    set box [$bterm getBBox]
    if {($edge eq "top") != ([microns [$box yMin]] > $die_height / 2)} {
      continue
    }
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend windows $centre
    set region [odb::dbRegion_create [block] ready_$name]
    odb::dbBox_create $region [dbu [expr {$centre - $window / 2}]] [dbu $y1] \
      [dbu [expr {$centre + $window / 2}]] [dbu $y2]
    set group [odb::dbGroup_create $region ready_$name]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        $group addInst [$iterm getInst]
      }
    }
  }
  set x 0
  foreach centre [lsort -real $windows] {
    create_blockage -region [list $x $y1 [expr {$centre - $window / 2}] $y2]
    set x [expr {$centre + $window / 2}]
  }
  create_blockage -region [list $x $y1 $die_width $y2]
}

# clocks, resets and AXI4-Lite west, scan east, both at the spine
set spine_span [format "%.3f-%.3f" [expr {$spine_bottom + $tile_halo}] [expr {$spine_top - $tile_halo}]]
set_io_pin_constraint -pin_names [ports_matching {^(clk|axil_clk|rst_n|axil_rst_n|s_axil_)}] \
  -region left:$spine_span
set_io_pin_constraint -pin_names [ports_matching {^scan_}] -region right:$spine_span
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks

write_metrics 1_floorplan [list spine_wires $spine_wires spine_um [format %.3f $spine_height]]
save_stage 1_floorplan
