# Rows in the open area only, then well taps

source flow/common.tcl
load_stage 3_pins

# Cut the rows out of the blocked channels, so that they get no taps and no cells.
set blocked [lmap blockage [[block] getBlockages] { set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set cut 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach rect $blocked {
        lassign $rect x1 y1 x2 y2
        if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} continue
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$x1 >= $high || $x2 <= $low} { lappend kept $piece; continue }
            if {$x1 > $low} { lappend kept [list $low $x1] }
            if {$x2 < $high} { lappend kept [list $x2 $high] }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    incr cut
    set index 0
    foreach piece $pieces {
        lassign $piece low high
        set first [expr {int(ceil(double($low - $origin) / $step))}]
        set count [expr {int(floor(double($high - $origin) / $step)) - $first}]
        if {$count < 20} continue
        odb::dbRow_create [block] "${name}_$index" $site [expr {$origin + $first * $step}] $y $orient HORIZONTAL $count $step
        incr index
    }
}
puts "taps: $cut rows cut round the blocked channels"

tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_taps
