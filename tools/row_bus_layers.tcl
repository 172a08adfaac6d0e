# laypnr: each row-bus net keeps to the layers of its part of the plan (its own set_net_routing)
foreach {part nets} $row_bus_routes {
  foreach net $nets {
    set_net_routing -layers $row_bus_layers($part) [$net getName]
  }
  puts "row bus: [llength $nets] nets of the $part part on $row_bus_layers($part)"
}
