# Global route of the placed database, for its congestion alone
source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($design) 0.25
global_route -allow_congestion -congestion_report_file $reports_dir/congestion.rpt
