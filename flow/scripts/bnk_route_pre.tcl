# M5 and M6 carry the routes across the memory rows, where no cell pins
# compete for them, so they keep more of their tracks than the platform's
# 0.25. At 0.25 the mouths of the south row's middle channel overflowed.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1

# the twelve staging clock gates sit together at the top of that channel,
# and the double-spaced rule that the tree gives root nets took more of its
# M5 than the channel has. Clock nets are routed at the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
