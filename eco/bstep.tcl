# B-step ECO on the routed A-step layout: 0.8 ns transition and 60 ps hold uncertainty, by sizing, buffers and moves alone
# NRU_ASTEP: the A-step's routed database; NRU_BSTEP: output folder; NRU_BSTEP_CONSTRAINTS: the B-step's mode files

source flow/common.tcl
source eco/settings.tcl
source eco/routes.tcl
source eco/closing.tcl
set start_time [clock seconds]
set out_dir $::env(NRU_BSTEP)
set sdc_dir $::env(NRU_BSTEP_CONSTRAINTS)
file mkdir $out_dir/reports
set modes {func shift capture}

# A-step layout in every mode at both corners
read_views $corners
read_db $::env(NRU_ASTEP)
set_dont_use [concat $dont_use $eco_not_added]
set ::clock_tree_built 1
# The functional mode leaves scan_en free, as the flow does, so that shift paths get hold repair there too.
set ::nru_scan_enable_free 1
foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    if {$mode ne "func"} {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [list [set ${corner}_lib] $sram_lib]
        }
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# Parasitics as sign-off extracts them, for every scene of each corner. This tool's own extraction read up to 45 ps
# more hold slack and 5% less slew than sign-off's on the same layout, so the extraction of sign-off's timer runs on
# a DEF of each round, one process a corner.
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
proc extract_corners {} {
    write_def $::out_dir/eco_round.def
    set jobs {}
    set waits {}
    foreach corner $::corners {
        set name [dict get $::corner_names $corner]
        lappend jobs "NRU_LAYOUT=$::out_dir/eco_round.def NRU_CORNERS=$name NRU_OUT=$::out_dir/parasitics"
        lappend jobs "$::env(NRU_EXTRACT_RUN) scripts/extract_corners.tcl > $::out_dir/extract_$name.log 2>&1 & $corner=\$!;"
        lappend waits "wait \$$corner"
    }
    exec sh -c "[join $jobs { }] [join $waits { && }]"
    foreach corner $::corners {
        set spef $::out_dir/parasitics/[dict get $::corner_names $corner].spef
        read_spef -corner $corner $spef
        foreach mode [lrange $::modes 1 end] { read_spef -corner ${mode}_$corner $spef }
    }
    # The port budgets' reference register, chosen when the constraints are read, on these wires (review L1)
    read_sdc -mode func $::sdc_dir/func.sdc
    set_mode func
    set_propagated_clock [all_clocks]
}

proc violating_pins {kind} {
    with_output_to_variable text { report_check_types -$kind -violators }
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)} $text] { dict set pins $pin 1 }
    return [dict keys $pins]
}

# Nets on which a pin breaks the slew or load limit
proc violating_nets {} {
    set nets {}
    foreach pin [concat [violating_pins max_slew] [violating_pins max_capacitance]] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $pin]] }
        if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    return [dict keys $nets]
}

# Slack by mode over both corners, and limits over all scenes
proc eco_status {label} {
    set status [dict create slew [llength [violating_pins max_slew]] capacitance [llength [violating_pins max_capacitance]] \
        fanout [llength [violating_pins max_fanout]]]
    foreach mode $::modes {
        set scene [expr {$mode eq "func" ? "" : "${mode}_"}]
        dict set status setup_$mode [tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -max -scene $scene$corner }]]
        dict set status hold_$mode [tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -min -scene $scene$corner }]]
    }
    # Hold over every mode and corner: a query that names no scene reads the first one alone
    dict set status hold [tcl::mathfunc::min {*}[lmap mode $::modes { dict get $status hold_$mode }]]
    dict set status line [format "%d slew, %d capacitance, %d fanout pins over; setup %s; hold %s" \
        [dict get $status slew] [dict get $status capacitance] [dict get $status fanout] \
        [join [lmap mode $::modes { format "%s %.3f" $mode [dict get $status setup_$mode] }] ", "] \
        [join [lmap mode $::modes { format "%s %.3f" $mode [dict get $status hold_$mode] }] ", "]]
    puts "eco $label: [dict get $status line]"
    foreach pin [lrange [violating_pins max_slew] 0 9] { puts "eco $label: over the slew limit at $pin" }
    return $status
}

