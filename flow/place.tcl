# Global placement

source flow/common.tcl
load_stage 6_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_stage 7_place

save_stage 7_place
