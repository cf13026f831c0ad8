# ==============================================================================
# pre_global_route.tcl : routing layers and capacity
# ==============================================================================

# Pin access crowds M2 and the SRAM pins crowd M4 at the channel mouths, so
# those keep the largest reserve. M7 has already lost a third of its tracks to
# the band obstructions. Run C1 left 43% of M2 and 26% of M3 in use with
# 0.45 and 0.25 here, and its detailed routing took 65 minutes for the first
# iteration with 21,964 violations left: M2 and M3 now keep more room for
# the router's pin access, and the upper layers take the difference.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -signal M2-M7 -clock M4-M7
