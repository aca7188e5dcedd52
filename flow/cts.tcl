# Clock tree, then the port budgets against the built tree and repair at both corners

source flow/common.tcl
load_stage 10_detail $corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# The SRAM clock pins are sinks of the register tree, so they are balanced with the registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_stage 11_cts_tree

# Port delays now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 11_cts
report_clock_skew > $build_dir/reports/11_cts.skew.rpt

save_stage 11_cts
