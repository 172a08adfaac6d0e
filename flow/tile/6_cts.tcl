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

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set figures [report_corners 6_cts]
puts "cts: $figures"
write_metrics 6_cts $figures
save_stage 6_cts
