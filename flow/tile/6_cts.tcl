# Tile clock tree from the south clock pin, then repair at SS and FF
source [file join [file dirname [info script]] .. backend.tcl]

load_corners 5_scan_stitch 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer($design) \
  -clock $min_clock_layer-$max_routing_layer($design)

# Sign-off wants a buffer between every switching port and the logic.
# scan_en already has the root of its own tree there.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# One tree from clk. The 64 entry clock gates sit inside it, and the 80
# flops behind each gate are balanced against the E0, ingress and egress
# flops that hang on clk directly.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_clock_skew -digits 1

# The root buffer moves to the clock pin. Where the tree builder puts it,
# 33 um inside, the tile's timing model lumps the wire to it into the pin's
# capacitance, and the top then saw the tile clocked up to 0.64 ps later at
# SS than flat timing did (release 1.2). Moved, its own output drives that
# wire, and the model agreed with flat timing on the inputs within 0.03 ps
# (run 022). TILE_ROOT_AT_PIN=0 leaves it where the tree builder put it.
if {[flow_setting TILE_ROOT_AT_PIN 1]} {
  set clock_port [[block] findBTerm clk]
  set port_box [$clock_port getBBox]
  set root_iterms [[$clock_port getNet] getITerms]
  if {[llength $root_iterms] != 1} {
    error "clk drives [llength $root_iterms] pins after the tree, not one root buffer"
  }
  set root [[lindex $root_iterms 0] getInst]
  set root_width [[$root getMaster] getWidth]
  set core [[block] getCoreArea]
  $root setLocation [expr {([$port_box xMin] + [$port_box xMax] - $root_width) / 2}] [$core yMin]
  $root setPlacementStatus PLACED
  puts "cts: root buffer [$root getName] moved to the clock pin"
  detailed_placement
}

# Port budgets now count from the mean arrival at the registers, picked
# with the wires estimated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set figures [report_corners 6_cts]
puts "cts: $figures"
write_metrics 6_cts $figures
save_stage 6_cts
