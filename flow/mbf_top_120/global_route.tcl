source [file join [file dirname [info script]] .. global_route.tcl]

# the top's adjustments, as in release 1.0's top
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
