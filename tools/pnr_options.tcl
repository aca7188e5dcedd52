# Options of laypnr beyond OpenROAD's, read by flow/common.tcl

# The tree builder trades skew for slack unless -max_skew bounds it.
set tree_options [list -max_skew $clock_skew_bound -max_slew $clock_leaf_slew]

# The repair after the tree moves no cell: its moves along late paths took registers up to 590 um from the
# leaves that the tree had built for them (257 ps of clock-pin slew at tt, run R26).
set tree_repair_options [list -skip_cell_moves]

# Hold repair on extracted wires pads only the ends that miss, not those that meet narrowly.
set hold_options [list -hold_missed_only]

# The detailed router routes these nets first and lets them give way last.
proc first_nets_option {names} { list -first_nets $names }

# The ECO's routed repair: extract, repair setup, slew and load, route again and extract, up to three rounds with
# the extra rounds that a closing miss gets, and take back a round that loses. Hold is left to the ECO's own
# extraction of each corner.
proc eco_routed_repair {setup_margin rules route_options} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold -all_gains -more_rounds \
        -extract_args [list -ext_model_file $rules] -route_args $route_options
}

# The B-step's routed repair: slew, load and setup by sizing up and buffering, with no cell moved, no logic rebuilt
# and the clock tree left as it is (no last gasp). Hold is only mended where this extraction sees it fail: with a
# margin of 25 ps it padded 3,498 ends of a layout that met hold with 60 ps on sign-off's extraction.
proc bstep_routed_repair {rules route_options} {
    repair_routed_timing -setup_margin 0 -hold_margin 0 -rounds 6 -all_gains \
        -repair_args {-sequence {size buffer} -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves -skip_last_gasp -skip_size_down -copy_registers off} \
        -hold_args {-skip_size_down -hold_missed_only} -extract_args [list -ext_model_file $rules] -route_args $route_options
}