proc cell_record {} {
    set record {}
    foreach inst [[block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Instances added, resized and moved since a record, and the nets on their pins
proc changes_since {record} {
    set changes [dict create added {} resized {} moved {}]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $record $name]} {
            dict lappend changes added $inst
            continue
        }
        lassign [dict get $record $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            dict lappend changes resized $inst
        } elseif {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            dict lappend changes moved $inst
        }
    }
    return $changes
}

proc signal_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    return [dict values $nets]
}

# Fillers come out, so that new and resized cells find room; what stays is the A-step's record.
remove_fillers
set original [cell_record]
set original_status {}
foreach inst [[block] getInsts] { dict set original_status [$inst getName] [$inst getPlacementStatus] }

# Frozen objects: macros, registers and every cell that drives a clock, with the clock nets
set frozen {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set frozen [$inst getName] 1 }
}
foreach register [all_registers -cells] { dict set frozen [get_full_name $register] 1 }
set clock_nets {}
foreach mode $modes {
    set_mode $mode
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            dict set frozen [get_full_name [$pin instance]] 1
            dict set clock_nets [get_full_name [$pin net]] 1
        }
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_nets [get_full_name [get_nets -of_objects $source]] 1 }
    }
}
set_mode func
puts "eco: [dict size $frozen] frozen instances, [dict size $clock_nets] clock nets"

