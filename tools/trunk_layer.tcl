# laypnr: the top's clk trunk stays on M6 (its own set_net_routing)
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk* [$net getName]]} {
    set_net_routing -layers M6 [$net getName]
  }
}
