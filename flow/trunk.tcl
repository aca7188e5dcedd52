# Clock trunk: a root buffer at the clock pin and one chain of inverters to each tap, placed before the
# tree builder makes the levels under the taps. doc/floorplan.rst derives the taps, stage spacing and cells.

source $build_dir/plan.tcl

# New nets take names apart from their drivers' instance names: a net named like an instance lost its
# parasitics in the sign-off's timing, which then read the trunk as unloaded.
set db_master [ord::get_db]
set clock_port_net [[[block] findBTerm clk] getNet]
lassign $plan_core core_x1 core_y1 core_x2 core_y2
lassign $plan_block block_x1 block_y1 block_x2 block_y2

# Taps: a 3 x 5 grid over the lane region, four on the north strip, two on the east strip, and one on each
# row of capture bands inside the macro block
set taps {}
set lane_width [expr {$block_x1 - $core_x1}]
set lane_height [expr {$core_y2 - $core_y1}]
foreach column {0 1 2} {
    foreach row {0 1 2 3 4} {
        lappend taps [list lane_${column}_$row [expr {$core_x1 + ($column + 0.5) * $lane_width / 3}] \
            [expr {$core_y1 + ($row + 0.5) * $lane_height / 5}]]
    }
}
set north_y [expr {($block_y2 + $core_y2) / 2}]
set block_width [expr {$core_x2 - $block_x1}]
foreach index {0 1 2 3} {
    lappend taps [list north_$index [expr {$block_x1 + ($index + 0.5) * $block_width / 4}] $north_y]
}
set east_x [expr {($block_x2 + $core_x2) / 2}]
lappend taps [list east_0 $east_x [expr {$core_y1 + 0.25 * $lane_height}]]
lappend taps [list east_1 $east_x [expr {$core_y1 + 0.75 * $lane_height}]]

# Band rows: bands whose centres lie within 80 um of each other in y form a row, apart from those by
# the north strip, which its taps serve.
set band_rows {}
foreach band [lsort -real -index 1 $plan_bands] {
    lassign $band x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    if {$y > $block_y2 - $clock_band_reach} continue
    if {[llength $band_rows] > 0 && $y - [lindex $band_rows end 0] < $clock_band_reach} {
        lset band_rows end 1 [expr {min([lindex $band_rows end 1], $x1)}]
        lset band_rows end 2 [expr {max([lindex $band_rows end 2], $x2)}]
        lset band_rows end 3 [expr {max([lindex $band_rows end 3], $y)}]
    } else {
        lappend band_rows [list $y $x1 $x2 $y]
    }
}
set row_index 0
foreach row $band_rows {
    lassign $row low x1 x2 high
    lappend taps [list band_$row_index [expr {($x1 + $x2) / 2}] [expr {($low + $high) / 2}]]
    incr row_index
}

