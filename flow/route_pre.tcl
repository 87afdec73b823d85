# LAYER CAPACITY
# The platform's uniform 0.25 is kept. With it the first global route left 107 overflows after
# five rip-up passes, all horizontal and at the mouths of the two middle pin channels, and none
# after seven, with M3 the fullest layer at 50%.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
