# Floorplan and scan targets on a placed or routed DEF (NRU_STAGE=routed) and the flow settings; exits 1 on any miss.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(NRU_DEF)

set block [ord::get_db_block]
set routed [expr {[info exists ::env(NRU_STAGE)] && $::env(NRU_STAGE) eq "routed"}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set passed 0
set failed 0
proc verdict {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "pass  $item: $detail"
    } else {
        incr ::failed
        puts "FAIL  $item: $detail"
    }
}
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Area of a union of rectangles, by compressed coordinates
proc union_area {rects} {
    set xs {}
    set ys {}
    foreach rect $rects { lassign $rect x1 y1 x2 y2; lappend xs $x1 $x2; lappend ys $y1 $y2 }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Settings against the targets
verdict [expr {abs($target_utilisation - 0.55) < 1e-6}] settings/utilisation "target $target_utilisation"
verdict [expr {$macro_channel >= 60 && $middle_channel >= 120}] settings/channels "$macro_channel um, middle $middle_channel um"
verdict [expr {$scan_chains <= 32 && $scan_chain_limit <= 1000}] settings/scan "$scan_chains chains of at most $scan_chain_limit"
verdict [expr {$signal_layers eq "met1-met4"}] settings/layers "signals on $signal_layers"

# Outline
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set die_area [expr {$die_width * $die_height}]
verdict [expr {$die_area <= 7.0e6}] die/area [format "%.3f mm2 (at most 7)" [expr {$die_area / 1e6}]]
verdict [expr {abs($die_width / $die_height - 1.5) <= 0.01}] die/aspect [format "%.2f x %.2f um, ratio %.3f (3:2)" $die_width $die_height [expr {$die_width / $die_height}]]

# Macros: three columns by four rows, copy A over copy B, export column to the east
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
verdict [expr {[llength $srams] == 12}] macros/count "[llength $srams] of 12"
set columns [lsort -real -unique [lmap inst $srams { um [[$inst getBBox] xMin] }]]
set rows [lsort -real -decreasing -unique [lmap inst $srams { um [[$inst getBBox] yMin] }]]
verdict [expr {[llength $columns] == 3 && [llength $rows] == 4}] macros/grid "[llength $columns] columns, [llength $rows] rows"
set orient_ok 1
set group_ok 1
set details {}
foreach inst $srams {
    set name [$inst getName]
    set column [lsearch -real $columns [um [[$inst getBBox] xMin]]]
    set row [lsearch -real $rows [um [[$inst getBBox] yMin]]]
    set wanted [expr {$row % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} { set orient_ok 0; lappend details "$name [$inst getOrient] in row $row" }
    set plain [string map {\\ {}} $name]
    if {[regexp [dict get $sram_groups export] $plain]} {
        if {$column != 2} { set group_ok 0 }
    } elseif {[regexp [dict get $sram_groups copy_a] $plain]} {
        if {$column == 2 || $row > 1} { set group_ok 0 }
    } elseif {[regexp [dict get $sram_groups copy_b] $plain]} {
        if {$column == 2 || $row < 2} { set group_ok 0 }
    } else {
        set group_ok 0
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set orient_ok 0; lappend details "$name is [$inst getPlacementStatus]" }
}
verdict $orient_ok macros/orientation [expr {$orient_ok ? "northern row of each copy R0, southern row MX, all fixed" : [join $details ", "]}]
verdict $group_ok macros/groups "table copy A north, copy B south, export buffer in the eastern column"

# Channels between macros and round the block
set gaps_ok 1
set narrowest 1e9
set middle 0
foreach a $srams {
    set box_a [box_um [$a getBBox]]
    foreach b $srams {
        if {$a eq $b} continue
        lassign $box_a ax1 ay1 ax2 ay2
        lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
        if {$ay1 < $by2 && $by1 < $ay2 && $bx1 >= $ax2} { set narrowest [expr {min($narrowest, $bx1 - $ax2)}] }
        if {$ax1 < $bx2 && $bx1 < $ax2 && $by1 >= $ay2} {
            set gap [expr {$by1 - $ay2}]
            set narrowest [expr {min($narrowest, $gap)}]
            set between [list [lsearch -real $rows [um [[$a getBBox] yMin]]] [lsearch -real $rows [um [[$b getBBox] yMin]]]]
            if {$between eq {2 1}} { set middle [expr {max($middle, $gap)}] }
            if {$between eq {2 1} && $gap < 120} { set gaps_ok 0 }
        }
    }
}
verdict [expr {$narrowest >= 60 && $middle >= 120 && $gaps_ok}] channels/macros [format "narrowest %.1f um (60), middle %.1f um (120)" $narrowest $middle]
lassign $core core_x1 core_y1 core_x2 core_y2
set outer 1e9
foreach inst $srams {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set outer [expr {min($outer, $x1 - $core_x1, $y1 - $core_y1, $core_x2 - $x2, $core_y2 - $y2)}]
}
verdict [expr {$outer >= 60}] channels/outer [format "%.1f um from the core edge (60)" $outer]

# Keep-outs: no cell in a halo or under a blockage
set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
set halos [lmap inst $srams { lassign [box_um [$inst getBBox]] x1 y1 x2 y2; list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}] }]
set intruders 0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getPlacementStatus] eq "UNPLACED"} { incr intruders; continue }
    set box [box_um [$inst getBBox]]
    foreach keep_out [concat $halos $blockages] {
        if {[overlap $box $keep_out]} { incr intruders; break }
    }
}
verdict [expr {$intruders == 0}] keepouts/cells "$intruders cells unplaced, in a halo or under a blockage"
verdict [expr {[llength $blockages] > 0}] keepouts/channels "[llength $blockages] placement blockages"

