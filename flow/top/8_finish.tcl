# Top finish: fillers, final checks, and the final DEF, netlist and GDS
source [file join [file dirname [info script]] .. backend.tcl]

load_corners 7_route

# Every row is filled, after routing: the filler cells hold only the rails.
filler_placement $filler_cells
check_placement -verbose

# final checks
set violations [routing_violations 8_finish]
set antennas [check_antennas -report_file $reports_dir/8_finish_antennas.rpt]
check_power_grid -net VDD -error_file $reports_dir/8_finish_VDD.rpt
check_power_grid -net VSS -error_file $reports_dir/8_finish_VSS.rpt
puts "finish: $violations routing violations, $antennas antenna violations"

write_final_files 8_finish
extract_parasitics -for_timing -ext_model_file $extraction_rules
set figures [report_corners 8_finish]
puts "finish: $figures"
write_metrics 8_finish [concat $figures [list drc $violations]]
