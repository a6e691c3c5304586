# Routing settings of the stages that edit a routed block (releases 1.1, 1.2 and 1.3)

# Route signals on Metal2 to Metal5 and keep clock nets on Metal4 and Metal5
# These are the base flow's layer ranges (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and the clock range
# in route_setup.tcl), so a net that a stage reroutes lands on the layers the first route used.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Hold back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
# These are the values of the flow's placement-time estimate (fastroute.tcl), not those of its
# global route (route_setup.tcl: 15% of Metal2 with region cuts in the lane band, 20% of Metal3,
# 5% above). The global route's lower values and its region cuts were set to fit the first route
# of the whole block through the narrowest channel of the lane band. A stage on a routed block
# routes only the nets that it touches, in the room that the other nets leave, and there a larger
# share held back on the lower metals keeps pin access free for the cells under the new wires and
# pushes longer runs up. Releases 1.1 and 1.2 were routed with these values, and release 1.3 keeps
# them, so that the three stages route alike.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Give the detailed router the same layer range as the signals
set eco_detailed_route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
