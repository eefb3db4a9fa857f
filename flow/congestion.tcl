# Congestion estimate of the placed block by a trial global route, which is not kept

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_db $build_dir/3_place.odb
read_timing_views ss
read_sdc $func_sdc
set_wire_parasitics
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_layer_adjustment

global_route -verbose -allow_congestion -congestion_report_file $build_dir/3_place_congestion.rpt

