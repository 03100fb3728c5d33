# Global routing capacity of tcu, for the route stage alone

# With the platform's reserve of 0.25 on every layer the overflow was horizontal, a track or two
# an edge, where the central gap's buses turn west over the macro tops, and over the macro rows
# M6 is the only horizontal layer. Detailed routing of that layout closed with no violation, so
# the horizontal layers give part of their reserve to the global router, M6 the most.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.1
