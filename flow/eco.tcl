# ECO on the routed layout: the last setup, hold and slew misses on extracted wires, an incremental route,
# then rounds of extraction, repair and rerouting until slew, load and antennas are clean

source flow/common.tcl
set ::clock_tree_built 1
set corners $eco_corners
load_stage 14_fill $corners

# The functional constraints are read again into a mode of their own. The first named mode takes the
# place of the default one and drops its constraints, so the test modes below would otherwise leave the
# functional mode empty.
read_sdc -mode func constraints/func.sdc
set_propagated_clock [all_clocks]
set scenes [dict create]
foreach corner $corners { dict set scenes $corner $corner }

# Parasitics as sign-off extracts them: the kit's rules for each corner and its via resistances. Every scene of a
# corner reads them, so that no mode is left on older wires. Where NRU_EXTRACT_RUN names the timer's own tool, the
# extraction runs there, one process a corner, on a DEF of the layout, as sign-off's does: this tool's own
# extraction read the clock to an export SRAM 0.17 ns early at the typical corner, and so a hold miss of 18 ps
# as 0.114 ns met (trial on the layout of run R06's commit with padded clock leaves).
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
set corner_names [dict create slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80]
proc extract_corners {name} {
    if {[info exists ::env(NRU_EXTRACT_RUN)]} {
        set def $::build_dir/$name.def
        set folder $::build_dir/$name.parasitics
        write_def $def
        set jobs {}
        set waits {}
        foreach corner $::corners {
            set corner_name [dict get $::corner_names $corner]
            lappend jobs "NRU_LAYOUT=$def NRU_CORNERS=$corner_name NRU_OUT=$folder $::env(NRU_EXTRACT_RUN) scripts/extract_corners.tcl > $::build_dir/$name.$corner.extract.log 2>&1 & $corner=\$!;"
            lappend waits "wait \$$corner"
        }
        exec sh -c "[join $jobs { }] [join $waits { && }]"
        foreach corner $::corners {
            file rename -force $folder/[dict get $::corner_names $corner].spef $::build_dir/$name.$corner.spef
        }
        file delete -force $folder $def
    } else {
        foreach corner $::corners {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file [dict get $::extraction_rules_by_corner $corner]
            write_spef $::build_dir/$name.$corner.spef
        }
    }
    foreach corner $::corners {
        foreach scene [dict get $::scenes $corner] { read_spef -corner $scene $::build_dir/$name.$corner.spef }
    }
    reference_arrival
}
# The port budgets' reference register is the one nearest the mean clock arrival, chosen when the constraints are
# read, so they are read again on each extraction: read on zero-wire timing, they put the input paths 0.074 ns
# better than on the extraction (trial R37, review L1), and R26's ECO saw +0.024 ns where sign-off saw -0.033 ns.
proc reference_arrival {} {
    read_sdc -mode func constraints/func.sdc
    set_mode func
    set_propagated_clock [all_clocks]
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

# Cells as they stand: master and place, by name
proc cell_record {} {
    set record {}
    foreach inst [[block] getInsts] { dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
    return $record
}

# Legalize, route what changed, and repair what antennas the router leaves at its end. Cells that stand as in the
# record are locked while the new and resized ones are legalized, so that no wire of an unchanged cell moves.
proc legalize {record} {
    set status {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        dict set status $name [$inst getPlacementStatus]
        if {[dict exists $record $name] && [dict get $record $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        $inst setPlacementStatus [expr {[dict exists $status $name] ? [dict get $status $name] : "PLACED"}]
    }
}
proc reroute {record} {
    legalize $record
    global_route -end_incremental
    set layers [split $::signal_layers -]
    set options [list -output_drc $::build_dir/reports/15_eco.drc.rpt -or_seed $::route_seed \
        -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1]
    detailed_route {*}$options
    if {[check_antennas] > 0} {
        set record [cell_record]
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        legalize $record
        detailed_route {*}$options
    }
}

# Early clock sinks get delay on the routed tree. Sinks that no clock gate feeds (the export queue's words and the
# SRAM clock pins) come a gate's delay before the gated registers under the same tap, and the taps were balanced
# on estimates: on sign-off's parasitics the export words came 0.45 ns before the mean arrival and the export SRAMs'
# clock pins 1.06 ns before the latest register (run R06). A leaf whose sinks all come early gets a delay cell in
# front of its driver, so the driver still drives the sinks; early SRAM clock pins on a leaf with other sinks get a
# strong buffer of their own and the delay cell in front of that. The delay is at most a share of the leaf's distance
# to the mean, so that no sink becomes the latest.
proc clock_name_of {pin} { lmap clock [get_property $pin clocks] { get_property $clock full_name } }
# An early leaf of SRAM clock pins alone, whose driver is fed by a buffer that drives nothing else, is made later
# in place: that buffer becomes the delay cell, no wider than itself, that brings the pins nearest the mean arrival
# on the present extraction. Nothing is added or moved, so no legalization can take the cell from its wire: a delay
# cell inserted in front of such a leaf was legalized 235 um (run R15) and 276 um (trial R24) from the buffer that it
# drove, and came out at about twice its Liberty delay. The leaf's own strong driver still drives the pins, so their
# slew stays as it was. Hold into the SRAMs keeps the guard, or what it had, at every corner: their view is typical
# alone, so a delay on their clock can cost more hold at ss than at ff (trial R39: -0.612 ns at an export SRAM's
# address pins). Returns 1 when the buffer was changed.
proc latest_of {pins} { tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }] }
proc hold_at_corners {cells} {
    set worst ""
    foreach corner $::corners {
        set hold [capture_hold $cells $corner]
        if {$hold ne "" && ($worst eq "" || $hold < $worst)} { set worst $hold }
    }
    return $worst
}
proc retime_sram_leaf {driver_inst clock_input early target} {
    set feed_net [[$driver_inst findITerm $clock_input] getNet]
    if {$feed_net eq "NULL"} { return 0 }
    set feed ""
    set loads 0
    foreach iterm [$feed_net getITerms] {
        if {[$iterm isOutputSignal]} { set feed [$iterm getInst] } else { incr loads }
    }
    if {$feed eq "" || $loads != 1 || [$feed_net getBTerms] ne ""} { return 0 }
    set pins [lmap iterm $early { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set original [[$feed getMaster] getName]
    if {![string match $::clock_leaf_feed_masters $original]} { return 0 }
    set width [[$feed getMaster] getWidth]
    set before [latest_of $pins]
    set best $original
    set best_gap [expr {abs($target - $before)}]
    set best_arrival $before
    set input_net [[$feed findITerm A] getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    set sinks [lsort -unique [lmap iterm $early { [$iterm getInst] getName }]]
    set hold_before [hold_at_corners $sinks]
    set hold_floor [expr {$hold_before eq "" ? $::clock_pad_hold_guard : min($hold_before, $::clock_pad_hold_guard)}]
    foreach candidate $::clock_leaf_feed_cells {
        if {[[[ord::get_db] findMaster $candidate] getWidth] > $width} continue
        replace_cell [$feed getName] $candidate
        set arrival [latest_of $pins]
        if {![at_least [hold_at_corners $sinks] $hold_floor]} continue
        if {abs($target - $arrival) < $best_gap} {
            set best $candidate
            set best_gap [expr {abs($target - $arrival)}]
            set best_arrival $arrival
        }
    }
    replace_cell [$feed getName] $best
    $feed setDoNotTouch $held
    if {$best eq $original} { return 0 }
    foreach net [list $input_net $feed_net] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts [format "eco: SRAM leaf %s, %d pins from %.3f to %.3f ns (mean %.3f ns): its feed %s from %s to %s in place, hold %s to %.3f ns" \
        [[[$driver_inst findITerm $clock_input] getNet] getName] [llength $pins] $before $best_arrival $target [$feed getName] $original $best \
        [if {$hold_before eq ""} { list none } else { format %.3f $hold_before }] [hold_at_corners $sinks]]
    return 1
}

proc pad_early_leaves {} {
    # Arrival of each sink of clk, by its database pin
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        if {"clk" ni [clock_name_of $pin]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set arrivals $iterm $arrival }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [tcl::mathfunc::max {*}$values]
    set threshold [expr {max($latest - $::clock_leaf_window, $mean - $::clock_leaf_port_window)}]
    puts [format "eco: %d clock sinks, mean %.3f ns, latest %.3f ns; sinks before %.3f ns are early" [llength $values] $mean $latest $threshold]
    set leaves [dict create]
    dict for {iterm arrival} $arrivals {
        if {$arrival < $threshold} { dict lappend leaves [[$iterm getNet] getName] $iterm }
    }
    set padded 0
    dict for {net_name early} $leaves {
        set net [[block] findNet $net_name]
        set driver ""
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {$iterm ni $early} {
                incr others
            }
        }
        if {$driver eq ""} continue
        set driver_inst [$driver getInst]
        set early_latest [tcl::mathfunc::max {*}[lmap iterm $early { dict get $arrivals $iterm }]]
        # At most a share of the distance to the mean, for the cell's wire: with the trunk's delay cells and the
        # whole distance, a 0.70 ns cell took an export SRAM's clock from 2.9 to 3.98 ns in a trial.
        set deficit [expr {($mean - $early_latest) * $::clock_leaf_share}]
        set cell ""
        foreach candidate $::clock_leaf_delay_cells {
            lassign $candidate master delay
            if {$delay <= $deficit} { set cell $master; break }
        }
        if {$cell eq ""} continue
        set location [lmap dbu [$driver_inst getLocation] { to_um $dbu }]
        set sram_pins 1
        foreach iterm $early {
            if {[[[$iterm getInst] getMaster] getName] ne $::sram_master} { set sram_pins 0 }
        }
        # The driver's clock input: a buffer's or inverter's A, a clock gate's CLK
        set clock_input ""
        foreach name {A CLK} {
            if {$clock_input eq "" && [$driver_inst findITerm $name] ne "NULL"} { set clock_input $name }
        }
        if {$others == 0 && $clock_input ne "" && $sram_pins && [retime_sram_leaf $driver_inst $clock_input $early $mean]} {
            incr padded
            continue
        } elseif {$others == 0 && $clock_input ne ""} {
            set input [get_pins [$driver_inst getName]/$clock_input]
        } elseif {$sram_pins} {
            set loads [lmap iterm $early { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            set strong [insert_buffer -buffer_cell $::clock_leaf_buffer -load_pins $loads -location $location \
                -buffer_name clock_leaf_drive -net_name clock_leaf_drive]
            set input [get_pins [get_full_name $strong]/A]
        } else {
            puts "eco: leaf $net_name has [llength $early] early sinks beside $others others, and is left as it is"
            continue
        }
        set parent [[sta::sta_to_db_pin $input] getNet]
        set held [$parent isDoNotTouch]
        $parent setDoNotTouch 0
        set sinks [lmap iterm $early { [$iterm getInst] getName }]
        set hold_before [capture_hold $sinks fast]
        set hold_floor [expr {$hold_before eq "" ? $::clock_pad_hold_guard : min($hold_before, $::clock_pad_hold_guard)}]
        set pad [get_full_name [insert_buffer -buffer_cell $cell -load_pins $input -location $location -buffer_name clock_leaf_pad -net_name clock_leaf_pad]]
        # A smaller delay where the registers' hold at the fast corner would fall under the guard
        set kept $cell
        foreach candidate [lrange $::clock_leaf_delay_cells [lsearch -index 0 $::clock_leaf_delay_cells $cell] end] {
            set kept [lindex $candidate 0]
            replace_cell $pad $kept
            if {[at_least [capture_hold $sinks fast] $hold_floor]} break
            set kept ""
        }
        if {$kept eq ""} {
            remove_clock_pad $pad
            $parent setDoNotTouch $held
            puts [format "eco: leaf %s, %d early sinks (latest %.3f ns, mean %.3f ns): left as it is, since no delay cell keeps hold at the fast corner over %.3f ns" \
                $net_name [llength $early] $early_latest $mean $hold_floor]
            continue
        }
        $parent setDoNotTouch $held
        puts [format "eco: leaf %s, %d early sinks (latest %.3f ns, mean %.3f ns): %s in front, hold at fast %s to %.3f ns" \
            $net_name [llength $early] $early_latest $mean $kept [if {$hold_before eq ""} { list none } else { format %.3f $hold_before }] [capture_hold $sinks fast]]
        incr padded
    }
    return $padded
}

# Room made beside a driver for a delay cell: the half-width of the box of cells that may move, and how far each may
# go, as far as the delay cell itself may lie from its driver (trial R42: a tie cell beside the cell of run R41 went
# 29.9 um)
set clock_pad_room 40
set clock_pad_room_move 40
# Feeds of SRAM leaves that may become delay cells, and the cells that they may become
set clock_leaf_feed_masters sky130_fd_sc_hd__clkbuf_*
set clock_leaf_feed_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
}

# A delay cell that legalization took further than the reach from the driver that it feeds is given room beside
# that driver before it is taken out: it goes back to the driver's place, and the cells around it that are no
# register, drive no clock and are not held may move to make room, by at most a limit each. Run R41: the cell in
# front of the leaf of table copy A's macros 1 and 3 found no free place nearer than 440.6 um in the full rows
# between the macro rows and was taken out, and those SRAMs set the skew at ss, 0.705 ns. A cell still too far, or
# one that needs a neighbour moved further than the limit, leaves everything as it was and is taken out after.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && [sta::is_clock $pin]} { return 1 }
    }
    return 0
}
proc make_room_for_far_pads {record pattern reach} {
    set kept 0
    set around [to_dbu $::clock_pad_room]
    foreach pad [[block] getInsts] {
        set name [$pad getName]
        if {[dict exists $record $name] || ![string match $pattern $name]} continue
        set load ""
        foreach iterm [[[$pad findITerm X] getNet] getITerms] {
            if {[$iterm getInst] ne $pad} { set load [$iterm getInst] }
        }
        if {$load eq ""} continue
        lassign [$pad getLocation] pad_x pad_y
        lassign [$load getLocation] x y
        if {abs($pad_x - $x) + abs($pad_y - $y) <= [to_dbu $reach]} continue
        set status [dict create]
        set placed_at [dict create]
        foreach inst [[block] getInsts] {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
        set free {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {$inst eq $pad || $inst eq $load || [$master getType] ne "CORE" || [$master isSequential] ||
                [$inst isDoNotTouch] || [dict get $status [$inst getName]] ni {PLACED}} continue
            lassign [$inst getLocation] other_x other_y
            if {abs($other_x - $x) > $around || abs($other_y - $y) > $around || [drives_clock $inst]} continue
            dict set placed_at [$inst getName] [list $other_x $other_y [$inst getOrient]]
            $inst setPlacementStatus PLACED
            lappend free $inst
        }
        set pad_place [list $pad_x $pad_y [$pad getOrient]]
        $pad setPlacementStatus PLACED
        $pad setLocation $x $y
        detailed_placement
        lassign [$pad getLocation] new_x new_y
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        set farthest 0
        foreach inst $free {
            lassign [dict get $placed_at [$inst getName]] old_x old_y
            lassign [$inst getLocation] now_x now_y
            set farthest [expr {max($farthest, abs($now_x - $old_x) + abs($now_y - $old_y))}]
        }
        if {$distance > [to_dbu $reach] || $farthest > [to_dbu $::clock_pad_room_move]} {
            foreach inst $free {
                lassign [dict get $placed_at [$inst getName]] old_x old_y orient
                $inst setOrient $orient
                $inst setLocation $old_x $old_y
            }
            lassign $pad_place old_x old_y orient
            $pad setOrient $orient
            $pad setLocation $old_x $old_y
            puts [format "clock: no room for %s beside the driver that it feeds (%.1f um away, a neighbour moved %.1f um)" $name [to_um $distance] [to_um $farthest]]
        } else {
            set moved 0
            foreach inst $free {
                lassign [dict get $placed_at [$inst getName]] old_x old_y
                if {[list $old_x $old_y] eq [lrange [$inst getLocation] 0 1]} continue
                incr moved
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                }
            }
            puts [format "clock: %s placed %.1f um from the driver that it feeds, %d neighbours moved, farthest %.1f um" $name [to_um $distance] $moved [to_um $farthest]]
            incr kept
        }
        foreach inst [[block] getInsts] {
            set inst_name [$inst getName]
            $inst setPlacementStatus [expr {[dict exists $status $inst_name] ? [dict get $status $inst_name] : "PLACED"}]
        }
        # A kept cell stays where it is, so that no later legalization pushes it out of the full rows again
        if {$distance <= [to_dbu $reach] && $farthest <= [to_dbu $::clock_pad_room_move]} { $pad setPlacementStatus FIRM }
    }
    return $kept
}

# Fillers come out so that new and resized cells find room.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
set record [cell_record]
global_route -start_incremental
set padded [pad_early_leaves]
puts "eco: $padded clock leaves padded"
# Inputs' ends first on this extraction too, so that the routed repair works on the clocks that they end with
set later [delay_input_leaves $eco_skew_margin $clock_pad_hold_guard $eco_skew_paths $clock_input_delay_cells clock_skew_pad]
puts "eco: $later clock leaves clocked later for inputs' ends"
incr padded $later
if {$padded} {
    legalize $record
    puts "eco: [make_room_for_far_pads $record clock_*_pad* $clock_pad_reach] delay cells given room beside their drivers"
    incr padded -[take_back_far_pads $record clock_*_pad* $clock_pad_reach]
}
if {$padded} {
    reroute $record
    extract_corners 15_eco_padded
    report_stage 15_eco_padded
} else {
    global_route -end_incremental
}

# Setup, slew and load on the routed layout by the repair of flow/common.tcl, or the installed tool's routed
# repair, which extracts, repairs, routes again and extracts, and takes back a round that loses. Earlier ECOs
# repaired on estimates of the new wires and then routed, and the reroute took setup from -0.376 to -0.736 ns
# (run R06). It extracts with one set of rules, the slow corner's, for setup; hold is repaired below on each
# corner's own extraction.
set layers [split $signal_layers -]
set routed_options [list -or_seed $route_seed -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]]
# The routed repair aims under the constraints' slew limit, since its own extraction reads slews up to 3% below
# sign-off's; the checks below keep the constraints' limit.
proc routed_repair {setup_margin} {
    set_max_transition $::eco_max_transition [current_design]
    eco_routed_repair $setup_margin [dict get $::extraction_rules_by_corner slow] $::routed_options
    set_max_transition $::max_transition [current_design]
}
routed_repair $eco_setup_margin
extract_corners 15_eco_routed
foreach corner $corners { read_spef -name 15_eco_routed.$corner $build_dir/15_eco_routed.$corner.spef }
report_stage 15_eco_routed

# Setup at ends that an input port feeds, by a later clock at their leaf (flow/common.tcl), on this extraction:
# the clock stage clocks them later on estimates, and this mends what the routes took back.
# Hold on each corner's extraction, in the functional mode and then in the test modes, where the resets and scan
# inputs come straight from the tester. Cells are not made smaller for room in the test modes, since the
# functional mode's setup is out of view there.
set record [cell_record]
global_route -start_incremental
puts "eco: [rejoin_gate_copies] clock-gate copy inputs joined to their original's after the routed repair"
puts "eco: [delay_input_leaves $eco_skew_margin $clock_pad_hold_guard $eco_skew_paths $clock_input_delay_cells clock_skew_pad] clock leaves clocked later for inputs' ends"
legalize $record
puts "eco: [make_room_for_far_pads $record clock_*_pad* $clock_pad_reach] delay cells given room beside their drivers"
puts "eco: [take_back_far_pads $record clock_*_pad* $clock_pad_reach] delay cells taken out again"
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
foreach mode {shift capture} {
    read_sdc -mode $mode constraints/$mode.sdc
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [list [set ${corner}_lib] $sram_lib] -spef 15_eco_routed.$corner
        dict lappend scenes $corner ${mode}_$corner
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down {*}$hold_options
reroute $record

# Rounds on the new wires, each on a fresh extraction: the routed repair where a limit breaks, and a buffer
# beside each gate that sign-off's antenna checker still finds.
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

    # Slew and load by the routed repair again, with no setup repair (a margin under 0), which could take out the
    # hold buffers. Repair on estimates of the new wires followed by a route took setup from -0.087 to -0.553 ns
    # here in a trial, and slew from 3 pins to 12 and then 4.
    if {[total $electrical] > 0} { routed_repair -1 }
    if {[llength $signoff_antennas]} {
        set record [cell_record]
        global_route -start_incremental
        foreach entry $signoff_antennas {
            lassign $entry net inst pin
            set box [[[[block] findInst $inst] findITerm $pin] getBBox]
            set location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $inst/$pin] -location $location \
                -buffer_name antenna_buffer -net_name antenna_net
        }
        reroute $record
    }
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
