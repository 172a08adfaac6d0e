# Worst R-to-E0 setup slack at SS from each source's repeater flops to the
# rb_in pins of each tile, on the extracted wires of a stage
source flow/backend.tcl

load_corners $::env(STAGE)
extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "source  [join [lmap tile {0 1 2 3 4 5 6 7} {format %7s tile$tile}] {}]"
foreach source {0 1 2 3 4 5 6 7} {
  set line [format "%-7s " $source]
  foreach tile {0 1 2 3 4 5 6 7} {
    set paths [find_timing_paths -from [get_cells "g_rep\\\[$source\\\]*"] \
      -to [get_pins "g_tile\\\[$tile\\\].u_tile/rb_in_*"] -path_delay max -scenes SS -group_path_count 1]
    if {![llength $paths]} {
      error "no path from source $source to tile $tile"
    }
    append line [format %7.1f [get_property [lindex $paths 0] slack]]
  }
  puts $line
}
