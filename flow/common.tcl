# Loading and saving the layout between stages

source flow/settings.tcl
set build_dir $::env(NRU_BUILD)

# Options that only the installed place-and-route tool takes
set tree_options {}
set tree_repair_options {}
set hold_options {}
# The ECO's repair of setup, slew and load on the routed layout; routes what it changed. The plain form repairs on
# the parasitics at hand and routes once; the installed tool's options may give a form that extracts, routes and
# extracts again, and takes back a round that loses.
proc eco_routed_repair {setup_margin rules route_options} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_options
}
# Options of detailed_route that route some nets first and let them give way last; the plain router has none.
proc first_nets_option {names} { return {} }
if {[info exists ::env(NRU_TOOL_OPTIONS)]} { source $::env(NRU_TOOL_OPTIONS) }

proc read_views {{corners slow}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    if {$corners eq "slow"} {
        read_liberty $::slow_lib
        read_liberty $::sram_lib
        return
    }
    # The SRAM has a typical view only, so it stands in at both corners.
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set ::${corner}_lib]
        read_liberty -corner $corner $::sram_lib
    }
}

proc read_constraints {} {
    set ::nru_scan_enable_free 1
    read_sdc constraints/func.sdc
    set_wire_rc -signal -resistance $::signal_wire_resistance -capacitance $::signal_wire_capacitance
    set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::clock_wire_capacitance
}

proc load_stage {stage {corners slow}} {
    read_views $corners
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
    set line [format "stage %s: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    set file [open $path w]
    puts $file $line
    close $file
    puts $line
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# Registers, macros and clock gates clocked through a net, past buffers, inverters and clock gates
proc clock_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets next]
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output "NULL"
            foreach name {X Y GCLK} {
                if {$output eq "NULL" && [$inst findITerm $name] ne "NULL"} { set output [$inst findITerm $name] }
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL" || ([[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL")} {
                lappend sinks [$inst getName]
            } else {
                # A clock gate captures its enable, so it counts with the registers
                if {[$inst findITerm GCLK] ne "NULL"} { lappend sinks [$inst getName] }
                lappend nets [$output getNet]
            }
        }
    }
    return $sinks
}

proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc launch_slack {cells} { worst_of [find_timing_paths -from [get_cells $cells] -path_delay max -group_path_count 1] }
proc capture_hold {cells corner} { worst_of [find_timing_paths -to [get_cells $cells] -path_delay min -corner $corner -group_path_count 1] }
proc ends_slack {pins} { worst_of [find_timing_paths -to [get_pins $pins] -path_delay max -group_path_count 1] }
proc at_least {value floor} { expr {$value eq "" || $value >= $floor} }
proc floor_of {value guard} { expr {$value eq "" ? $guard : min($value, $guard)} }
# Latest clock arrival at the slow corner over the clock pins of these instances
proc latest_clock_arrival {cells} {
    set latest 0
    foreach cell $cells {
        foreach pin [get_pins -quiet $cell/CLK] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" && $arrival > $latest} { set latest $arrival }
        }
    }
    return $latest
}

# A delay cell in front of the clock input of an instance is taken out again.
proc remove_clock_pad {pad} {
    set inst [[block] findInst $pad]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Later clocks for the ends that input ports reach with less setup slack than the margin: their input delay
# counts from the mean clock arrival, and some of their registers are clocked well before it. A leaf's driver gets
# the shortest delay cell in front of its clock input that brings the ends to the margin, or else the longest one
# that its registers allow: every path that they start keeps the setup margin (or what it had), and every path
# that they capture keeps the hold guard at the fast corner (or what it had), so that no hold repair follows.
proc delay_input_leaves {margin hold_guard max_paths cells prefix} {
    set needs [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $max_paths -slack_max $margin] {
        if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} continue
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$end eq "NULL"} continue
        set clock_pin [[$end getInst] findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict lappend needs [[$clock_pin getNet] getName] "[[$end getInst] getName]/[[$end getMTerm] getName]"
    }
    set delayed 0
    set latest 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" && $arrival > $latest} { set latest $arrival }
    }
    dict for {leaf ends} $needs {
        set net [[block] findNet $leaf]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        set clock_input ""
        foreach name {A CLK} {
            if {$clock_input eq "" && [$driver findITerm $name] ne "NULL"} { set clock_input $name }
        }
        if {$clock_input eq ""} continue
        set sinks [clock_sinks_below $net]
        set ends [lsort -unique $ends]
        set before [ends_slack $ends]
        if {$before eq ""} continue
        set launch_floor [floor_of [launch_slack $sinks] $margin]
        set hold_floor [floor_of [capture_hold $sinks fast] $hold_guard]

        set parent [[$driver findITerm $clock_input] getNet]
        set held [$parent isDoNotTouch]
        $parent setDoNotTouch 0
        set pad ""
        set kept ""
        set limit ""
        foreach cell $cells {
            if {$pad eq ""} {
                set pad [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/$clock_input] \
                    -location [lmap dbu [$driver getLocation] { to_um $dbu }] -buffer_name $prefix -net_name $prefix]]
            } else {
                replace_cell $pad $cell
            }
            set launch [launch_slack $sinks]
            set hold [capture_hold $sinks fast]
            set arrival [latest_clock_arrival $sinks]
            if {![at_least $launch $launch_floor] || ![at_least $hold $hold_floor] || $arrival > $latest + $::clock_pad_latency_room} {
                set limit [format "with %s, setup from its registers %s ns (floor %.3f), hold into them %s ns (floor %.3f), latest clock %.3f ns (latest sink %.3f ns)" \
                    $cell $launch $launch_floor $hold $hold_floor $arrival $latest]
                break
            }
            if {[ends_slack $ends] < $before + 0.005} {
                set limit "with $cell, its ends gain nothing"
                break
            }
            set kept $cell
            if {[ends_slack $ends] >= $margin} break
        }
        if {$kept eq ""} {
            remove_clock_pad $pad
            puts [format "clock: leaf %s (%d ends at %.3f ns) is left as it is: %s" $leaf [llength $ends] $before $limit]
        } else {
            replace_cell $pad $kept
            puts [format "clock: leaf %s clocked later by %s, %d ends from %.3f to %.3f ns, %d sinks, hold at fast %.3f ns" \
                $leaf $kept [llength $ends] $before [ends_slack $ends] [llength $sinks] [capture_hold $sinks fast]]
            incr delayed
        }
        $parent setDoNotTouch $held
    }
    return $delayed
}