# Utilisation over the area open to cells
set closed [union_area [concat $blockages $halos]]
set open [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $closed}]
set utilisation [expr {100.0 * $cell_area / $open}]
# The bound is a placement's: a routed layout holds the tree, the repairs and the fill, and is read for the rest.
if {$routed} {
    puts [format "note  utilisation: %.1f%% on the routed layout, with fill; the bound is judged on the detailed placement" $utilisation]
} else {
    verdict [expr {$utilisation >= 100.0 * $utilisation_floor && $utilisation <= 100.0 * $utilisation_ceiling}] utilisation \
        [format "%.1f%% of %.0f um2 open to %d cells (%.0f to %.0f)" $utilisation $open $cells [expr {100.0 * $utilisation_floor}] [expr {100.0 * $utilisation_ceiling}]]
}

# Pins on their edges, name and result pins in their lane's band
proc side {bterm} {
    global die_x1 die_y1 die_x2 die_y2
    set box [box_um [$bterm getBBox]]
    lassign $box x1 y1 x2 y2
    if {$x1 <= $die_x1 + 0.01} { return west }
    if {$x2 >= $die_x2 - 0.01} { return east }
    if {$y1 <= $die_y1 + 0.01} { return south }
    if {$y2 >= $die_y2 - 0.01} { return north }
    return inside
}
set widths {name_data 256 name_length 6 name_kind 2 name_valid 1 name_ready 1 name_last 1 name_start 1 name_end 1 result_data 28 result_valid 1 result_ready 1}
set lanes 0
foreach bterm [$block getBTerms] { if {[string match name_valid* [$bterm getName]]} { incr lanes } }
set lanes [expr {max($lanes, 1)}]
set misplaced {}
set layers_ok 1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni {met1 met2 met3 met4}} { set layers_ok 0 }
        }
    }
    set where [side $bterm]
    regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> base bit
    switch -glob $base {
        rst_n {
            lassign [box_um [$bterm getBBox]] x1 y1
            set ok [expr {$where in {west south} && $x1 + $y1 <= 150}]
        }
        clk {
            # The pin holds the hub's slot at the middle of the west edge until the trunk moves it to the corner.
            lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
            if {$routed} {
                set ok [expr {$where in {west south} && $x1 + $y1 <= 40}]
            } else {
                set ok [expr {$where eq "west" && abs(($y1 + $y2) / 2 - ($die_y1 + $die_y2) / 2) <= 10}]
            }
        }
        name_* { set ok [expr {$where eq "west"}] }
        result_* { set ok [expr {$where eq "east"}] }
        export_* { set ok [expr {$where eq "north"}] }
        ring_* - scan_* - test_mode { set ok [expr {$where eq "south"}] }
        default { set ok 0 }
    }
    if {$ok && [dict exists $widths $base]} {
        set lane [expr {$bit / [dict get $widths $base]}]
        lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
        set band [expr {($die_y2 - $die_y1) / $lanes}]
        set from_top [expr {$die_y2 - ($y1 + $y2) / 2}]
        if {$from_top < $lane * $band - 1 || $from_top > ($lane + 1) * $band + 1} { set ok 0 }
    }
    if {!$ok} { lappend misplaced "$name ($where)" }
}
verdict [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}]"
verdict $layers_ok pins/layers "signal pins on met1 to met4 only"

