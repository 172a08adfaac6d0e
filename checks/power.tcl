# Power at TT of one level, one report for each instance scope of an activity file
source [file join [file dirname [info script]] .. flow common.tcl]

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

read_technology TT
read_def $::env(POWER_DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

# Routed wires are extracted; a placed level gets estimates from placement.
if {$::env(POWER_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_spef $out_dir/$design.spef
} elseif {$::env(POWER_PARASITICS) eq "estimated"} {
  estimate_parasitics -placement
} else {
  error "POWER_PARASITICS must be extracted or estimated"
}

# Cells that drive the clock network, found while the clocks are defined.
# A defined clock then gives every pin of its network the full clock rate,
# whatever the activity file says, which would hide the clock gates, so the
# clocks go once drivers, loads and wires are in place.
set clock_cells {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend clock_cells $inst
      break
    }
  }
}
if {![llength $clock_cells]} {
  error "no clock network in $design"
}
delete_clock [all_clocks]

# Cell groups of the reports: the clock tree is the cells above, registers
# the other flops and latches, macros the blocks placed in this level (the
# top's tiles), and logic every other cell with a Liberty model. Each cell
# also keeps OpenSTA's class, so that the groups can be checked against its
# report. With the clocks gone OpenSTA's clock network group is empty, and
# it counts the clock gates as sequential and the clock buffers as
# combinational.
set block_masters {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_masters [[$inst getMaster] getName]
  }
}
set clock_names [dict create]
foreach inst $clock_cells {
  dict set clock_names [get_full_name $inst] 1
}
set cell_classes {}
foreach inst [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq ""} {
    continue
  }
  if {[get_property $inst ref_name] in $block_masters || [get_property $lib_cell is_macro]
      || [get_property $lib_cell is_memory]} {
    set class macro
  } elseif {[get_property $lib_cell is_sequential]} {
    set class sequential
  } else {
    set class combinational
  }
  if {$class eq "macro"} {
    set group macro
  } elseif {[dict exists $clock_names [get_full_name $inst]]} {
    set group clock_tree
  } elseif {$class eq "sequential"} {
    set group registers
  } else {
    set group logic
  }
  lappend cell_classes [list $inst $group $class]
}

proc write_groups {path} {
  global cell_classes
  set corner [sta::cmd_corner]
  set sums [dict create]
  foreach key {{clock_tree sequential} {clock_tree combinational} {registers sequential}
    {logic combinational} {macro macro}} {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
  }
  foreach entry $cell_classes {
    lassign $entry inst group class
    lassign [dict get $sums [list $group $class]] count internal switching leakage total
    lassign [sta::instance_power $inst $corner] inst_internal inst_switching inst_leakage inst_total
    dict set sums [list $group $class] [list [incr count] [expr {$internal + $inst_internal}] \
      [expr {$switching + $inst_switching}] [expr {$leakage + $inst_leakage}] [expr {$total + $inst_total}]]
  }
  set channel [open $path w]
  puts $channel "group class cells internal switching leakage total"
  dict for {key figures} $sums {
    lassign $figures count internal switching leakage total
    puts $channel [format "%s %s %d %.6e %.6e %.6e %.6e" {*}$key $count $internal $switching $leakage $total]
  }
  close $channel
}

# Each scope names every pin of its level, so each reading replaces the last.
set scopes [open $::env(POWER_SCOPES)]
set found 0
foreach line [split [read $scopes] \n] {
  if {[llength $line] != 4 || [lindex $line 1] ne $design} {
    continue
  }
  lassign $line name level instance scope
  puts "power: $name, $instance, from $scope"
  read_saif -scope $scope $::env(POWER_SAIF)
  report_activity_annotation > $out_dir/$name.annotation
  report_power -format json -digits 5 > $out_dir/$name.json
  report_power -digits 4 > $out_dir/$name.rpt
  report_power -instances $clock_cells -format json -digits 5 > $out_dir/$name.clock.json
  write_groups $out_dir/$name.groups
  if {$::env(POWER_INSTANCES)} {
    report_power -instances [get_cells *] -format json > $out_dir/$name.instances.json
  }
  incr found
}
close $scopes
if {!$found} {
  error "no scope of $design in $::env(POWER_SCOPES)"
}
