# Static IR drop of one level at TT, at full-load power and at 1.25 times it
source [file join [file dirname [info script]] .. flow common.tcl]

set out_dir $::env(IR_OUT)
file mkdir $out_dir

read_technology TT
read_def $::env(IR_DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

# The platform gives M8 and M9 no resistance, which stops the solver. They
# take 0.01, as sign-off gives them, a little above the extraction rules'
# 8.4e-3 and 8.9e-3.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01
}

if {$::env(IR_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_spef $out_dir/$design.spef
} elseif {$::env(IR_PARASITICS) eq "estimated"} {
  estimate_parasitics -placement
} else {
  error "IR_PARASITICS must be extracted or estimated"
}

# A defined clock would give its whole network the full clock rate and hide
# the clock gates, so the activity file alone sets the clock pins too.
delete_clock [all_clocks]

# full-load activity, and the tiles' own full-load power at the top
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_activity_annotation > $out_dir/annotation.txt
set block_power {}
if {[info exists ::env(IR_BLOCK_POWER)]} {
  set channel [open $::env(IR_BLOCK_POWER)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      lappend block_power {*}$line
    }
  }
  close $channel
  if {![llength $block_power]} {
    error "no block power in $::env(IR_BLOCK_POWER)"
  }
}
foreach {inst power} $block_power {
  set_pdnsim_inst_power -inst $inst -power $power
}
report_power -format json > $out_dir/power.json
report_power -instances [get_cells *] -format json > $out_dir/instances.json

set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feeds come from a file for each net: points along the tile's supply pins,
# or the top's bumps.
proc analyze {net tag} {
  global out_dir
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES_$net) -voltage_file $out_dir/${net}_$tag.csv \
    -error_file $out_dir/${net}_$tag.errors
}

foreach net {VDD VSS} {
  analyze $net full
}

# The same at 1.25 times the power of every instance
set channel [open $out_dir/instances.json]
set text [read $channel]
close $channel
set scaled 0
foreach {- name total} [regexp -all -inline {"name":\s*"((?:[^"\\]|\\.)*)"[^\}]*?"total":\s*([-0-9.eE+]+)} $text] {
  set_pdnsim_inst_power -inst [string map [list "\\\\" "\\"] $name] -power [expr {1.25 * $total}]
  incr scaled
}
foreach {inst power} $block_power {
  set_pdnsim_inst_power -inst $inst -power [expr {1.25 * $power}]
}
puts "ir: $scaled instances and [expr {[llength $block_power] / 2}] blocks at 1.25 times their power"
foreach net {VDD VSS} {
  analyze $net scaled
}
