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

# The B-step makes no routed repair of this tool: on run R41's layout each of its rounds lost 0.53 to 0.81 ns of setup
# and was undone. Its incremental global route found the edges of the channels between the macro rows over
# capacity, all with free tracks, and sent the new nets round the macros (a net between buffers 360 um apart was
# routed 2,250 um). The B-step's own rounds route their new nets as if that capacity had no limit: a replayed round
# of repair then routed clean, and setup fell from +0.067 to +0.034 ns rather than to -1.099 ns (R41's A-step layout).
set round_route_options [list -infinite_cap]
