# Tile floorplan: outline, rows, taps, pins and the reserved M6 band
source [file join [file dirname [info script]] .. common.tcl]

read_technology SS
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_wire_values

# scan flop growth
set scan_flops 0
set scan_growth 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }
  incr scan_flops
  set growth [expr {[$scan_master getWidth] - [$master getWidth]}]
  set scan_growth [expr {$scan_growth + [microns $growth] * [microns [$master getHeight]]}]
}

# core from the netlist's area
set synth_area [cell_area]
set placed_area [expr {$synth_area + $scan_growth}]
set core_width [expr {sqrt($placed_area / $utilization($design) * $aspect($design))}]
set core_height [expr {$core_width / $aspect($design)}]

# The die is snapped to 0.432 um in x (sites and the M3 and M5 tracks) and to
# two rows in y, so that every tile copy, mirrored or not, keeps the top's
# rows and its vertical pin tracks.
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "floorplan: %d cells, %.1f um2 synthesized, %d scan flops add %.1f um2" \
  [llength [get_cells *]] $synth_area $scan_flops $scan_growth]
puts [format "floorplan: core %.3f x %.3f um wanted, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $placed_area / $core_area}]]

# taps and routing layers
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set_routing_layers -signal $min_routing_layer-$max_routing_layer($design)

# Reserved M6 band over the southern third, for the top's row-bus trunks. The
# tile must leave it empty, so a hard M6 blockage covers it.
set m6 [[ord::get_db_tech] findLayer M6]
set band_top [snap_down [expr {$die_height / 3}] [microns [$m6 getPitch]]]
odb::dbObstruction_create [block] $m6 0 0 [dbu $die_width] [dbu $band_top]
puts [format "floorplan: reserved M6 band 0 to %.3f um" $band_top]

# Row-bus and stream pins are spread evenly in their order on M3, which holds
# no straps. Source s takes the s-th eighth of the south (spine) edge, source 0
# at the west end, and the ingress and egress streams the west and east halves
# of the north edge.
proc spread_pins {names edge from to} {
  global die_width die_height core_margin
  set span [expr {$die_width - 2 * $core_margin}]
  set x1 [expr {$core_margin + $from * $span}]
  set step [expr {($to - $from) * $span / [llength $names]}]
  set y [expr {$edge eq "top" ? $die_height : 0}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer M3 -location [list [expr {$x1 + ($index + 0.5) * $step}] $y] \
      -force_to_die_boundary
    incr index
  }
}

set sources 8
set flit_width [expr {[llength [ports_matching {^rb_in_flit\[}]] / $sources}]
set dest_width [expr {[llength [ports_matching {^rb_in_dest\[}]] / $sources}]
for {set source 0} {$source < $sources} {incr source} {
  set names [list "rb_in_valid\[$source\]"]
  for {set bit 0} {$bit < $dest_width} {incr bit} {
    lappend names "rb_in_dest\[[expr {$source * $dest_width + $bit}]\]"
  }
  for {set bit 0} {$bit < $flit_width} {incr bit} {
    lappend names "rb_in_flit\[[expr {$source * $flit_width + $bit}]\]"
  }
  lappend names "credit_in\[$source\]" "credit_out\[$source\]"
  spread_pins $names bottom [expr {$source / 8.0}] [expr {($source + 1) / 8.0}]
}
spread_pins [ports_matching {^s_axis_}] top 0 0.5
spread_pins [ports_matching {^m_axis_}] top 0.5 1

# The other south pins go on M5, where place_pins keeps them off the tracks
# taken above and orders each group within its span.
proc south_span {from to} {
  global die_width
  return [format "bottom:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}

proc pin_group {names region} {
  set_io_pin_constraint -pin_names $names -region $region
  set_io_pin_constraint -group -order -pin_names $names
}

# own row bus out to the repeater, in the middle half
set names [concat [ports_matching {^rb_out_valid$}] [ports_matching {^rb_out_dest}] \
  [ports_matching {^rb_out_flit}]]
pin_group $names [south_span 0.25 0.75]

# control and status next to the clock
set names [concat [ports_matching {^(rst_n|port_id|cfg_port_enable)}] \
  [ports_matching {^(stat_|tile_idle|scan_en)}]]
pin_group $names [south_span 0.375 0.625]
set_io_pin_constraint -pin_names clk -region [south_span 0.49 0.51]

# Chain k is stitched in the k-th quarter of the tile, so its ends are there.
for {set chain 0} {$chain < $scan_chains($design)} {incr chain} {
  pin_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    [south_span [expr {double($chain) / $scan_chains($design)}] \
      [expr {double($chain + 1) / $scan_chains($design)}]]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers M5 \
  -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

write_metrics 1_floorplan [list scan_flops $scan_flops band_top_um [format %.3f $band_top]]
save_stage 1_floorplan
