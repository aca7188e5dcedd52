# Detailed route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 12_grt $corners
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/13_drt.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas

save_stage 13_drt