# Clock gates: a gate whose registers spread wider than clock_gate_reach is copied, one copy for each
# square of that size holding its registers, and every gate stands at the middle of its registers. Its
# gated clock then needs only a short tree, and the gate itself takes its clock from the nearest tap.
proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
set gate_copies 0
set gate_count 0
foreach gate [[block] getInsts] {
    if {![string match $clock_gate_master [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    incr gate_count
    set squares [dict create]
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend squares "[expr {int([to_um $x] / $clock_gate_reach)}] [expr {int([to_um $y] / $clock_gate_reach)}]" $iterm
    }
    set first 1
    foreach square [dict keys $squares] {
        set iterms [dict get $squares $square]
        if {$first} {
            set copy $gate
            set first 0
        } else {
            set copy [odb::dbInst_create [block] [$gate getMaster] clock_gate_copy_$gate_copies]
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            odb::dbStringProperty_create $copy clock_gate_original [$gate getName]
            set copy_net [odb::dbNet_create [block] clock_gate_copy_${gate_copies}_gclk]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr gate_copies
        }
        lassign [centre_of $iterms] x y
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
    }
}
global_connect
puts "trunk: $gate_count clock gates, $gate_copies copies, each at the middle of its registers"

# Sinks on the clock port's net go to their nearest tap.
set sinks_by_tap [dict create]
foreach iterm [$clock_port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set x [to_um $x]
    set y [to_um $y]
    set best ""
    set best_distance 1e9
    foreach tap $taps {
        lassign $tap name tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    dict lappend sinks_by_tap $best $iterm
}

# The clock pin moves to the southernmost slot of the west edge, beside the chip's clock generator. It
# stood at the middle of the west edge until now, so that placement and repair are those of a layout
# with the pin there: moved before placement, it changed the placement and the repair after the tree.
set die_y1 [[[block] getDieArea] yMin]
set track_grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $pin_hor_layer]]
set track_y [lsearch -inline -sorted -integer -bisect [$track_grid getGridY] [expr {$die_y1 + [to_dbu $clock_corner_offset]}]]
set pin_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
place_pin -pin_name clk -layer $pin_hor_layer -location [list [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [to_um $track_y]] \
    -pin_size [list [to_um [$pin_box dx]] [to_um [$pin_box dy]]]

# The clock enters at the southwest corner. An inverter beside the pin drives the feed up the west edge to
# the hub at its middle, beside the lane region, and an inverter there drives the chains' roots, so that
# the port sees a single load and the two inversions keep the clock's polarity.
set pin_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
set feed_x [expr {max([to_um [$pin_box xMax]], $core_x1) + 2.0}]
set feed_y [expr {max(([to_um [$pin_box yMin]] + [to_um [$pin_box yMax]]) / 2, $core_y1 + 1.0)}]
set feed_inverter [odb::dbInst_create [block] [$db_master findMaster $clock_feed_inverter] clock_trunk_feed]
$feed_inverter setLocation [to_dbu $feed_x] [to_dbu $feed_y]
$feed_inverter setPlacementStatus PLACED
[$feed_inverter findITerm A] connect $clock_port_net
set feed_net [odb::dbNet_create [block] clock_trunk_feed_out]
$feed_net setSigType CLOCK
[$feed_inverter findITerm Y] connect $feed_net

set root_x [expr {$core_x1 + 2.0}]
set root_y [expr {($core_y1 + $core_y2) / 2}]
set port_buffer [odb::dbInst_create [block] [$db_master findMaster $clock_feed_inverter] clock_trunk_port]
$port_buffer setLocation [to_dbu $root_x] [to_dbu $root_y]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $feed_net
set clock_port_net [odb::dbNet_create [block] clock_trunk_port_out]
$clock_port_net setSigType CLOCK
[$port_buffer findITerm Y] connect $clock_port_net
puts [format "trunk: feed from the pin at (%.0f, %.0f) um to the hub at (%.0f, %.0f) um, %.0f um" \
    $feed_x $feed_y $root_x $root_y [expr {abs($root_x - $feed_x) + abs($root_y - $feed_y)}]]

# Each chain has a root buffer of its own at the hub, so that the delay cells in front of one chain
# leave the others' timing alone.
set trunk_insts [list $feed_inverter $port_buffer]
set trunk_nets [list $feed_net $clock_port_net]

# Chains: the path runs up or down the lane region's west side to the tap's row, then across to the tap,
# along the north strip or a row of capture bands. Every chain has an even number of inverters, so the
# taps keep the clock's polarity.
set tap_nets {}
set tap_sinks [dict create]
set chain_heads [dict create]
set chain_taps [dict create]
set pad_count 0
foreach tap $taps {
    lassign $tap name tap_x tap_y
    if {![dict exists $sinks_by_tap $name]} continue
    set corners [list [list $root_x $root_y] [list $root_x $tap_y] [list $tap_x $tap_y] [list $tap_x $tap_y]]
    set length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
    set stages [expr {max(2, 2 * int(ceil(($length / $clock_stage_spacing + 1) / 2.0)))}]
    set step [expr {$length / max(1, $stages - 1)}]
    set root [odb::dbInst_create [block] [$db_master findMaster $clock_root_buffer] clock_trunk_root_$name]
    $root setLocation [to_dbu $root_x] [to_dbu $root_y]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $clock_port_net
    set driver_net [odb::dbNet_create [block] clock_trunk_root_${name}_out]
    $driver_net setSigType CLOCK
    [$root findITerm X] connect $driver_net
    lappend trunk_insts $root
    lappend trunk_nets $driver_net
    set chain_head ""
    for {set stage 0} {$stage < $stages} {incr stage} {
        # Point at this distance along the path
        set left [expr {$stage * $step}]
        set point [lindex $corners 0]
        for {set i 1} {$i < 4} {incr i} {
            lassign [lindex $corners [expr {$i - 1}]] ax ay
            lassign [lindex $corners $i] bx by
            set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$left <= $leg || $i == 3} {
                set share [expr {$leg > 0 ? min(1.0, $left / $leg) : 0.0}]
                set point [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
                break
            }
            set left [expr {$left - $leg}]
        }
        set master [expr {$stage == 0 ? $clock_trunk_head : $clock_trunk_stage}]
        set inst [odb::dbInst_create [block] [$db_master findMaster $master] clock_trunk_${name}_$stage]
        $inst setLocation [to_dbu [lindex $point 0]] [to_dbu [lindex $point 1]]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $driver_net
        if {$stage > 0} { lappend trunk_nets $driver_net }
        if {$stage == 0} { dict set chain_heads $name $inst }
        set driver_net [odb::dbNet_create [block] clock_trunk_${name}_${stage}_out]
        $driver_net setSigType CLOCK
        [$inst findITerm Y] connect $driver_net
        lappend trunk_insts $inst
    }
    foreach iterm [dict get $sinks_by_tap $name] {
        $iterm disconnect
        $iterm connect $driver_net
    }
    lappend tap_nets [$driver_net getName]
    dict set chain_taps $name [$driver_net getName]
    dict set tap_sinks [$driver_net getName] [dict get $sinks_by_tap $name]
    puts [format "trunk: tap %s at (%.0f, %.0f) um, %d sinks, %.0f um from the root, %d inverters %.0f um apart" \
        $name $tap_x $tap_y [llength [dict get $sinks_by_tap $name]] $length $stages $step]
}
puts "trunk: [llength $trunk_insts] cells, [llength $tap_nets] taps"

# Clock arrival under each tap, over its registers and SRAM clock pins, found by walking up the tree
proc tap_of_net {net} {
    set name [$net getName]
    if {[dict exists $::tap_of $name]} { return [dict get $::tap_of $name] }
    set tap ""
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set tap [tap_of_net [$input getNet]] }
    }
    dict set ::tap_of $name $tap
    return $tap
}
proc tap_arrivals {} {
    set ::tap_of [dict create]
    foreach net_name $::tap_nets { dict set ::tap_of $net_name $net_name }
    set windows [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set tap [tap_of_net [$iterm getNet]]
        if {$tap eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        if {![dict exists $windows $tap]} { dict set windows $tap [list $arrival $arrival 0.0 0] }
        lassign [dict get $windows $tap] low high total count
        dict set windows $tap [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [expr {$total + $arrival}] [expr {$count + 1}]]
    }
    return $windows
}
proc report_taps {label} {
    set windows [tap_arrivals]
    dict for {tap window} $windows {
        lassign $window low high total count
        puts [format "trunk %s: %-26s %5d sinks, arrival %.3f to %.3f, mean %.3f ns" $label $tap $count $low $high [expr {$total / $count}]]
    }
    return $windows
}

# Taps that come early get delay cells in front of their chain's first inverter, one a round and at most
# the delay still missing, so that every tap's latest sink comes within a tolerance of the target.
proc latest_arrival {windows} {
    set latest 0.0
    dict for {tap window} $windows { set latest [expr {max($latest, [lindex $window 1])}] }
    return $latest
}
proc pad_taps {windows target} {
    set padded 0
    foreach name [dict keys $::chain_heads] {
        set head [dict get $::chain_heads $name]
        set tap [dict get $::chain_taps $name]
        if {![dict exists $windows $tap]} continue
        set missing [expr {$target - [lindex [dict get $windows $tap] 1]}]
        set allowed [expr {$missing * $::clock_pad_share}]
        set cell ""
        foreach candidate $::clock_delay_cells {
            lassign $candidate master delay
            if {$delay <= $allowed} { set cell $master; break }
        }
        if {$cell eq "" || $missing < $::clock_pad_tolerance} continue
        set input [$head findITerm A]
        set net [$input getNet]
        unset_dont_touch [get_nets [$net getName]]
        unset_dont_touch [get_cells [$head getName]]
        lassign [$head getLocation] x y
        set pad [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] clock_trunk_pad_$::pad_count]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set pad_net [odb::dbNet_create [block] clock_trunk_pad_${::pad_count}_out]
        $pad_net setSigType CLOCK
        [$pad findITerm X] connect $pad_net
        $input disconnect
        $input connect $pad_net
        lappend ::trunk_insts $pad
        lappend ::trunk_nets $pad_net
        set_dont_touch [get_nets [$net getName]]
        set_dont_touch [get_cells [$head getName]]
        set_dont_touch [get_cells [$pad getName]]
        dict set ::chain_heads $name $pad
        incr ::pad_count
        incr padded
    }
    global_connect
    puts "trunk: $padded delay cells added"
    return $padded
}
