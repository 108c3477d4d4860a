# ROUTING RESERVE
# The platform holds back 25% of every layer's tracks for pin access and
# detailed routing. The top's own cells are repeaters and a few registers in
# its channels, whose pins are reached from M2 and M3, so those layers keep
# the platform's reserve. M4 to M7 carry only through routes across the
# channels, where detailed routing can use every track, and keep 15%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
