# Flat timing across the hierarchy: each level's netlist and parasitics, or one mode and corner of the whole block
source [file join [file dirname [info script]] .. flow common.tcl]

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set step $::env(FLAT_STEP)

# One level: its netlist without physical cells, and its parasitics,
# extracted from routed wires or estimated from placement
if {$step eq "views"} {
  read_technology SS
  read_def $::env(FLAT_DEF)
  set physical_cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master] && ![$master isBlock]} {
      lappend physical_cells [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical_cells] $::env(FLAT_NETLIST)
  set_wire_values
  if {$::env(FLAT_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  } elseif {$::env(FLAT_PARASITICS) eq "estimated"} {
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  } else {
    error "FLAT_PARASITICS must be extracted or estimated"
  }
  if {![file exists $::env(FLAT_SPEF)]} {
    error "no parasitics written to $::env(FLAT_SPEF)"
  }
  exit
}

# Worst setup and hold slack at every pin of every tile instance, with the
# reference register of each clock that the port budgets count from. The
# model step and the flat step write the same lines, so that the two can
# be compared pin by pin. Only the model knows a clock pin as such, since
# in flat timing the tile's pins are hierarchical.
proc write_tile_pins {file tiles references} {
  set out [open $file w]
  dict for {clock pin} $references {
    puts $out [join [list reference $clock $pin] \t]
  }
  set count 0
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set direction [get_property $pin direction]
      if {[get_property $pin is_clock]} {
        set direction clock
      }
      set slacks {}
      foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.2f $slack] : "none"}]
      }
      set port [string range [get_full_name $pin] [string length $tile/] end]
      puts $out [join [list pin $tile $port $direction {*}$slacks] \t]
      incr count
    }
  }
  close $out
  if {$count == 0} {
    error "no tile pin written to $file"
  }
}

proc tile_instances {} {
  set tiles {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "xbar_tile"} {
      lappend tiles [get_full_name $cell]
    }
  }
  if {[llength $tiles] == 0} {
    error "no xbar_tile instance in the top"
  }
  return $tiles
}

# The top timed through the tiles' Liberty models, as its sign-off times it:
# its DEF with the tiles' abstract LEF, the top's parasitics before the SDC,
# and the reference registers that at_mean_arrival picks among the top's
# own registers.
if {$step eq "model"} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  read_technology $corner
  read_def $::env(FLAT_DEF)
  read_spef $::env(FLAT_TOP_SPEF)
  set ::clock_tree_built $::env(FLAT_TOP_TREE)
  read_sdc constraints/xbar_top_${mode}.sdc
  if {$::env(FLAT_TOP_TREE)} {
    set_propagated_clock [all_clocks]
  }
  set references {}
  foreach clock [get_clocks *] {
    set words [at_mean_arrival [get_name $clock]]
    if {[llength $words] == 4} {
      dict set references [get_name $clock] [get_full_name [lindex $words 3]]
    }
  }
  write_tile_pins $out_dir/${mode}_${corner}.model [tile_instances] $references
  exit
}

if {$step ne "time"} {
  error "FLAT_STEP must be views, model or time"
}

# One mode and one corner a session, as sign-off times each level, linked
# from Liberty with the tiles kept as instances for their parasitics
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier xbar_top

# parasitics of the top, then of each tile instance from the tile's own file
read_spef $::env(FLAT_TOP_SPEF)
set tiles [tile_instances]
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# The port budgets count from the register nearest the mean clock arrival.
# at_mean_arrival would pick it among every register here, the tiles' too,
# and before the parasitics it picked a register in tile 2 that is clocked
# about 9 ps before the top's own pick at FF (run 018). So the SDC is read
# after the parasitics, from copies that pick among the top's registers,
# as the top's sign-off and its hand-off constraints do.
proc top_mean_arrival {clock} {
  global tiles references model_references
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  if {[dict exists $model_references $clock]} {
    set name [dict get $model_references $clock]
    dict set references $clock $name
    return [list -clock $clock -reference_pin [get_pins $name]]
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $tiles} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    lappend arrivals [list $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
  }
  if {![llength $arrivals]} {
    error "no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]}]
  set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  dict set references $clock $name
  return [list -clock $clock -reference_pin [get_pins $name]]
}
# The mean of the top's registers moves a little with the tiles' trees, so
# that two registers close to it can trade places (func at FF in run 022).
# Where the session of the top through the tile models is given, its
# registers, which the top's sign-off picks, are taken as they are.
set model_references {}
if {[info exists ::env(FLAT_REFERENCES)]} {
  set in [open $::env(FLAT_REFERENCES)]
  foreach line [split [read $in] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set model_references [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $in
  if {![dict size $model_references]} {
    error "no reference register in $::env(FLAT_REFERENCES)"
  }
}
set references {}
set sdc_dir $out_dir/sdc_${mode}_$corner
file mkdir $sdc_dir
set substituted 0
foreach file [list constraints/xbar_top_${mode}.sdc constraints/xbar_top_ports.sdc] {
  set in [open $file]
  set text [read $in]
  close $in
  incr substituted [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
  set out [open [file join $sdc_dir [file tail $file]] w]
  puts -nonewline $out $text
  close $out
}
if {$substituted == 0} {
  error "the top's SDC takes no budget from at_mean_arrival"
}

# Clocks are propagated once the top's tree is built. Before that they stay
# ideal at every register, the tiles' too, because a propagated clock would
# run through the top's unbuffered clock nets and an ideal top against the
# tiles' trees would skew every path between the levels by their latency.
set ::clock_tree_built $::env(FLAT_TOP_TREE)
read_sdc [file join $sdc_dir xbar_top_${mode}.sdc]
if {$::env(FLAT_TOP_TREE)} {
  set_propagated_clock [all_clocks]
}

# Clock arrival at every register, with the top's registers and each tile's
# apart. A tile's own insertion delay counts from its clock pin. Skew here
# is the spread of the late arrivals of a group, not a per-path figure.
proc arrival_range {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [list [llength $pins] $low $high]
}
set clock_lines {}
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set groups [dict create top {}]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach tile $tiles {
      if {[string first "$tile/" $name] == 0} {
        set group $tile
        break
      }
    }
    dict lappend groups $group $pin
  }
  foreach group [dict keys $groups] {
    set pins [dict get $groups $group]
    if {[llength $pins] == 0} {
      continue
    }
    lassign [arrival_range $pins] count low high
    set line "clock_${clock_name} [string map {" " ""} $group] $count [format %.1f $low] [format %.1f $high]"
    if {$group ne "top"} {
      set tile_pin [get_pins -quiet $group/clk]
      if {[llength $tile_pin] == 1} {
        set pin_arrival [get_property $tile_pin arrival_max_rise]
        append line " [format %.1f $pin_arrival]"
      }
    }
    lappend clock_lines $line
  }
}
if {[llength $clock_lines] == 0} {
  error "no register clock pin with an arrival"
}

# figures, and the worst paths of each side
set report $out_dir/${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
report_parasitic_annotation >> $report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figures [open $out_dir/${mode}_${corner}.figures w]
puts $figures "tiles [llength $tiles]"
puts $figures "clocks [expr {$::env(FLAT_TOP_TREE) ? "propagated" : "ideal"}]"
puts $figures "setup_ps [format %.2f $setup]"
puts $figures "hold_ps [format %.2f $hold]"
foreach line $clock_lines {
  puts $figures $line
}
close $figures
write_tile_pins $out_dir/${mode}_${corner}.pins $tiles $references
puts "flat timing $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, [llength $tiles] tiles"
