# Row-bus routing plan of the top

# Sources whose trunks run over each tile row's reserved band, and those that
# stay in the spine. The split is derived in the specification, section
# Row-bus tracks.
set row_bus_plan [flow_setting ROW_BUS_PLAN {upper {0 1 3} lower {4 5 6} spine {2 7}}]
set row_bus_steering [flow_setting ROW_BUS_STEERING 1]
set row_bus_layers(upper) [flow_setting ROW_BUS_BAND_LAYERS M5-M7]
set row_bus_layers(lower) $row_bus_layers(upper)
set row_bus_layers(spine) M2-M5

# A net of a source's tree that spans less than row_bus_local from east to
# west runs across the spine, such as a buffer's to the two tiles beside
# it, and keeps every layer. So does one of up to row_bus_trunk that
# reaches no tile, such as a flop's own net to the first inverters.
set row_bus_local 10.0
set row_bus_trunk [flow_setting ROW_BUS_TRUNK 40.0]

# Capacity of M6 and M7. A band is 317 tracks for three sources' 252
# wires, so the reserve that other layers keep would leave too few. Three
# quarters of the spine's M6 are kept from trunks: closed whole, the spine's
# M2 and M4 overflowed (trials 019c and 022a-s10). How many gcells overflow
# swings with small changes elsewhere. On the layout of trial 022a a quarter
# open overflowed 3,136 gcells of the spine's M6 by a track, all with free
# tracks, 30% open none and 35% open 2,759. M7 carries only drops, risers
# and straps, and with the usual reserve the gcells at the tiles' pin edges
# overflowed.
set band_m6_adjustment [flow_setting BAND_M6_ADJUSTMENT 0.1]
set spine_m6_adjustment [flow_setting SPINE_M6_ADJUSTMENT 0.75]
set m7_adjustment [flow_setting M7_ADJUSTMENT 0.05]

# Rounds of every global route of the top. With its early end, the first
# route stopped at 2,614 overflowed gcells where the same route after
# repair, given more rounds, reached 1 (trial 019o).
set route_iterations [flow_setting ROUTE_ITERATIONS 100]

# Spine and bands from the tiles' placement: the spine lies between the rows,
# and each band is the third of a tile next to it.
proc row_bus_regions {} {
  set spine_low ""
  set spine_high ""
  set tile_height 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "xbar_tile"} {
      continue
    }
    set box [$inst getBBox]
    set tile_height [expr {[$box yMax] - [$box yMin]}]
    if {[$inst getOrient] eq "MX"} {
      if {$spine_low eq "" || [$box yMax] > $spine_low} {
        set spine_low [$box yMax]
      }
    } elseif {$spine_high eq "" || [$box yMin] < $spine_high} {
      set spine_high [$box yMin]
    }
  }
  if {$spine_low eq "" || $spine_high eq ""} {
    error "row bus: no tile rows found"
  }
  set band [dbu [snap_down [expr {[microns $tile_height] / 3}] 0.064]]
  set die [[block] getDieArea]
  return [dict create \
    spine [list [$die xMin] $spine_low [$die xMax] $spine_high] \
    upper [list [$die xMin] $spine_high [$die xMax] [expr {$spine_high + $band}]] \
    lower [list [$die xMin] [expr {$spine_low - $band}] [$die xMax] $spine_low]]
}

