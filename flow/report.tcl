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

# Worst paths of the placed layout, by path group
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3 > $build_dir/reports/placed_paths.rpt
