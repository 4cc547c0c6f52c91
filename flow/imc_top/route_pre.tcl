set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.1

# the global router takes a layer as blocked where the layer below is
# blocked and the layer above lies outside the range, so with the range
# ending at M7 it closed M7 over the partitions and sent every crossing of
# the BNK row to M3. Global routing runs to M8 with no capacity there;
# detailed routing stays within M7 (droute_pre.tcl).
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0
