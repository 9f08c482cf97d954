# Global routing capacity

# Detailed routing of run signoff_01 put two thirds of its first-pass violations on M2, with M5 to M7
# nearly empty. Reserve more of M2 to M4 in global routing, so that long nets rise to the upper layers.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
