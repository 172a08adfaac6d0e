# Tile scan swap: every DFFHQN becomes the SDFH of the same drive
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

load_stage 2_pdn

set swapped [swap_scan_flops]
puts "scan swap: $swapped flops"

write_metrics 3_scan_swap [list scan_flops $swapped]
save_stage 3_scan_swap
