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
  if {$::env(POWER_INSTANCES)} {
    report_power -instances [get_cells *] -format json > $out_dir/$name.instances.json
  }
  incr found
}
close $scopes
if {!$found} {
  error "no scope of $design in $::env(POWER_SCOPES)"
}
