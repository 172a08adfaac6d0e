# Top views for chip integration: abstract LEF and a timing model, one corner a session
source [file join [file dirname [info script]] .. backend.tcl]

set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir/sdc

# The model is written from the SDC without its driving cells, which the
# model would otherwise fold into every arc as extra delay.
foreach file [glob [file join [file dirname $::env(SDC)] ${design}_*.sdc]] {
  set in [open $file]
  set out [open [file join $abstract_dir sdc [file tail $file]] w]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

# The routed top, with the tiles timed by their own views of this corner
set ::clock_tree_built 1
read_technology $corner
read_db $results_dir/9_eco.odb
read_sdc [file join $abstract_dir sdc [file tail $::env(SDC)]]
set_wire_values
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $abstract_dir/${design}_$corner.lib

# Every layer of the top is used over the whole die, so the abstract blocks
# each layer whole apart from the pins. Drawn shape by shape it was 32 MB.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
