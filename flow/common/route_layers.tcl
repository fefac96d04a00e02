# Global routing capacity by layer
# M2 carries a rail in every row and most pin access, so it keeps half its
# tracks free for the detailed router. The straps already block their own
# share of M5 and M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
