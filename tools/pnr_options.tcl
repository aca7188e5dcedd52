# Options of laypnr beyond OpenROAD's, read by flow/common.tcl

# The tree builder trades skew for slack unless -max_skew bounds it.
set tree_options [list -max_skew $clock_skew_bound -max_slew $clock_leaf_slew]

# Hold repair on extracted wires pads only the ends that miss, not those that meet narrowly.
set hold_options [list -hold_missed_only]
