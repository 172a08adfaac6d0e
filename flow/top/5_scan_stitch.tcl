# Top scan stitch: 32 spine segments ahead of the tile chains, scan_en tree
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

load_stage 4_place

# top scan flops by location, and those on the AXI4-Lite clock
set axil_flops {}
foreach cell [all_registers -clock axil_clk -cells] {
  dict set axil_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}

# Chain i = 4t + k ends in tile t's chain k. Its entry pin on the tile's
# spine edge is where the segment heads.
set chains $scan_chains($design)
set tile_chains $scan_chains(xbar_tile)
set entries {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
    for {set k 0} {$k < $tile_chains} {incr k} {
      set iterm [$inst findITerm "scan_in\[$k\]"]
      lappend entries [list [expr {$port * $tile_chains + $k}] $inst $k {*}[iterm_location $iterm]]
    }
  }
}
if {[llength $entries] != $chains} {
  error "[llength $entries] tile chains for $chains top chains"
}

# Segments of equal length within one flop. The flops are cut west to east
# into one group for each pair of entries that face each other across the
# spine, and each group is split by height between the upper and lower tile.
set flop_count [llength $flops]
set by_x [lsort -real -index 1 $flops]
set entries [lsort -real -index 3 $entries]
set segments [dict create]
set taken 0
set index 0
foreach {first second} $entries {
  set sizes {}
  foreach entry [list $first $second] {
    set chain [lindex $entry 0]
    lappend sizes [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
  }
  set group [lrange $by_x $taken [expr {$taken + [lindex $sizes 0] + [lindex $sizes 1] - 1}]]
  incr taken [llength $group]
  set group [lsort -real -decreasing -index 2 $group]
  lassign [lsort -real -decreasing -index 4 [list $first $second]] upper lower
  dict set segments [lindex $upper 0] [lrange $group 0 [expr {[lindex $sizes 0] - 1}]]
  dict set segments [lindex $lower 0] [lrange $group [lindex $sizes 0] end]
}
if {$taken != $flop_count} {
  error "segments took $taken of $flop_count flops"
}

# Each segment runs east to west, from the scan ports on the east edge towards
# its tile, AXI4-Lite flops first. A lockup latch on axil_clk, open while that
# clock is low, follows them where the chain goes on to clk.
set lockups 0
set report [open $reports_dir/5_scan_chains.txt w]
foreach entry $entries {
  lassign $entry chain tile k
  set axil {}
  set core {}
  foreach item [lsort -real -decreasing -index 1 [dict get $segments $chain]] {
    if {[dict exists $axil_flops [[lindex $item 0] getName]]} {
      lappend axil [list [lindex $item 0] SI QN]
    } else {
      lappend core [list [lindex $item 0] SI QN]
    }
  }

  # The lockup latch and the tile's chain input are data pins in func too,
  # so a synchronizer's first stage must not be the last flop before them.
  foreach part {axil core} {
    set items [set $part]
    if {[llength $items] > 0 && [regexp {sync.*stage1} [[lindex $items end 0] getName]]} {
      if {[llength $items] < 2} {
        error "chain $chain: [[lindex $items end 0] getName] alone in its part of the segment"
      }
      set items [lreplace $items end-1 end [lindex $items end] [lindex $items end-1]]
    }
    set $part $items
  }

  set elements $axil
  if {[llength $axil] > 0} {
    set last [lindex $axil end 0]
    set latch [odb::dbInst_create [block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] \
      "scan_lockup_$chain"]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    $latch setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $latch setPlacementStatus PLACED
    lappend elements [list $latch D Q]
    incr lockups
  }
  lappend elements {*}$core [list $tile "scan_in\[$k\]" "scan_out\[$k\]"]
  connect_chain $chain $elements
  puts $report "chain $chain [llength [dict get $segments $chain]] top flops, [llength $axil] on axil_clk, tile [$tile getName] chain $k"
}
close $report
puts "scan stitch: $chains segments of [expr {$flop_count / $chains}] to [expr {($flop_count + $chains - 1) / $chains}] flops, $lockups lockup latches"

# The old drivers of the scan outputs, which the chains replaced
set removed [remove_load_free_cells]
set out [open $reports_dir/5_scan_stitch_removed.txt w]
puts $out [join $removed \n]
close $out
puts "scan stitch: [llength $removed] load-free cells removed"

set buffers [build_scan_enable_tree]
check_supply_pins

# Placement again with the chains wired.
global_placement -incremental -timing_driven -density $spine_place_density

report_constraints 5_scan_stitch
set figures [report_stage_timing 5_scan_stitch]
puts "scan stitch: [format {wns %.1f ps, tns %.1f ps, hold %.1f ps} {*}[dict values $figures]]"
report_placement_groups 5_scan_stitch $placement_groups($design)
write_metrics 5_scan_stitch [concat $figures [list scan_flops $flop_count scan_buffers [llength $buffers] lockups $lockups]]
save_stage 5_scan_stitch
