# Cells that drive no load in one database, as a report that must be empty
source [file join [file dirname [info script]] common.tcl]

read_technology SS
read_db $::env(DATABASE)

set report_file $::env(REPORT)
set cells [load_free_cells]
set out [open $report_file.new w]
foreach inst $cells {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
if {[llength $cells] > 0} {
  error "load-free cells: [llength $cells] in $::env(DATABASE), listed in $report_file.new"
}
file rename -force $report_file.new $report_file
puts "load-free cells: none among [llength [[block] getInsts]] instances of $::env(DATABASE)"
