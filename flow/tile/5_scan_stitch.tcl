# Tile scan stitch by location, scan_en tree, placement and timing
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

load_stage 4_place

# scan flops by location
set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set chains $scan_chains($design)
set flop_count [llength $flops]
if {$flop_count < $chains} {
  error "only $flop_count scan flops"
}

# Chain k takes the k-th quarter of the flops from west to east. It runs north
# through the west half of its strip and back south through the east half, so
# both ends lie near its pins on the south edge. Rows of 1.08 um are taken
# west to east and back.
set by_x [lsort -real -index 1 $flops]
set chain_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set west {}
  foreach item [lrange $strip 0 [expr {$half - 1}]] {
    lassign $item inst x y
    lappend west [list $inst $y $x]
  }
  set east {}
  foreach item [lrange $strip $half end] {
    lassign $item inst x y
    lappend east [list $inst [expr {-$y}] $x]
  }
  set order {}
  foreach item [concat [serpentine $west 1.08] [serpentine $east 1.08]] {
    lappend order [lindex $item 0]
  }

  # A synchronizer's first stage must not end a chain, or its metastable
  # output reaches the scan port.
  if {[regexp {sync.*stage1} [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chain_orders $order
}

# scan_in[k], SI through QN, scan_out[k]
set report [open $reports_dir/5_scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_orders $chain]
  set elements {}
  foreach inst $order {
    lappend elements [list $inst SI QN]
  }
  connect_chain $chain $elements
  puts $report "chain $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts "scan stitch: $chains chains of [expr {$flop_count / $chains}] to [expr {($flop_count + $chains - 1) / $chains}] flops"

# The old drivers of the scan outputs, which the chains replaced
set removed [remove_load_free_cells]
set out [open $reports_dir/5_scan_stitch_removed.txt w]
puts $out [join $removed \n]
close $out
puts "scan stitch: [llength $removed] load-free cells removed"

set buffers [build_scan_enable_tree]
check_supply_pins

# Placement again with the chains wired, which pulls each flop towards its
# chain neighbours and puts the new buffers in rows.
global_placement -incremental -timing_driven -density $place_density

report_constraints 5_scan_stitch
set figures [report_stage_timing 5_scan_stitch]
puts "scan stitch: [format {wns %.1f ps, tns %.1f ps, hold %.1f ps} {*}[dict values $figures]]"
report_placement_groups 5_scan_stitch $placement_groups($design)
write_metrics 5_scan_stitch [concat $figures [list scan_flops $flop_count scan_buffers [llength $buffers]]]
save_stage 5_scan_stitch
