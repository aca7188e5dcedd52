# Figures for the B-step on a routed layout with the sign-off's parasitics: pins whose transition
# exceeds 0.8 ns at the slow corner, and hold endpoints within 20 ps of failing at the fast corner.
# NRU_DEF: the layout; NRU_SPEF_DIR: the sign-off's parasitics.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(NRU_DEF)
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(NRU_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(NRU_SPEF_DIR)/ff_n40C_1v95.spef

# Transition over 0.8 ns at the slow corner, counted by driven net
set_max_transition 0.8 [current_design]
with_output_to_variable slews { report_check_types -max_slew -violators -corner slow }
set over [regexp -all -line {\(VIOLATED\)} $slews]
puts [join [lrange [split $slews "\n"] 0 8] "\n"]
puts "bstep: pins over 0.8 ns at ss_100C_1v60: $over"

# Hold endpoints with less than 20 ps of slack at the fast corner
set near 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.020] {
    incr near
}
puts "bstep: hold endpoints under 20 ps at ff_n40C_1v95: $near"