# Nets of one source's row-bus tree, from its repeater flops through the
# buffers and inverters in front of the tiles' rb_in pins
proc row_bus_nets {source} {
  global row_bus_local row_bus_trunk
  set pending {}
  foreach inst [[block] getInsts] {
    if {[regexp "^g_rep\\\\?\\\[$source\\\\?\\\]\\.u_repeater\\." [$inst getName]]
        && [[$inst getMaster] getType] eq "CORE"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  set nets {}
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set xs {}
    set tile_pins 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend xs [lindex [$inst getLocation] 0]
      if {[$master getName] eq "xbar_tile"} {
        incr tile_pins
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    if {$span > $row_bus_trunk || ($tile_pins && $span > $row_bus_local)} {
      lappend nets $net
    }
  }
  return $nets
}

# The row-bus nets by part of the plan, also written out for the wire count
# of the run records
proc row_bus_parts {file} {
  global row_bus_plan
  set plan [dict create]
  set out [open $file w]
  foreach {part sources} $row_bus_plan {
    set nets {}
    foreach source $sources {
      set found [row_bus_nets $source]
      if {![llength $found]} {
        error "row bus: no nets of source $source"
      }
      foreach net $found {
        puts $out "[$net getName]\t$source\t$part"
      }
      lappend nets {*}$found
    }
    dict set plan $part $nets
  }
  close $out
  return $plan
}

# The capacity that keeps the row buses to the plan: the spine's M6 is
# partly closed to trunks, apart from the clk trunk's rows, so that the
# band sources, which keep off M2 and M4, take their band.
proc plan_row_bus_routes {table} {
  global row_bus_steering band_m6_adjustment spine_m6_adjustment m7_adjustment
  set plan [row_bus_parts $table]
  if {!$row_bus_steering} {
    return {}
  }
  set regions [row_bus_regions]
  lassign [dict get $regions spine] x1 y1 x2 y2
  set trunk_y ""
  foreach net [[block] getNets] {
    if {[string match clk_trunk* [$net getName]]} {
      set trunk_y [lindex [[[lindex [$net getITerms] 0] getInst] getLocation] 1]
    }
  }
  set_global_routing_layer_adjustment M6 $band_m6_adjustment
  set_global_routing_layer_adjustment M7 $m7_adjustment
  if {$trunk_y eq ""} {
    set rows [list [list $y1 $y2]]
  } else {
    set gap [dbu 1.2]
    set rows [list [list $y1 [expr {$trunk_y - $gap}]] [list [expr {$trunk_y + $gap}] $y2]]
  }
  foreach row $rows {
    lassign $row low high
    set_global_routing_region_adjustment [list [microns $x1] [microns $low] [microns $x2] [microns $high]] \
      -layer M6 -adjustment $spine_m6_adjustment
  }
  return $plan
}

# Pins of the band sources' nets, for their guides: each pin's centre and
# its lowest layer
proc write_row_bus_pins {plan file} {
  set tech [[block] getTech]
  set out [open $file w]
  foreach part {upper lower} {
    foreach net [dict get $plan $part] {
      foreach iterm [$net getITerms] {
        set lowest 0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > 0 && ($lowest == 0 || $level < $lowest)} {
              set lowest $level
            }
          }
        }
        if {$lowest == 0} {
          error "row bus: no pin shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set box [$iterm getBBox]
        puts $out [format "%s %s %d %d %s" [$net getName] $part \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          [[$tech findRoutingLayer $lowest] getName]]
      }
    }
  }
  close $out
}

# Guides of the band sources' nets drawn from the plan, in place of the
# global route's (ROW_BUS_GUIDES=0 keeps the global route's). The global
# route takes their layers only as a preference: with the spine's M6 closed
# whole, their spine stretches went to M2 and M4 (trial 025e).
set row_bus_guide_script [file join [file dirname [info script]] row_bus_guides.py]
proc plan_row_bus_guides {plan guides} {
  global row_bus_guide_script spine_m6_adjustment
  set regions [row_bus_regions]
  set pins [file rootname $guides]_pins.txt
  set planned [file rootname $guides]_planned.guide
  write_row_bus_pins $plan $pins

  # M7 straps, whose tracks the risers can't take
  set straps [file rootname $guides]_straps.txt
  set out [open $straps w]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
          puts $out "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  close $out

  # gcells, tracks and bands in database units
  set grid [[block] getGCellGrid]
  set columns [$grid getGridX]
  set gcell [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set tracks {}
  foreach layer {M5 M6 M7} {
    set grid [[block] findTrackGrid [[[block] getTech] findLayer $layer]]
    if {$layer eq "M6"} {
      lassign [$grid getGridPatternY 0] origin count pitch
    } else {
      lassign [$grid getGridPatternX 0] origin count pitch
    }
    lappend tracks $layer $origin $pitch
  }
  set bands {}
  foreach part {upper lower} {
    lappend bands $part [lindex [dict get $regions $part] 1] [lindex [dict get $regions $part] 3]
  }
  puts [exec python3 $row_bus_guide_script --guides $guides --pins $pins --straps $straps \
    --bands $bands --gcell $gcell --tracks $tracks \
    --spine-m6-share [expr {1 - $spine_m6_adjustment}] --out $planned]
  read_guides $planned
}
