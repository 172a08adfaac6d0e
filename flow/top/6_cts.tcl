# Top clock tree: the clk trunk to the spine midpoint, the tree below it
# balanced with the tiles' own latency, and axil_clk matched to clk
source [file join [file dirname [info script]] .. backend.tcl]

load_corners 5_scan_stitch 0
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)
detailed_placement

# The edge strips were blocked for global placement, to keep spine cells out
# of them. Sign-off wants a buffer between every stream port and the tile
# pin behind it, and these buffers belong in the strips, so the blockages go
# now that nothing is placed globally any more.
set die [[block] getDieArea]
set margin [dbu $die_margin($design)]
set strip_blockages 0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] <= $margin || [$box yMin] >= [$die yMax] - $margin} {
    odb::dbBlockage_destroy $blockage
    incr strip_blockages
  }
}
puts "cts: $strip_blockages edge strip blockages removed"

# The scan_en tree was held as built through placement. Repair may now
# buffer it, since its leaves to the root gates in the spine broke the slew
# limit at sign-off while it stayed untouched.
foreach net [[block] getNets] {
  if {[string match scan_en* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [[block] getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_limits
detailed_placement

# clk trunk: a buffer at the port and one at the spine midpoint, with the
# wire between them on M6 at double spacing. The kit's width table allows
# 0.032 um and then 0.16 um on M6, so double width can't be drawn, and the
# trunk at 0.16 um broke spacing to the supply straps in 59 places.
set port_box [[[block] findBTerm clk] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set mid_x [expr {[microns [$die xMax]] / 2}]
set trunk_end [insert_buffer -net clk -buffer_cell $trunk_buffer -location [list $mid_x $port_y] \
  -buffer_name clk_trunk_end -net_name clk_spine]
set trunk_start [insert_buffer -net clk -buffer_cell $trunk_buffer \
  -location [list [expr {$port_x + $trunk_port_gap}] $port_y] -buffer_name clk_trunk_start -net_name clk_trunk]
set trunk_end [[block] findInst [get_full_name $trunk_end]]
set trunk_start [[block] findInst [get_full_name $trunk_start]]
set trunk_net [[$trunk_start findITerm Y] getNet]
foreach inst [list $trunk_start $trunk_end] {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets [$trunk_net getName]]
create_ndr -name clock_trunk -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
if {[info exists ::env(TRUNK_HOOK)]} {
  source $::env(TRUNK_HOOK)
}
detailed_placement

# The tree from the midpoint reaches the root gates, the spine registers and
# the tiles, whose pins it drives early by the latency in their models.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
foreach inst [list $trunk_start $trunk_end] {
  if {[[block] findInst [$inst getName]] eq "NULL"} {
    error "the tree builder removed the trunk buffer [$inst getName]"
  }
}

# The enable register of each root gate is clocked from the same net as its
# gate, well ahead of the spine registers, so that the enable has its whole
# cycle into the gate, and it moves next to the gate.
set moved_enables 0
set enable_registers {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set source ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    set driver $source
  }
  if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
    error "no enable register behind [$inst getName]"
  }
  set clock_pin [$driver findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$inst findITerm CLK] getNet]

  # Placement left the register among the idle logic near the spine's
  # middle, and the gate's clock net then reached it there too slowly.
  set gate_box [$inst getBBox]
  $driver setLocation [$gate_box xMin] [$gate_box yMin]
  $driver setPlacementStatus PLACED
  lappend enable_registers $driver
  incr moved_enables
}
puts "cts: $moved_enables enable registers on their gates' clock"

# A leaf net of the tree feeds four root gates across half the spine, and
# the enable registers at its far ends broke the clock slew limit at TT
# (72 ps against 60). A buffer beside each register drives its clock pin.
# A second buffer in series clocks the register later (ENABLE_CLOCK_DELAY=0
# leaves it out). The input from s_axis_tvalid into it was the top's worst path at
# sign-off (+77.0 ps at SS in release 1.2, +140.1 ps in trial 022e), while
# every path that the register launches had more than 100 ps to spare at SS
# and only gains hold at FF.
set enable_clock_delay [flow_setting ENABLE_CLOCK_DELAY 1]
foreach register $enable_registers {
  set box [$register getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  set buffer [insert_buffer -load_pins [get_pins [$register getName]/CLK] -buffer_cell [lindex $clock_buffers 0] \
    -location $location -buffer_name enable_clock -net_name enable_clock]
  puts "cts: [get_full_name $buffer] clocks [$register getName]"
  if {$enable_clock_delay} {
    set delay [insert_buffer -load_pins [get_pins [$register getName]/CLK] -buffer_cell [lindex $clock_buffers 0] \
      -location $location -buffer_name enable_clock_delay -net_name enable_clock_delay]
    puts "cts: [get_full_name $delay] delays the clock of [$register getName]"
  }
}

# Port budgets now count from the mean arrival at the registers, picked
# with the wires estimated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# axil_clk reaches its registers long before clk, which waits for the tiles'
# own trees. A chain of buffers at its port closes the gap, taken over the
# slow and the fast corner, to within one buffer.
set port_box [[[block] findBTerm axil_clk] getBBox]
set axil_x [expr {[microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] + $trunk_port_gap}]
set axil_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
proc clock_gap {} {
  global timing_corners
  set gap 0.0
  foreach corner $timing_corners {
    set gap [expr {$gap + [mean_clock_arrival clk $corner] - [mean_clock_arrival axil_clk $corner]}]
  }
  return [expr {$gap / [llength $timing_corners]}]
}
set gap [clock_gap]
set delay_buffers 0
while {$gap > $clock_match / 2} {
  insert_buffer -net [[[block] findBTerm axil_clk] getNet] -buffer_cell $delay_buffer \
    -location [list $axil_x $axil_y] -buffer_name axil_clk_delay -net_name axil_clk_delay
  incr delay_buffers
  estimate_parasitics -placement
  set last_gap $gap
  set gap [clock_gap]
  if {$gap >= $last_gap} {
    error "a delay buffer on axil_clk did not close the gap ($last_gap ps)"
  }
}
puts [format "cts: axil_clk after %d delay buffers, %.1f ps before clk" $delay_buffers $gap]
detailed_placement

# The gates that hold s_axis_tready low take their enable from registers on
# the ungated trunk, whose clock runs up to 140 ps ahead of the block's mean
# arrival at FF, from which the port's hold budget counts. Hold repair put
# the delay that this needs behind the gate, where the tile's s_axis_tready
# carried it as well and lost up to 60 ps of setup (run 017). It goes on the
# enable's own input of the gate here, a delay cell at a time, until that
# path holds 20 ps beyond the hold margin, and the nets behind the gate are
# kept from repair.
set ready_delay_cell HB4xp67_ASAP7_75t_R
set ready_hold_aim [expr {$hold_margin + 20}]
proc first_driver {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}
set ready_delays 0
foreach name [ports_matching {^s_axis_tready\[}] {
  set port [[block] findBTerm $name]
  set gate ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set output_nets [list [$port getNet]]
  if {$gate ne "" && [regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
    set gate [first_driver [$gate findITerm A]]
  }
  set enable_pin ""
  if {$gate ne ""} {
    foreach iterm [$gate getITerms] {
      set source [expr {[$iterm isInputSignal] ? [first_driver $iterm] : ""}]
      if {$source ne "" && [string match {*u_idle_ctrl.clock_enable*} [$source getName]]} {
        set enable_pin [get_pins "[$gate getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {$enable_pin eq ""} {
    error "no enable input found on the gate of $name"
  }

  # Later hold repair finds no room behind the gate either.
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend output_nets [$iterm getNet]
    }
  }
  foreach net [lsort -unique $output_nets] {
    $net setDoNotTouch 1
  }
  for {set cells 0} {$cells < 3} {incr cells} {
    estimate_parasitics -placement
    set path [find_timing_paths -path_delay min -through $enable_pin -to [get_ports $name] -corner FF]
    if {[get_property $path slack] >= $ready_hold_aim} {
      break
    }
    insert_buffer -load_pins $enable_pin -buffer_cell $ready_delay_cell -buffer_name ready_delay \
      -net_name ready_delay
    incr ready_delays
  }
}
puts "cts: $ready_delays delay cells on the enables of the s_axis_tready gates"
detailed_placement

repair_timing -setup -setup_margin $tree_setup_margin
for {set pass 1} {$pass < [flow_setting TREE_REPAIR_PASSES 2]} {incr pass} {
  repair_timing -setup -setup_margin $tree_setup_margin
}
repair_hold
puts "port buffers put back: [buffer_bare_ports]"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
set figures [report_corners 6_cts]
puts "cts: $figures"
write_metrics 6_cts $figures
save_stage 6_cts
