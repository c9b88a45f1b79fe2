source [file join [file dirname [info script]] .. flow setup.tcl]

read_physical_libraries
read_def $results/6_place.def

# the global route step's layer adjustments, on the placed design before the tree
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -verbose

set options {
    -display_option {Layers/Metal1 false}
    -display_option {Nets/Signal false}
    -display_option {Nets/Clock false}
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Misc/Instances/Names false}
    -display_option {Misc/Instances/Pins false}
    -display_option {{Heat Maps/Routing Congestion} true}
}

# the whole die, and the CF channel's east mouth with the north edge east of it
save_image -width 1400 {*}$options $results/reports/congestion.png
save_image -width 1200 -area {700 780 1300 1224} {*}$options $results/reports/congestion_cf_mouth.png
