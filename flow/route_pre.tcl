# LAYER CAPACITY
# The first pass left most detailed routing violations on M2 (end-of-line keep-out, shorts and
# spacing among the cell pins), with M2 at 40% of its global-route capacity. M2 and M3 keep
# more of their tracks for pin access here, and the upper layers take the rest. On the clock
# tree's database this moved a quarter of the M2 demand up, with no overflow, and halved the
# setup TNS at global route.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -signal M2-M7 -clock M4-M7
