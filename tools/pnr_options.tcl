# Options of laypnr beyond OpenROAD's, read by flow/common.tcl

# The tree builder trades skew for slack unless -max_skew bounds it.
set tree_options [list -max_skew $clock_skew_bound -max_slew $clock_leaf_slew]
