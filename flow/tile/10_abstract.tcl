# Tile views for the top: abstract LEF and a timing model, one corner a session
source [file join [file dirname [info script]] .. backend.tcl]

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

# The views come from the routed tile, or from an earlier stage so that the
# top can start sooner. Behind the tree, the port budgets follow it.
set source_stage $::env(ABSTRACT_SOURCE)
set ::clock_tree_built [expr {[lindex [split $source_stage _] 0] >= 6}]
read_technology $corner
read_db $results_dir/$source_stage.odb
read_sdc [file join $abstract_dir sdc [file tail $::env(SDC)]]
set_wire_values
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[lindex [split $source_stage _] 0] >= 7} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
  estimate_parasitics -placement
}
set model_file $abstract_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model_file

# Output load limit, in fF (TILE_OUTPUT_LOAD_LIMIT, 0 for none). The model's arcs
# drive the top's whole net as one capacitance. Up to about 10 fF the top
# then read each output no more than 0.33 ps looser than flat timing, and
# beyond 15 fF up to 4 ps looser (run 022). Each output's max_capacitance
# is lowered to the limit, so that the top's repair buffers the longer nets
# at the tile's pins.
set output_load_limit [flow_setting TILE_OUTPUT_LOAD_LIMIT 8]
if {$output_load_limit > 0} {
  set in [open $model_file]
  set lines [split [read $in] \n]
  close $in
  set output_pin 0
  set limited 0
  set out [open $model_file w]
  foreach line $lines {
    if {[regexp {^\s*pin\(} $line]} {
      set output_pin 0
    }
    if {[regexp {^\s*direction : output;} $line]} {
      set output_pin 1
    }
    if {$output_pin && [regexp {^(\s*max_capacitance : )([0-9.]+);} $line -> head value]
        && $value > $output_load_limit} {
      set line "$head[format %.4f $output_load_limit];"
      incr limited
    }
    puts $out $line
  }
  close $out
  if {$limited == 0} {
    error "no output load limit set in $model_file"
  }
  puts "abstract: $limited outputs limited to $output_load_limit fF"
}

# The M6 band blockage keeps the tile's own wires out of the band. The top
# routes there, so it stays out of the abstract. The tile's shapes are kept
# as drawn: grown to merge, they covered the gaps between neighbouring pins,
# and the top's wires to those pins broke spacing to the merged shapes.
if {$corner eq "SS"} {
  foreach obstruction [[block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $abstract_dir/$design.lef

  # The top reaches the tile only at pins on its edges, so below M6 the tile
  # is blocked whole inside a 1 um margin, and only the shapes in that margin
  # stay as drawn. Shape by shape, each tile gave the top about 700,000
  # obstructions, and the router's checker ran for hours on a quarter of it.
  exec python3 [file join [file dirname [info script]] .. abstract_lef.py] \
    $abstract_dir/$design.lef --margin 1.0 --layers M1 M2 M3 M4 M5 >@ stdout
}
