# Slack in every mode, and slew and load against the constraints' limits, at one corner on extracted parasitics.
# Each corner gets a session of its own, as in sign-off, because the port delays count from the clock's mean
# arrival, which a session with several corners takes from one reference pin for all of them.
# NRU_LAYOUT: .odb or .def; NRU_CORNER: a corner's Liberty name; NRU_SPEF_DIR: CORNER.spef; NRU_SDC_DIR: the mode files

source flow/settings.tcl
set corner $::env(NRU_CORNER)
set modes {func shift capture}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
read_liberty -corner $corner $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $sram_lib
set layout $::env(NRU_LAYOUT)
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }
set ::clock_tree_built 1
read_spef -corner $corner $::env(NRU_SPEF_DIR)/$corner.spef
read_spef -name $corner $::env(NRU_SPEF_DIR)/$corner.spef

# The first mode takes over the default scene; the test modes get their own.
foreach mode $modes {
    read_sdc -mode $mode $::env(NRU_SDC_DIR)/$mode.sdc
    if {$mode eq [lindex $modes 0]} {
        set scene($mode) $corner
    } else {
        define_scene $mode -mode $mode -liberty [list [get_name [lindex [get_libs sky130_fd_sc_hd__*] 0]] [get_name [lindex [get_libs sky130_sram*] 0]]] -spef $corner
        set scene($mode) $mode
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

proc failing_ends {delay scene} {
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} { incr count }
    }
    return $count
}

proc violators {kind scene} {
    with_output_to_variable text { report_check_types -$kind -violators -scenes $scene }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

foreach mode $modes {
    puts [format "timing %-7s %-12s setup %7.3f ns %5d ends   hold %7.3f ns %5d ends" $mode $corner \
        [worst_slack -max -scene $scene($mode)] [failing_ends max $scene($mode)] \
        [worst_slack -min -scene $scene($mode)] [failing_ends min $scene($mode)]]
}
set main $scene([lindex $modes 0])
# Mean clock arrival at the registers, from which the port budgets count
puts [format "latency %-12s clk %.3f ns   ring_clk %.3f ns" $corner [mean_clock_arrival clk $main] [mean_clock_arrival ring_clk $main]]
puts [format "electrical %-12s slew %4d pins   capacitance %4d pins   fanout %4d pins" $corner \
    [violators max_slew $main] [violators max_capacitance $main] [violators max_fanout $main]]
report_check_types -max_slew -max_capacitance -violators -scenes $main
report_checks -path_delay min -scenes $main -group_path_count 3 -digits 3
