# Tile views for the top: abstract LEF and a timing model, one corner a session
source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir/sdc

# The model is written from the SDC without its driving cells, which the
# model would otherwise fold into every arc as extra delay at the top.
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

read_technology $corner
read_db $results_dir/5_scan_stitch.odb
read_sdc [file join $abstract_dir sdc [file tail $::env(SDC)]]
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $abstract_dir/${design}_$corner.lib

# The M6 band blockage keeps the tile's own wires out of the band. The top
# routes there, so it stays out of the abstract.
if {$corner eq "SS"} {
  foreach obstruction [[block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $abstract_dir/$design.lef
}
