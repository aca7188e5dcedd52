# Placement reports: net extents for the congestion map and channel counts

source flow/common.tcl
load_stage 10_detail
source $build_dir/plan.tcl
file mkdir $build_dir/reports

set out [open $build_dir/reports/nets.txt w]
puts $out "die $plan_die"
puts $out "core $plan_core"
puts $out "block $plan_block"
foreach band $plan_bands { puts $out "band $band" }
foreach inst [sram_instances] {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
}
foreach layer {met1 met2 met3 met4} {
    puts $out "pitch $layer [to_um [[[ord::get_db_tech] findLayer $layer] getPitch]]"
}

# Each signal net as the box around its pins
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    puts $out [format "net %s %d %.2f %.2f %.2f %.2f %.2f" [$net getName] [llength $xs] \
        [to_um [lindex $xs 0]] [to_um [lindex $ys 0]] [to_um [lindex $xs end]] [to_um [lindex $ys end]] \
        [to_um [lindex $ys [expr {[llength $ys] / 2}]]]]
}
close $out

# Global route, for the congestion and the wires through each channel; the database is not saved.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -allow_congestion -verbose

# Channels between macro rows: route guides on met1 and met3 that cross the middle of each macro column
set boxes [lmap inst [sram_instances] { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set columns [lsort -integer -unique [lmap box $boxes { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]]
set bottoms [lsort -integer -unique [lmap box $boxes { lindex $box 1 }]]
set tops [lsort -integer -unique [lmap box $boxes { lindex $box 3 }]]
lassign $plan_block block_x1 block_y1 block_x2 block_y2
set gaps [list [list [to_dbu $block_y1] [lindex $bottoms 0]]]
for {set row 0} {$row < [llength $bottoms] - 1} {incr row} { lappend gaps [list [lindex $tops $row] [lindex $bottoms [expr {$row + 1}]]] }
lappend gaps [list [lindex $tops end] [to_dbu $block_y2]]
set counts [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set seen {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {met1 met3}} continue
        set box [$guide getBox]
        foreach column $columns {
            if {[$box xMin] > $column || [$box xMax] < $column} continue
            foreach gap $gaps {
                lassign $gap low high
                if {[$box yMax] <= $low || [$box yMin] >= $high} continue
                set key [list $layer $low $column]
                if {$key in $seen} continue
                lappend seen $key
                dict incr counts $key
            }
        }
    }
}
set out [open $build_dir/reports/channels_routed.txt w]
puts $out "Global-route guides through the channels between macro rows, counted where they cross the middle of each macro column"
puts $out [format "%-22s %9s %12s %12s   %s" channel height "met1 tracks" "met3 tracks" "nets on met1/met3 by column"]
foreach gap $gaps {
    lassign $gap low high
    set height [to_um [expr {$high - $low}]]
    set cells {}
    foreach column $columns {
        set met1 [expr {[dict exists $counts [list met1 $low $column]] ? [dict get $counts [list met1 $low $column]] : 0}]
        set met3 [expr {[dict exists $counts [list met3 $low $column]] ? [dict get $counts [list met3 $low $column]] : 0}]
        lappend cells "$met1/$met3"
    }
    puts $out [format "%-22s %9.1f %12d %12d   %s" [format "y %.0f-%.0f" [to_um $low] [to_um $high]] $height \
        [expr {int($height / 0.34)}] [expr {int($height / 0.68)}] [join $cells "  "]]
}
close $out

# Worst paths of the placed layout, by path group
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $build_dir/reports/placed_paths.rpt
