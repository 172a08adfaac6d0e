# Placed tile netlist for the equivalence check
source [file join [file dirname [info script]] .. common.tcl]

set netlist_dir $::env(NETLIST_DIR)
file mkdir $netlist_dir

read_technology SS
read_db $results_dir/5_scan_stitch.odb

# physical-only cells
set physical_cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master] && ![$master isBlock]} {
    lappend physical_cells [$master getName]
  }
}
set physical_cells [lsort -unique $physical_cells]
puts "netlist: leaving out $physical_cells"

write_verilog -remove_cells $physical_cells $netlist_dir/placed.v

# The scan outputs are not in the RTL's function, so the functional copy goes
# without them. The flop that ends each chain keeps its other loads.
foreach name [ports_matching {^scan_out\[}] {
  set bterm [[block] findBTerm $name]
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells $physical_cells $netlist_dir/placed_func.v

# the libraries of the layout, for the check
set channel [open $netlist_dir/libraries.txt w]
puts $channel [join [liberty_files SS] \n]
close $channel
