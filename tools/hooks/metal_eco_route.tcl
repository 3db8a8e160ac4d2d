# Metal-only change: the change's nets keep to the layers that the level allows it; the router runs without
# timing, since the held nets are special wiring to it
set_net_routing -layers $::metal_eco_layers $::eco_nets
lappend ::metal_eco_route_args -no_timing
