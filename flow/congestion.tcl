source flow/config.tcl
set_thread_count $threads

read_db $build_dir/place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# overflow estimate only, nothing is written back
global_route -allow_congestion -verbose