# Signal wires below met5, supply alone on met5
# The wire is read with a decoder, since a routed dbWire gives no shape list in Tcl.
set high_signals 0
set top_layer [[ord::get_db_tech] findLayer met5]
set decoder [odb::dbWireDecoder]
set segment_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $segment_ops && [$decoder getLayer] eq $top_layer} { incr high_signals; break }
    }
}
verdict [expr {$high_signals == 0}] routing/layers "$high_signals signal nets with met5 wires"

# Scan chains, traced from each scan input through buffers, inverters and scan flip-flops. Repair and
# hold fixing pick any drive or delay cell (bufbuf, dlygate, clkinv and so on), so repeaters are told by
# their Liberty function rather than by name, and the trace counts inversions on the way.
read_liberty $slow_lib
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
    if {[$cell is_buffer]} { dict set repeaters [get_name $cell] 0 }
    if {[$cell is_inverter]} { dict set repeaters [get_name $cell] 1 }
}

proc repeater_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    list $input $output
}

# Scan data pins and scan output ports reached from a net, each marked when an odd number of inverters lies on the way
proc successors {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port*" [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[dict exists $::repeaters $master]} {
                set output [lindex [repeater_pins $inst] 1]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ [dict get $::repeaters $master]}]]
                }
            }
        }
    }
    return $found
}
proc describe {link} {
    lassign $link kind object inverted
    set name [expr {$kind eq "flop" ? [$object getName] : $object}]
    expr {$inverted ? "$name (inverted)" : $name}
}

# Clock port of a register, back through repeaters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[dict exists $::repeaters [[$cell getMaster] getName]]} {
            set pin [lindex [repeater_pins $cell] 0]
        } elseif {[set pin [$cell findITerm CLK]] eq "NULL"} {
            break
        }
        if {$pin eq "NULL"} break
        set net [$pin getNet]
    }
    return unknown
}

set chains 0
set scan_inputs 0
set longest 0
set chain_faults {}
set chained [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} continue
    incr scan_inputs
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last "its input"
    set ended 0
    while {$net ne "NULL" && $length <= 5000} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set targets [expr {[llength $next] ? "forks to [join [lmap link [lrange $next 0 2] { describe $link }] {, }]" : "stops"}]
            lappend chain_faults "chain $index $targets after $last"
            break
        }
        set link [lindex $next 0]
        lassign $link kind object inverted
        if {$inverted} { lappend chain_faults "chain $index reaches [describe $link] after $last" }
        if {$kind eq "port"} {
            if {$object ne "$scan_out_port\[$index\]"} { lappend chain_faults "chain $index ends on $object" }
            set ended 1
            break
        }
        incr length
        set last [$object getName]
        if {[dict exists $chained $last]} { lappend chain_faults "$last twice in the chains"; break }
        dict set chained $last 1
        lappend clocks [clock_port $object]
        set net [[$object findITerm Q] getNet]
    }
    if {$length == 0} {
        if {$ended} { lappend chain_faults "chain $index holds no scan flip-flop" }
        continue
    }
    incr chains
    set longest [expr {max($longest, $length)}]
    if {[string match $sync_first_stage $last]} { lappend chain_faults "chain $index ends on $last" }
    set roots [lsort -unique $clocks]
    if {[llength $roots] != 1 || $roots eq "unknown"} { lappend chain_faults "chain $index on clocks $roots" }
    # The constraints time the last chain on the ring clock and the others on the core clock.
    if {($roots eq "ring_clk") != ($index == $scan_chains - 1)} { lappend chain_faults "chain $index on $roots" }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} { incr unchained }
}
verdict [expr {$chains >= 1 && $chains == $scan_inputs && $chains <= 32}] scan/chains "$chains chains traced from $scan_inputs scan inputs (at most 32)"
verdict [expr {$longest <= 1000 && $chains > 0}] scan/length "longest $longest flip-flops (at most 1000)"
verdict [expr {$unchained == 0}] scan/coverage "$unchained scan flip-flops in no chain"
verdict [expr {[llength $chain_faults] == 0}] scan/ends "[llength $chain_faults] faults[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"

puts "check_layout: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
