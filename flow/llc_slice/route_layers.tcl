# Global routing capacity by layer
# M2 carries a rail in every row and most pin access, so it keeps half its
# tracks free for the detailed router. Over the partitions only M7 is open
# to the top, and the query, register and test paths between the north band
# and control cross the banks on it, so it keeps the same share as M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
