# Pins: name lanes in their bands on the west edge, results east, export north, ring and scan south

source flow/common.tcl
load_stage 2_macros
source $build_dir/plan.tcl
lassign $plan_die die_x1 die_y1 die_x2 die_y2
lassign $plan_block block_x1 block_y1 block_x2 block_y2

set_routing_layers -signal $signal_layers

proc ports {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

proc lane_ports {lane} {
    set names {}
    foreach {pattern width} {name_data 256 name_length 6 name_kind 2 name_valid 1 name_ready 1 name_last 1 name_start 1 name_end 1} {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} { lappend names "$pattern\[$bit\]" }
    }
    return $names
}

proc result_ports {lane} {
    set names [list "result_valid\[$lane\]" "result_ready\[$lane\]"]
    for {set bit [expr {$lane * 28}]} {$bit < ($lane + 1) * 28} {incr bit} { lappend names "result_data\[$bit\]" }
    return $names
}
set lanes [llength [ports name_valid*]]

# Reset at the southwest corner. The clock takes a slot at the middle of the west edge here, where the trunk's
# hub will stand, and moves to the southwest corner when the trunk is built (flow/trunk.tcl), so that placement
# and repair are those of the layout with the pin at the hub (doc/floorplan.rst, Clocks).
set corner_top 60
set_io_pin_constraint -pin_names $corner_pins -region left:20-$corner_top
set clock_pin_y [expr {($die_y1 + $die_y2) / 2}]
set_io_pin_constraint -pin_names $clock_pin -region [format "left:%.0f-%.0f" [expr {$clock_pin_y - 3}] [expr {$clock_pin_y + 3}]]

# Lane bands, lane 0 northmost, on both the west (names) and east (results) edges
set band_height [expr {($die_y2 - $die_y1) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set top [expr {$die_y2 - $lane * $band_height}]
    set bottom [expr {max($top - $band_height, $corner_top)}]
    set_io_pin_constraint -pin_names [lane_ports $lane] -region [format "left:%.0f-%.0f" [expr {$bottom + 5}] [expr {$top - 5}]]
    set_io_pin_constraint -pin_names [result_ports $lane] -region [format "right:%.0f-%.0f" [expr {$bottom + 5}] [expr {$top - 5}]]
}

# Export above the export column
set export_x1 [expr {$block_x2 - $macro_channel - [to_um [[[lindex [sram_instances] 0] getMaster] getWidth]]}]
set_io_pin_constraint -pin_names [concat [ports export_*]] -region [format "top:%.0f-%.0f" $export_x1 [expr {$block_x2 - $macro_channel}]]

# Ring and scan below the west region
set_io_pin_constraint -pin_names [concat [ports ring_*] [ports scan_*] [ports test_mode]] -region [format "bottom:%.0f-%.0f" [expr {$corner_top + 20}] [expr {$block_x1 - 20}]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 15 -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
