# ECO on the routed layout: the last setup, hold and slew misses on extracted wires, then an incremental route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 14_fill $corners
set_propagated_clock [all_clocks]

# Parasitics as sign-off extracts them: the kit's rules for each corner and its via resistances
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
foreach corner $corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $extraction_rules_by_corner $corner]
    write_spef $build_dir/15_eco_before.$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/15_eco_before.$corner.spef
    read_spef -name 15_eco_before.$corner $build_dir/15_eco_before.$corner.spef
}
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
if {$electrical > 0} { repair_design -slew_margin $slew_margin -cap_margin $cap_margin }

# Setup where it fails. The routed layout reads up to 2 ns worse here than on the global routes, so the
# repair may rebuild and copy logic; the port buffers are kept by dont_touch.
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options

# Hold and removal in the test modes, where the resets and scan inputs come straight from the tester.
# Cells are not made smaller for room here, since the functional mode's setup is out of view.
foreach mode {shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [list [set ${corner}_lib] $sram_lib] -spef 15_eco_before.$corner
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down {*}$hold_options
foreach mode {shift capture} {
    set_mode $mode
    puts [format "eco: %s mode hold wns %.3f ns" $mode [worst_slack -min]]
}
set_mode func

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/15_eco.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas

filler_placement $fill_cells
global_connect
check_placement
save_stage 15_eco
