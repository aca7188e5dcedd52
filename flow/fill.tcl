# Filler cells and the final timing on extracted wires

source flow/common.tcl
set ::clock_tree_built 1
load_stage 13_drt $corners
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement

# Databases and DEF are written before extraction, which drops the router's patches.
save_stage 14_fill

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
report_stage 14_fill
