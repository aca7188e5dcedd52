# Clock tree, then the port budgets against the built tree and repair at both corners

source flow/common.tcl
load_stage 10_detail $corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

source flow/trunk.tcl
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }
# Trunk wires at twice the width and twice the spacing on the clock layers: half the resistance and less
# coupling, for the feed from the corner and the chains (doc/floorplan.rst, Clocks)
create_ndr -name clock_trunk -width [list met3 *$clock_trunk_wire_scale met4 *$clock_trunk_wire_scale] \
    -spacing [list met3 *$clock_trunk_wire_scale met4 *$clock_trunk_wire_scale]
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# The builder makes the levels under each tap and under each clock gate, and the ring clock's tree. The
# SRAM clock pins are sinks of the taps, so they are balanced with the registers.
set gated_nets {}
foreach inst [[block] getInsts] {
    if {![string match $clock_gate_master [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}
set ring_net [[[block] findBTerm ring_clk] getNet]

# Gated trees first, then the trees under the taps, which count the time behind each gate. Early taps
# then get delay cells in front of their chains.
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
clock_tree_synthesis -clk_nets [concat $tap_nets [list [$ring_net getName]]] -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set windows [report_taps built]
set target [latest_arrival $windows]
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    if {[pad_taps $windows $target] == 0} break
    detailed_placement
    estimate_parasitics -placement
    set windows [report_taps padded_$round]
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_stage 11_cts_tree
report_taps tree

# Port delays now count from the mean arrival of the tree, by a reference register chosen on the estimated wires.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$tree_repair_options
puts "clock: [rejoin_gate_copies] clock-gate copy inputs joined to their original's"
puts "clock: [delay_input_leaves $clock_input_margin $clock_input_hold_guard $eco_skew_paths $clock_input_delay_cells clock_input_pad] leaves clocked later for inputs' ends"
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
puts "clock: [take_back_far_pads {} clock_input_pad* $clock_pad_reach] delay cells taken out again"
check_placement -verbose

estimate_parasitics -placement
report_stage 11_cts
report_clock_skew > $build_dir/reports/11_cts.skew.rpt

save_stage 11_cts
