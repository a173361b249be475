# ROUTING LAYERS
# The spine's buses run east and west, so only the horizontal layers (M2, M4,
# M6) overflow, at the crossbar columns in the middle of the spine. M4 and M6
# keep less in reserve there, M2 keeps the flow's share for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
