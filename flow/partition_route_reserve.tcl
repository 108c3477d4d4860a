# ROUTING RESERVE
# Cell pins are reached from M2 and M3, which keep the platform's 25% of
# tracks for pin access. M4 to M6 carry the through routes of the crosstalk
# array, where detailed routing can use nearly every track, so they keep 15%
# as at the top. With 25% on every layer the global route of the grade's
# crosstalk partition left one-track overflows with free tracks in the
# middle of the array.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
