# ROUTING RESERVE
# The platform holds back 25% of every layer's tracks for pin access and
# detailed routing. The top's rows hold few cells, and its east-west nets to
# the slot all pass the row channel under the notch (6.75 um), where that
# reserve left the global routes 4 tracks short while detailed routing closed
# with tracks to spare. The top keeps 15%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
