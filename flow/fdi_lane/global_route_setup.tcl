# =============================================================================
# global_route_setup.tcl
# Layer adjustments of the partition's global route
# =============================================================================

# The partition routes on M2 to M5 only, and its data flows west to east, so
# M2 and M4 carry the horizontal demand. At the stock 0.25 on every layer, M2
# took 63% of its tracks and M5 under 5%. M2 is the pin-access layer, so the
# global route is steered off it onto M4 to give the detailed router room.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
