# ECO on the routed layout: the last setup, hold and slew misses on extracted wires, an incremental route,
# then rounds of extraction, repair and rerouting until slew, load and antennas are clean

source flow/common.tcl
set ::clock_tree_built 1
load_stage 14_fill $corners

# The functional constraints are read again into a mode of their own. The first named mode takes the
# place of the default one and drops its constraints, so the test modes below would otherwise leave the
# functional mode empty.
read_sdc -mode func constraints/func.sdc
set_propagated_clock [all_clocks]
set scenes [dict create]
foreach corner $corners { dict set scenes $corner $corner }

# Parasitics as sign-off extracts them: the kit's rules for each corner and its via resistances. Every
# scene of a corner reads them, so that no mode is left on older wires.
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
proc extract_corners {name} {
    foreach corner $::corners {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [dict get $::extraction_rules_by_corner $corner]
        write_spef $::build_dir/$name.$corner.spef
    }
    foreach corner $::corners {
        foreach scene [dict get $::scenes $corner] { read_spef -corner $scene $::build_dir/$name.$corner.spef }
    }
}
extract_corners 15_eco_before
foreach corner $corners { read_spef -name 15_eco_before.$corner $build_dir/15_eco_before.$corner.spef }
report_stage 15_eco_before

# Pins over their slew, load and fanout limits in any scene
proc electrical_faults {name} {
    set path $::build_dir/reports/$name.electrical.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set pins [dict create slew {} capacitance {} fanout {}]
    set kind ""
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
        if {$kind ne "" && [string match *VIOLATED* $line]} { dict lappend pins $kind [lindex $line 0] }
    }
    close $stream
    return $pins
}
proc total {pins} { tcl::mathop::+ {*}[lmap list [dict values $pins] { llength $list }] }
proc count {pins kind} { llength [dict get $pins $kind] }

# Antenna violations by the router's check and by sign-off's checker on the written DEF. The router counts
# a driver's diffusion on upper layers where sign-off's checker does not, so a long met4 run into an SRAM
# input passed here and failed at sign-off.
proc antenna_faults {name} {
    set router [check_antennas -report_file $::build_dir/reports/$name.antenna.rpt]
    set pins {}
    if {[info exists ::env(NRU_ANTENNA_CHECK)]} {
        set def $::build_dir/$name.def
        set list $::build_dir/reports/$name.antenna_pins.txt
        file delete $list
        write_def $def
        exec sh -c "NRU_DEF=$def NRU_ANTENNA_REPORT=$::build_dir/reports/$name.signoff_antenna.rpt NRU_ANTENNA_PINS=$list $::env(NRU_ANTENNA_CHECK)" \
            > $::build_dir/reports/$name.signoff_antenna.log 2>@1
        file delete $def
        set stream [open $list]
        foreach line [split [string trim [read $stream]] \n] { if {$line ne ""} { lappend pins [split $line \t] } }
        close $stream
    } else {
        puts "eco: sign-off's antenna checker is not given (NRU_ANTENNA_CHECK), so only the router's check counts"
    }
    list $router $pins
}

# Legalize, route what changed, and repair what antennas the router leaves at its end
proc reroute {} {
    detailed_placement
    global_route -end_incremental
    set layers [split $::signal_layers -]
    set options [list -output_drc $::build_dir/reports/15_eco.drc.rpt -or_seed $::route_seed \
        -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1]
    detailed_route {*}$options
    if {[check_antennas] > 0} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_placement
        detailed_route {*}$options
    }
}

# Fillers come out so that new and resized cells find room.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -start_incremental
# Slew and load are repaired only where they fail, because the repair also buffers reset nets against
# crosstalk, which no limit asks for and which lengthens the recovery paths.
set electrical [electrical_faults 15_eco_before]
puts "eco: [count $electrical slew] slew, [count $electrical capacitance] capacitance and [count $electrical fanout] fanout violations"
if {[total $electrical] > 0} { repair_design -slew_margin $slew_margin -cap_margin $cap_margin }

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
        dict lappend scenes $corner ${mode}_$corner
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down {*}$hold_options

reroute

# Rounds on the new wires. Repair times its new nets on straight estimates, but the router took some of
# them round a macro where the capture band between the copy A rows was full (150 um estimated, 1.4 mm
# routed), which left 2.3 ns of slew on the ECO's own buffers. Each round repairs on a fresh extraction,
# where a driver that is sized up keeps its wires, and puts a buffer beside each gate that sign-off's
# antenna checker still finds.
for {set round 1} {1} {incr round} {
    set name 15_eco_round$round
    file delete {*}[glob -nocomplain $build_dir/15_eco_round*.spef]
    extract_corners $name
    set electrical [electrical_faults $name]
    lassign [antenna_faults $name] router_antennas signoff_antennas
    puts [format "eco: round %d: %d slew, %d capacitance, %d fanout violations; %d antenna nets by the router, %d antenna pins by sign-off's checker" \
        $round [count $electrical slew] [count $electrical capacitance] [count $electrical fanout] $router_antennas [llength $signoff_antennas]]
    set faults [expr {[total $electrical] + $router_antennas + [llength $signoff_antennas]}]
    if {$faults == 0 || $round == $eco_rounds} break

    global_route -start_incremental
    if {[total $electrical] > 0} { repair_design -slew_margin $slew_margin -cap_margin $cap_margin }
    # Slew buffers on routed detours cost setup, so setup is repaired again on the same extraction.
    if {[worst_slack -max] < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
    foreach entry $signoff_antennas {
        lassign $entry net inst pin
        set box [[[[block] findInst $inst] findITerm $pin] getBBox]
        set location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $inst/$pin] -location $location \
            -buffer_name antenna_buffer -net_name antenna_net
    }
    reroute
}

# Counts and timing on the last extraction
foreach mode {func shift capture} {
    set_mode $mode
    foreach corner $corners {
        set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
        puts [format "eco: %s %s setup wns %.3f ns, hold wns %.3f ns" $mode $corner [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
set_mode func
report_stage 15_eco
puts [format "eco: left after %d rounds: %d slew, %d capacitance, %d fanout, %d antenna" $round \
    [count $electrical slew] [count $electrical capacitance] [count $electrical fanout] [expr {$router_antennas + [llength $signoff_antennas]}]]

filler_placement $fill_cells
global_connect
check_placement
save_stage 15_eco

# What is left passes where the pending list holds the sign-off's row for it, or where NRU_ECO_KEEP_FAULTS asks.
set listed {}
if {[info exists ::env(NRU_PENDING)]} {
    set stream [open $::env(NRU_PENDING)]
    foreach line [split [read $stream] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} { lappend listed [lindex $line 0] }
    }
    close $stream
}
set top [[block] getName]
set unlisted {}
foreach kind {slew capacitance fanout} {
    if {[count $electrical $kind] > 0 && "$top:electrical:$kind/*" ni $listed} { lappend unlisted "[count $electrical $kind] $kind" }
}
set antennas [expr {$router_antennas + [llength $signoff_antennas]}]
if {$antennas > 0 && "$top:antenna:nets" ni $listed} { lappend unlisted "$antennas antenna" }
if {$faults > 0 && [llength $unlisted] == 0} {
    puts "eco: what is left is on the pending list"
} elseif {[llength $unlisted]} {
    if {[info exists ::env(NRU_ECO_KEEP_FAULTS)] && $::env(NRU_ECO_KEEP_FAULTS)} {
        puts "eco: faults kept, as NRU_ECO_KEEP_FAULTS asks: [join $unlisted {, }]"
    } else {
        error "eco: faults left after $round rounds and not on the pending list: [join $unlisted {, }]"
    }
}
