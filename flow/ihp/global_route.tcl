# Global routing layers on IHP SG13G2

# Keep Metal2 and Metal3 sparse, because crowding them slows detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
