# Macro placement and the channel blockages

source flow/common.tcl
load_stage 1_floorplan
source $build_dir/plan.tcl

foreach macro $plan_macros {
    lassign $macro name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[block] findInst $name] setPlacementStatus FIRM
}

# Channels are for routing: block the whole macro block to placement except the capture bands.
proc subtract {rects cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set pieces {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
            lappend pieces $rect
            continue
        }
        if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
        if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
        set low [expr {max($y1, $cy1)}]
        set high [expr {min($y2, $cy2)}]
        if {$cx1 > $x1} { lappend pieces [list $x1 $low $cx1 $high] }
        if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
    }
    return $pieces
}
set blocked [list $plan_block]
foreach band $plan_bands { set blocked [subtract $blocked $band] }
foreach rect $blocked {
    lassign $rect x1 y1 x2 y2
    odb::dbBlockage_create [block] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
}
puts "macros: [llength $plan_macros] placed, [llength $blocked] placement blockages around [llength $plan_bands] capture bands"

save_stage 2_macros
