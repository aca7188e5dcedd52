# ECO on the routed layout: the last setup, hold and slew misses on extracted wires, then an incremental route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 14_fill $corners
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
report_stage 15_eco_before

# Fillers come out so that new and resized cells find room.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -start_incremental
# Slew and load are repaired only where they fail, because the repair also buffers reset nets against
# crosstalk, which no limit asks for and which lengthens the recovery paths.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $electrical slew, load and fanout violations"
if {$electrical > 0} { repair_design }

# Hold is repaired only at the ends that miss, and setup only where it fails, without rebuilding or removing
# cells, to keep the change small.
repair_timing -hold -hold_margin $eco_hold_margin
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/15_eco.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas

filler_placement $fill_cells
global_connect
check_placement
save_stage 15_eco

extract_parasitics -ext_model_file $extraction_rules
report_stage 15_eco
