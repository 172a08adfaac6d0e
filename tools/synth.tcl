# Synthesis of one level at the slow corner, against its functional constraints

set level [lindex $argv 0]
if {$level ni {xbar_tile xbar_top}} {
  error "usage: gatesyn tools/synth.tcl xbar_tile|xbar_top ?out_dir? ?rtl_dir?"
}
set out_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth/$level"}]
set rtl_dir [expr {[llength $argv] > 2 ? [lindex $argv 2] : "rtl"}]
file mkdir $out_dir

set_thread_count 8

# SS Liberty, LVT first
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} { error "expected one $group $vt SS library, found: $found" }
    lappend libraries {*}$found
  }
}
read_liberty $libraries

# the same list for the equivalence check
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# Flops map to DFFHQN alone, which the layout swaps for the scan flop SDFH (QN
# only). DFFHQx4 has no such twin, and no scan flop has an asynchronous reset.
# The small xp and x1p cells are barred as in the platform's list, to ease
# routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN*}

# registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, the tile as a hardened block at the top
set sources [list $rtl_dir/xbar_pkg.sv $rtl_dir/$level.sv]
if {$level eq "xbar_top"} {
  read_rtl -top $level -blackbox xbar_tile -library_dir $rtl_dir $sources
} else {
  read_rtl -top $level -library_dir $rtl_dir $sources
}
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the clock edge at the registers, as the SDC's at_mean_arrival
# sets them once the tree is built. A zero latency makes synthesis count them
# so too, rather than from the clock port with its estimated tree charged to
# every output.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated in the RTL, each as u_icg in its wrapper, and
# stay as placed, also those whose enable is constant.
set clock_gates [get_cells -hierarchical *.u_icg]
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages

# cell counts by kind
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 blocks 0]
foreach cell [get_cells *] {
  switch -glob [get_property $cell ref_name] {
    DFF*    { dict incr counts flops }
    ICG*    { dict incr counts clock_gates }
    BUF*    { dict incr counts buffers }
    HB*     { dict incr counts buffers }
    INV*    { dict incr counts inverters }
    xbar_*  { dict incr counts blocks }
    default { dict incr counts logic }
  }
}
set channel [open $out_dir/counts.txt w]
dict for {kind count} $counts { puts $channel [format "%-12s %7d" $kind $count] }
puts $channel [format "%-12s %7d" total [llength [get_cells *]]]
close $channel

if {[dict get $counts clock_gates] != [llength $clock_gates]} {
  error "[llength $clock_gates] clock gates in the RTL, [dict get $counts clock_gates] in the netlist"
}

report_results > $out_dir/results.txt
report_self_check > $out_dir/self_check.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