# The A-step holds its port buffers with dont_touch against removal. Sizing them is allowed here, and no repair below
# removes a buffer, so only the frozen instances and the clock nets keep the mark during the ECO.
set held_by_a_step {}
foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} { lappend held_by_a_step $inst; $inst setDoNotTouch 0 }
}
foreach name [dict keys $frozen] { [[block] findInst $name] setDoNotTouch 1 }
foreach name [dict keys $clock_nets] { [[block] findNet $name] setDoNotTouch 1 }

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# No routed repair of the installed tool runs here (tools/pnr_options.tcl says why). Long nets and weak drivers are
# mended first, then the rounds below repair on each corner's sign-off extraction and route their new nets the short
# way. On run R06's layout their first round took setup from -0.53 to -3.2 ns and slew from 18 to 78 pins (buffers
# legalized up to 460 um from their wires); they end where setup falls further than the tolerance below the A-step's.
set route_violations 0
if {![info exists round_route_options]} { set round_route_options {} }
# Nets over the aimed slew where no repeater can stand: long nets that run along the
# hard-blocked strip south of the macro block on met1 (no row lies there, and the channels between the macros are
# blocked too) are routed again on met2 and above, so that their long horizontal runs take met3, with about a sixth
# of met1's resistance per um. A wider rule on met1 was tried and did not count: the extraction reads a net's wires
# at the layer's own width whatever rule it has. A net with a short wire has a weak driver, which takes the next
# drive of its kind, with its unfrozen neighbours free to move up to the move limit to make room. Clock nets and
# frozen cells keep their A-step form.
proc route_length {net} {
    set length 0
    if {[$net getWire] ne "NULL"} {
        foreach segment [route_segments $net] {
            lassign $segment x1 y1 x2 y2
            incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
    }
    return [to_um $length]
}
proc next_drive {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} { return "" }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[string range $name 0 [string length $family]-1] ne $family} continue
            set other [string range $name [string length $family] end]
            if {![string is digit -strict $other] || $other <= $size} continue
            if {[tcl::mathfunc::max 0 {*}[lmap pattern $::dont_use { string match $pattern $name }]]} continue
            if {$best eq "" || $other < [lindex $best 0]} { set best [list $other $name] }
        }
    }
    return [lindex $best 1]
}
set long_slow_nets {}
set upsized {}
set kept_drive {}
set grown_from [dict create]
# A net rerouted off met1 can leave a neighbour on met1 slower than before, and a pass sees only what its own
# extraction reads, so the passes go on while they find a new net, up to their limit.
for {set pass 1} {$bstep_long_net_layers ne "" && $pass <= $bstep_long_net_passes} {incr pass} {
    extract_corners
    if {$pass == 1} { set a_step_status [eco_status "A-step"] }
    set pass_nets {}
    set pass_upsized {}
    foreach mode $modes { set_mode $mode; set_max_transition $bstep_aimed_transition [current_design] }
    set_mode func
    set slow_nets [violating_nets]
    foreach mode $modes { set_mode $mode; set_max_transition $bstep_max_transition [current_design] }
    set_mode func
    set before_fix [cell_record]
    foreach name $slow_nets {
        if {[dict exists $clock_nets $name]} continue
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set length [route_length $net]
        # A long net still over the aimed slew after its new route gets the next drive, as a short one does.
        if {$length >= $bstep_long_net_length && $name ni $long_slow_nets} {
            lappend long_slow_nets $name
            lappend pass_nets $name
            puts [format "eco: %s, %.0f um routed, is routed again on %s" $name $length $bstep_long_net_layers]
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $frozen [$inst getName]] || [$inst getName] in $kept_drive} continue
            set bigger [next_drive [$inst getMaster]]
            if {$bigger eq ""} continue
            puts [format "eco: %s, %.0f um routed, its driver %s from %s to %s" $name $length [$inst getName] [[$inst getMaster] getName] $bigger]
            dict set grown_from [$inst getName] [[$inst getMaster] getName]
            replace_cell [$inst getName] $bigger
            lappend upsized $inst
            lappend pass_upsized $inst
        }
    }
    if {![llength $pass_nets] && ![llength $pass_upsized]} {
        puts "eco: pass $pass of the long nets finds no new net over the aimed slew"
        break
    }
    if {[llength $pass_upsized]} {
        # Each grown driver is legalized on its own, with its unfrozen neighbours free to move. One that needs a
        # cell moved further than the limit from its A-step place gets its old drive back, and the cells their
        # places: beside the trunk's hub the rows are full, and a neighbour went 24.84 um (trial R27).
        set reach [to_dbu $eco_move_limit]
        set kept {}
        foreach cell $pass_upsized {
            foreach inst [[block] getInsts] { $inst setPlacementStatus LOCKED }
            set box [$cell getBBox]
            set free {}
            foreach inst [[block] getInsts] {
                set other [$inst getBBox]
                if {[dict exists $frozen [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
                if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
                    [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
                $inst setPlacementStatus PLACED
                lappend free $inst
            }
            set placed_at [dict create]
            foreach inst $free { dict set placed_at [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
            detailed_placement -max_displacement $eco_move_limit
            set farthest 0.0
            foreach inst $free {
                if {![dict exists $before_fix [$inst getName]]} continue
                lassign [dict get $before_fix [$inst getName]] master x y
                lassign [$inst getLocation] new_x new_y
                set farthest [expr {max($farthest, [to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
            }
            if {$farthest > $eco_move_limit} {
                foreach inst $free {
                    lassign [dict get $placed_at [$inst getName]] x y orient
                    $inst setOrient $orient
                    $inst setLocation $x $y
                }
                replace_cell [$cell getName] [dict get $grown_from [$cell getName]]
                lappend kept_drive [$cell getName]
                puts [format "eco: %s keeps its drive, since growing it moved a cell %.2f um" [$cell getName] $farthest]
            } else {
                lappend kept $cell
            }
        }
        set upsized [lmap inst $upsized { if {[$inst getName] in $kept_drive} continue; set inst }]
        set pass_upsized $kept
        foreach inst [[block] getInsts] {
            set name [$inst getName]
            $inst setPlacementStatus [expr {[dict exists $original_status $name] ? [dict get $original_status $name] : "PLACED"}]
        }
    }
    set fix_changes [changes_since $before_fix]
    set touched [signal_nets [concat {*}[dict values $fix_changes]]]
    if {[llength $pass_nets] || [llength $touched]} {
        # The nets of moved and resized cells are routed on every signal layer first, the long nets then on theirs.
        global_route -start_incremental
        foreach net $touched {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        set_routing_layers -signal $bstep_long_net_layers -clock $clock_layers
        global_route -start_incremental
        foreach name $pass_nets {
            set net [[block] findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set route_violations [route_clean $out_dir/reports/long_nets_$pass.drc.rpt [first_nets_option $pass_nets]]
        foreach name $pass_nets { puts "eco: $name, [join [lmap {layer um} [layer_lengths [[block] findNet $name]] { format {%s %.0f um} $layer $um }] {, }]" }
    }
    puts "eco: pass $pass: [llength $pass_nets] long nets over the aimed slew routed again on $bstep_long_net_layers,\
        [llength $pass_upsized] drivers of short nets upsized, [llength [dict get $fix_changes moved]] neighbours moved"
}
# Last mends by sizing alone, timed on sign-off's extraction (eco/closing.tcl): the loads of a net still over the
# aimed slew are sized down where the driver could not grow, and buffers that this ECO added on a path under the
# setup guard grow. Only the changed cells are legalized, and only their nets are routed again.
extract_corners
set before_sizing [cell_record]
foreach mode $modes { set_mode $mode; set_max_transition $bstep_aimed_transition [current_design] }
set_mode func
set slow_nets [lmap name [violating_nets] { if {[dict exists $clock_nets $name]} continue; set name }]
set lightened [lighten_loads $slow_nets $bstep_aimed_transition $bstep_load_slack_guard $frozen]
foreach mode $modes { set_mode $mode; set_max_transition $bstep_max_transition [current_design] }
set_mode func
set added_names [dict create]
foreach inst [[block] getInsts] {
    if {![dict exists $original [$inst getName]]} { dict set added_names [$inst getName] 1 }
}
set grown_buffers [grow_added_buffers $added_names $bstep_setup_guard $bstep_sizing_steps]
if {[dict size $grown_buffers]} {
    foreach inst [[block] getInsts] { $inst setPlacementStatus LOCKED }
    set put [dict create]
    dict for {name from} $grown_buffers {
        set inst [[block] findInst $name]
        dict set put $name [$inst getLocation]
        $inst setPlacementStatus PLACED
    }
    detailed_placement -max_displacement $eco_move_limit
    dict for {name from} $grown_buffers {
        lassign [dict get $put $name] x y
        lassign [[[block] findInst $name] getLocation] new_x new_y
        puts [format "eco: grown buffer %s legalized %.2f um from its place" $name [to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
    }
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        $inst setPlacementStatus [expr {[dict exists $original_status $name] ? [dict get $original_status $name] : "PLACED"}]
    }
}
set sizing_changes [changes_since $before_sizing]
set touched [signal_nets [concat {*}[dict values $sizing_changes]]]
if {[llength $touched]} {
    global_route -start_incremental
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set route_violations [route_clean $out_dir/reports/sizing.drc.rpt]
}
puts "eco: sizing: [llength $lightened] loads sized down, [dict size $grown_buffers] added buffers grown, [llength $touched] nets routed again"

for {set round 1} {1} {incr round} {
    extract_corners
    set status [eco_status "round $round"]
    if {![info exists a_step_status]} { set a_step_status $status }
    set electrical [expr {[dict get $status slew] + [dict get $status capacitance] + [dict get $status fanout]}]
    set setup_worse [expr {[dict get $status setup_func] < 0 && [dict get $status setup_func] < [dict get $a_step_status setup_func] - $eco_setup_tolerance}]
    if {($electrical == 0 && [dict get $status hold] >= $eco_hold_guard && !$setup_worse) || $round > $eco_rounds} { break }
    # A round that left more pins over the limits than the one before, or took setup further below the A-step's, is
    # the last: further rounds only buffered the detours of the last one's new nets (run R06's trial).
    if {$round > 1 && ($electrical > $last_electrical || $setup_worse)} {
        puts "eco round $round: $electrical pins over the limits after $last_electrical, setup [dict get $status setup_func]; the rounds end here"
        break
    }
    set last_electrical $electrical

    set before_round [cell_record]
    set long_nets [violating_nets]
    global_route -start_incremental
    buffer_along_routes $long_nets
    upsize_port_buffers $long_nets
    if {$electrical > 0} {
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    # No setup repair: on the trunk layout of run R06 it sized 506 cells down in its first round, for -0.94 to
    # -1.03 ns on estimates and -10.4 ns once routed. Setup is the A-step's; the rounds stop where it gets worse.
    if {[dict get $status hold] < $eco_hold_guard} {
        repair_timing -hold -hold_margin $eco_hold_guard -hold_beyond $eco_hold_margin -skip_size_down {*}$hold_options
    }

    # Only new and resized cells may move, and no further than the limit; cells that a repair moved go back.
    set changes [changes_since $original]
    foreach inst [dict get $changes moved] {
        lassign [dict get $original [$inst getName]] master x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    set free [concat [dict get $changes added] [dict get $changes resized]]
    set put {}
    foreach inst [dict get $changes added] { dict set put [$inst getName] [$inst getLocation] }
    foreach inst [[block] getInsts] { $inst setPlacementStatus LOCKED }
    foreach inst $free { $inst setPlacementStatus PLACED }
    detailed_placement -max_displacement $eco_move_limit

    # How far legalization took the new cells from where the repair put them
    set far_new 0
    set farthest 0.0
    dict for {name location} $put {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} continue
        lassign $location x y
        lassign [$inst getLocation] new_x new_y
        set gap [to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
        if {$gap > $eco_move_limit} { incr far_new }
        set farthest [expr {max($farthest, $gap)}]
    }
    puts [format "eco round %d: %d new cells legalized over %d um from where the repair put them, farthest %.1f um" $round $far_new $eco_move_limit $farthest]

    # A resized cell that found room only further away gets its old size and place back.
    set reverted {}
    foreach inst [dict get $changes resized] {
        lassign [dict get $original [$inst getName]] master x y orient
        lassign [$inst getLocation] new_x new_y
        if {[to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]] > $eco_move_limit} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend reverted $inst
        }
    }
    if {[llength $reverted]} {
        puts "eco round $round: [llength $reverted] resized cells put back, since they moved further than $eco_move_limit um"
        detailed_placement -max_displacement $eco_move_limit
    }
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        $inst setPlacementStatus [expr {[dict exists $original_status $name] ? [dict get $original_status $name] : "PLACED"}]
    }

    # Wires of every net whose pins changed or moved are routed anew.
    set round_changes [changes_since $before_round]
    if {![llength [concat {*}[dict values $round_changes]]]} {
        puts "eco round $round: no repair found, so the ECO ends here"
        global_route -end_incremental
        break
    }
    set touched [signal_nets [concat {*}[dict values $round_changes] $reverted]]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco round $round: [llength [dict get $round_changes added]] added, [llength [dict get $round_changes resized]] resized,\
        [llength [dict get $round_changes moved]] moved, [llength $touched] nets rerouted"
    # The new nets go the short way: tools/pnr_options.tcl says how, and why.
    global_route -end_incremental {*}$round_route_options
    # Nets that broke a limit after the last route go first, so that congestion does not send them round a macro again.
    set route_options {}
    set first_nets {}
    foreach name $long_nets {
        if {[[block] findNet $name] ne "NULL"} { lappend first_nets $name }
    }
    if {[llength $first_nets]} { set route_options [first_nets_option $first_nets] }
    set route_violations [route_clean $out_dir/reports/round_$round.drc.rpt $route_options]

    # Long rerouted nets can break antenna rules again. Diodes go into free sites only.
    if {[check_antennas] > 0} {
        foreach inst [[block] getInsts] { $inst setPlacementStatus LOCKED }
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        foreach inst [[block] getInsts] {
            set name [$inst getName]
            $inst setPlacementStatus [expr {[dict exists $original_status $name] ? [dict get $original_status $name] : "PLACED"}]
        }
        set route_violations [route_clean $out_dir/reports/round_${round}_antenna.drc.rpt]
    }
}
set antenna_violations [check_antennas -report_file $out_dir/reports/antenna.rpt]

filler_placement $fill_cells
global_connect
set placement_fault [catch { check_placement -verbose -report_file_name $out_dir/reports/placement.rpt } placement_message]
foreach inst [[block] getInsts] { $inst setDoNotTouch 0 }
foreach inst $held_by_a_step { $inst setDoNotTouch 1 }
foreach name [dict keys $clock_nets] { [[block] findNet $name] setDoNotTouch 0 }
file delete -force $out_dir/eco_round.def $out_dir/parasitics
write_db $out_dir/final.odb
write_def $out_dir/final.def

# Count of the change against the A-step, fillers aside
set changes [changes_since $original]
set removed {}
foreach name [dict keys $original] {
    if {[[block] findInst $name] eq "NULL"} { lappend removed $name }
}
set largest_move 0.0
set largest_name ""
foreach inst [concat [dict get $changes resized] [dict get $changes moved]] {
    lassign [dict get $original [$inst getName]] master x y
    lassign [$inst getLocation] new_x new_y
    set move [to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    if {$move > $largest_move} { set largest_move $move; set largest_name [$inst getName] }
}
set added_masters {}
set unexpected {}
foreach inst [dict get $changes added] {
    set master [[$inst getMaster] getName]
    if {[regexp {__fill_} $master]} continue
    dict incr added_masters $master
    if {![tcl::mathfunc::max 0 {*}[lmap pattern $eco_added_masters { string match $pattern $master }]]} { lappend unexpected [$inst getName] }
}
set added [tcl::mathop::+ 0 {*}[dict values $added_masters]]
set total [expr {$added + [llength [dict get $changes resized]] + [llength [dict get $changes moved]]}]

set report [open $out_dir/reports/eco_count.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "eco count: %d added, %d resized, %d moved, %d in total (limit %d)" $added \
        [llength [dict get $changes resized]] [llength [dict get $changes moved]] $total $eco_change_limit]
    puts $channel [format "eco largest move: %.2f um (%s), limit %d um" $largest_move $largest_name $eco_move_limit]
    puts $channel "eco added cells: [join [lmap {master count} $added_masters { list $master $count }] {, }]"
    puts $channel "eco before: [dict get $a_step_status line]"
    puts $channel "eco after: [dict get $status line]"
    puts $channel "eco antenna violations: $antenna_violations, router violations: $route_violations"
    puts $channel [format "eco time: %d s" [expr {[clock seconds] - $start_time}]]
}
close $report

set faults {}
if {$total > $eco_change_limit} { lappend faults "$total changed instances" }
if {$largest_move > $eco_move_limit} { lappend faults "a move of $largest_move um" }
if {[llength $removed]} { lappend faults "[llength $removed] instances removed ([lrange $removed 0 4])" }
if {$route_violations} { lappend faults "$route_violations router violations" }
if {$antenna_violations} { lappend faults "$antenna_violations antenna violations" }
if {$placement_fault} { lappend faults "illegal placement: $placement_message, see $out_dir/reports/placement.rpt" }
if {[llength $unexpected]} { lappend faults "[llength $unexpected] added cells that are no buffer, delay cell or diode ([lrange $unexpected 0 4])" }
if {[llength $faults]} { error "eco: [join $faults {, }]" }
