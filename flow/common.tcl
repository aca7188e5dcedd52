# Loading and saving the layout between stages

source flow/settings.tcl
set build_dir $::env(NRU_BUILD)

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_liberty $::slow_lib
    read_liberty $::sram_lib
}

proc read_constraints {} {
    set ::nru_scan_enable_free 1
    read_sdc constraints/func.sdc
    set_wire_rc -signal -resistance $::signal_wire_resistance -capacitance $::signal_wire_capacitance
    set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::clock_wire_capacitance
}

proc load_stage {stage} {
    read_views
    read_db $::build_dir/$stage.odb
    read_constraints
    set_dont_use $::dont_use
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

proc block {} { ord::get_db_block }
proc to_dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc to_um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

proc sram_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} { lappend found $inst }
    }
    return $found
}

proc report_stage {stage} {
    file mkdir $::build_dir/reports
    set path $::build_dir/reports/$stage.timing.rpt
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set file [open $path w]
    puts $file [format "stage %s: setup wns %.3f ns, tns %.2f ns" $stage $wns $tns]
    close $file
    puts [format "stage %s: setup wns %.3f ns, tns %.2f ns" $stage $wns $tns]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
