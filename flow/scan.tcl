# Scan swap, stitching and the scan_en tree, by odb, for both levels

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_location {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [centre $inst]
  }
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Items are {object x y}. They are taken in columns of the given width, west
# to east, up one column and down the next, so that neighbours in the list
# are neighbours on the die.
proc serpentine {items column_width} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set column [expr {int(floor($x / $column_width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $object $x $y]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lrange $entry 2 end]
  }
  return $ordered
}

# The library has no scan flop with Q, and SDFH keeps DFFHQN's QN, so the
# functional wiring is unchanged. The masters differ in pins, so each flop is
# rebuilt under its own name instead of swapped in place.
proc swap_scan_flops {} {
  global scan_flop_pattern
  set scan_enable [[block] findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }
  set swapped 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![regexp $scan_flop_pattern [$master getName] -> drive vt]} {
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [block] $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Any other register would be left out of the chains.
  set left {}
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
  }
  if {[llength $left] > 0} {
    error "[llength $left] registers without a scan twin: [lrange $left 0 9]"
  }
  global_connect

  # scan_en is held at 0 in func and gets a tree by location once the chains
  # are stitched, so placement must not buffer it on its own.
  set_dont_touch [get_nets scan_en]
  return $swapped
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Elements are {inst input output}: a flop {inst SI QN}, a lockup latch
# {inst D Q} or a block's own chain {inst scan_in[k] scan_out[k]}.
proc connect_chain {chain elements} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach element $elements {
    lassign $element inst input output
    set iterm [$inst findITerm $input]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [output_net $inst $output]
  }

  # Until now the port is tied low. The tie cell goes once nothing else uses it.
  set bterm [[block] findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net eq $previous} {
    return
  }
  if {$old_net ne "NULL"} {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  $bterm connect $previous
}

# Leaves of at most scan_buffer_fanout loads by location, then levels above
# them until one buffer is left next to the port. Buffers that an earlier
# repair put on scan_en are taken out first, so that the tree is built from
# its real loads.
proc build_scan_enable_tree {} {
  global scan_buffer_cell scan_buffer_fanout
  set scan_enable [[block] findNet scan_en]
  unset_dont_touch [get_nets scan_en]

  set loads {}
  set nets [list $scan_enable]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {$net ne $scan_enable} {
        lappend loads $iterm
      }
    }
    if {$net ne $scan_enable} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $loads {
    $iterm connect $scan_enable
  }

  set core [[block] getCoreArea]
  set buffer_master [[ord::get_db] findMaster $scan_buffer_cell]
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    lappend loads [list $iterm {*}[iterm_location $iterm]]
  }
  set level 0
  set buffers {}
  while {[llength $loads] > 1} {
    set next_loads {}
    set group_count [expr {([llength $loads] + $scan_buffer_fanout - 1) / $scan_buffer_fanout}]
    set column_width [expr {max(1.08, [microns [$core dx]] / ceil(sqrt($group_count)))}]
    set ordered [serpentine $loads $column_width]
    for {set start 0} {$start < [llength $ordered]} {incr start $scan_buffer_fanout} {
      set group [lrange $ordered $start [expr {$start + $scan_buffer_fanout - 1}]]
      set name "scan_en_buffer_${level}_[llength $buffers]"
      set buffer [odb::dbInst_create [block] $buffer_master $name]
      set net [odb::dbNet_create [block] "scan_en_${level}_[llength $buffers]"]
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $scan_enable
      lappend buffers $buffer
      lappend next_loads [list [$buffer findITerm A] $x $y]
    }
    set loads $next_loads
    incr level
  }
  global_connect

  foreach buffer $buffers {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
  set_dont_touch [get_nets scan_en]
  puts "scan: scan_en tree of [llength $buffers] buffers in $level levels"
  return $buffers
}

# Every supply pin must sit on its net after the edits above.
proc check_supply_pins {} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
}

# Constraint reports that the CI target reads: check_setup in full, and the
# unconstrained endpoints alone, which must be empty.
proc report_constraints {stage} {
  global reports_dir
  check_setup -verbose > $reports_dir/${stage}_check_setup.rpt
  check_setup -unconstrained_endpoints -verbose > $reports_dir/${stage}_unconstrained.rpt
}