# The pin that drives an input, through buffers and inverters (told by their Liberty function, since repair picks
# bufinv, dlygate and the like), and whether an odd number of inverters lies between
proc logic_source {iterm} {
    set odd 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none $odd] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return [list [$net getName] $odd] }
        set cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
        if {[llength $cell] && ([[lindex $cell 0] is_buffer] || [[lindex $cell 0] is_inverter])} {
            if {[[lindex $cell 0] is_inverter]} { set odd [expr {!$odd}] }
            foreach candidate [[$driver getInst] getITerms] {
                if {[$candidate isInputSignal]} { set iterm $candidate }
            }
        } else {
            return [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $odd]
        }
    }
}

# Two inputs driven alike: from one pin, or from cells of one function, sizes aside, whose inputs are driven alike
proc same_logic {first second depth} {
    lassign [logic_source $first] first_source first_odd
    lassign [logic_source $second] second_source second_odd
    if {$first_odd != $second_odd} { return 0 }
    if {$first_source eq $second_source} { return 1 }
    if {$depth == 0 || [string first / $first_source] < 0 || [string first / $second_source] < 0} { return 0 }
    set first_inst [[block] findInst [file dirname $first_source]]
    set second_inst [[block] findInst [file dirname $second_source]]
    if {$first_inst eq "NULL" || $second_inst eq "NULL"} { return 0 }
    regsub {_[0-9]+$} [[$first_inst getMaster] getName] {} first_function
    regsub {_[0-9]+$} [[$second_inst getMaster] getName] {} second_function
    if {$first_function ne $second_function || [file tail $first_source] ne [file tail $second_source]} { return 0 }
    foreach iterm [$first_inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set name [[$iterm getMTerm] getName]
        set other [$second_inst findITerm $name]
        if {$other eq "NULL" || ![same_logic $iterm $other [expr {$depth - 1}]]} { return 0 }
    }
    return 1
}

# Copies of a clock gate take their enable and test inputs from the logic that drives the original's. The
# equivalence check pairs a copy with its original only when both inputs are built alike, and a repair that
# rebuilds the original's enable logic alone (run R26: three gates of the result queues) leaves every copy
# without a partner. A copy whose input comes from elsewhere is joined to the original's net again.
proc rejoin_gate_copies {} {
    set joined 0
    foreach inst [[block] getInsts] {
        set property [odb::dbStringProperty_find $inst clock_gate_original]
        if {$property eq "NULL"} continue
        set original [[block] findInst [$property getValue]]
        if {$original eq "NULL"} { error "clock gate copy [$inst getName]: its original [$property getValue] is gone" }
        foreach pin {GATE SCE} {
            set copy_pin [$inst findITerm $pin]
            set original_pin [$original findITerm $pin]
            if {[same_logic $copy_pin $original_pin 4]} continue
            $copy_pin disconnect
            $copy_pin connect [$original_pin getNet]
            puts "clock gate copy [$inst getName]: $pin joined to the net of [$original getName]"
            incr joined
        }
    }
    return $joined
}

# Delay cells in front of clock drivers that legalization took far from the driver that they feed come out again:
# on such a wire a cell gives about twice its delay and its leaf comes late (runs R15 and R24, and trial C3, where a
# pad went 381.7 um and hold at the fast corner fell to -0.495 ns). Cells named in the record were there before.
proc take_back_far_pads {record pattern reach} {
    set taken 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $record $name] || ![string match $pattern $name]} continue
        lassign [$inst getLocation] x y
        set distance 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            set distance [expr {max($distance, abs($x - $load_x) + abs($y - $load_y))}]
        }
        if {$distance <= [to_dbu $reach]} continue
        remove_clock_pad $name
        puts [format "clock: %s taken out again, legalized %.1f um from the driver that it feeds" $name [to_um $distance]]
        incr taken
    }
    return $taken
}
