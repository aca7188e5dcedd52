# Floorplan: outline from the cell area, macro block at the east side, rows and tracks

source flow/common.tcl
read_views
read_verilog $::env(NRU_NETLIST)
link_design nru
read_constraints

# Cell area at placement
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> prefix family size]} { return "" }
    foreach candidate [list ${prefix}s${family}_$size ${prefix}s${family}_1] {
        if {[set twin [[ord::get_db] findMaster $candidate]] ne "NULL"} { return $twin }
    }
    return ""
}
set cell_area 0.0
set scan_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[set twin [scan_twin $master]] ne ""} {
        set scan_area [expr {$scan_area + [to_um [$twin getWidth]] * [to_um [$twin getHeight]] - $area}]
    }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $placement_growth)}]
puts [format "floorplan: cells %.0f um2, scan swap %+.0f um2, expected at placement %.0f um2" $cell_area $scan_area $placed_area]

# Macro block: columns west to east, rows north to south
set srams [sram_instances]
if {[llength $srams] != 12} { error "expected 12 SRAMs of $sram_master, found [llength $srams]" }
set sram [[lindex $srams 0] getMaster]
set sram_width [to_um [$sram getWidth]]
set sram_height [to_um [$sram getHeight]]

# Rows of the block from the south: each top is lifted onto the router's tile offset.
set row_gaps [list $macro_channel $macro_channel $middle_channel $macro_channel]
set row_bottoms {}
set y [expr {$core_margin + [lindex $row_gaps 0]}]
foreach gap $row_gaps index {0 1 2 3} {
    if {$index > 0} { set y [expr {$top + $gap}] }
    set top [expr {$y + $sram_height}]
    set top [expr {ceil(($top - $sram_top_offset) / $gcell_pitch) * $gcell_pitch + $sram_top_offset}]
    set y [expr {$top - $sram_height}]
    lappend row_bottoms $y
}
# north to south: copy A upright, copy A flipped, copy B upright, copy B flipped
set row_bottoms [lreverse $row_bottoms]
set row_orients {R0 MX R0 MX}
set block_top [expr {[lindex $row_bottoms 0] + $sram_height + $macro_channel}]
set block_height [expr {$block_top - $core_margin}]
# Columns sit on the 0.46 um site grid, which may widen each channel by up to one site.
set block_width [expr {3 * ($sram_width + 0.46) + 4 * $macro_channel}]

# Capture bands beside the output pins that are read
proc pin_span {master pattern} {
    set low 1e12
    set high -1e12
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        set box [$mterm getBBox]
        set low [expr {min($low, [to_um [$box xMin]])}]
        set high [expr {max($high, [to_um [$box xMax]])}]
    }
    list $low $high
}
proc port_read {inst port} {
    foreach iterm [$inst getITerms] {
        if {[string match "${port}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} { return 1 }
        }
    }
    return 0
}
set dout0_span [pin_span $sram "dout0*"]
set dout1_span [pin_span $sram "dout1*"]

# Group the macros by name: table copy A, table copy B, export buffer
set groups [dict create copy_a {} copy_b {} export {}]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set name [string map {\\ {}} [$inst getName]]
    set found ""
    dict for {group pattern} $sram_groups {
        if {[regexp $pattern $name]} { set found $group }
    }
    if {$found eq ""} { error "SRAM $name belongs to neither table copy nor the export buffer" }
    dict lappend groups $found $inst
}
dict for {group members} $groups {
    if {[llength $members] != 4} { error "group $group has [llength $members] SRAMs, not 4" }
}
set slots {}
foreach inst [dict get $groups copy_a] slot {{0 0} {1 0} {0 1} {1 1}} { lappend slots $inst $slot }
foreach inst [dict get $groups copy_b] slot {{0 2} {1 2} {0 3} {1 3}} { lappend slots $inst $slot }
foreach inst [dict get $groups export] slot {{2 0} {2 1} {2 2} {2 3}} { lappend slots $inst $slot }

set band_area 0.0
foreach {inst slot} $slots {
    foreach port {dout0 dout1} {
        if {[port_read $inst $port]} {
            lassign [set ${port}_span] low high
            set band_area [expr {$band_area + ($high - $low + 2 * $capture_band) * $capture_band}]
        }
    }
}

# Outline: the die is 3:2 and the open area holds the cells at the target utilisation.
set open_needed [expr {$placed_area / $target_utilisation}]
proc open_area {height} {
    global aspect_ratio core_margin block_width block_height band_area
    set width [expr {$aspect_ratio * ($height + 2 * $core_margin) - 2 * $core_margin}]
    expr {$width * $height - $block_width * $block_height + $band_area}
}
set low $block_height
set high [expr {10.0 * $block_height}]
if {[open_area $low] >= $open_needed} {
    puts "floorplan: the macro block sets the height, so utilisation will be below target"
    set core_height $low
} else {
    for {set step 0} {$step < 60} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[open_area $middle] < $open_needed} { set low $middle } else { set high $middle }
    }
    set core_height $high
}
set core_height [expr {max($core_height, $block_height + $north_strip)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The die limit wins over the utilisation target; the layout check then reports the miss.
set largest_core [expr {floor((sqrt($die_limit_um2 / $aspect_ratio) - 2 * $core_margin) / $row_height) * $row_height}]
if {$core_height > $largest_core} {
    puts "floorplan: the target utilisation needs a die over the limit, so the die is held at the limit"
    set core_height $largest_core
}
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {floor($aspect_ratio * $die_height / 0.46) * 0.46}]
set core_width [expr {$die_width - 2 * $core_margin}]
set die_area [expr {$die_width * $die_height}]
set open_area [expr {$core_width * $core_height - $block_width * $block_height + $band_area}]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um, open area %.0f um2, expected utilisation %.1f%%" \
    $die_width $die_height [expr {$die_area / 1e6}] $core_width $core_height $open_area [expr {100.0 * $placed_area / $open_area}]]
if {$die_area > $die_limit_um2} { error [format "die of %.3f mm2 is over the %.1f mm2 limit" [expr {$die_area / 1e6}] [expr {$die_limit_um2 / 1e6}]] }

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
make_tracks

# Plan for the later stages
set block_east [expr {$die_width - $core_margin - $east_strip}]
set block_west [expr {$block_east - $block_width}]
set plan [open $build_dir/plan.tcl w]
puts $plan "# Written by the floorplan stage"
puts $plan [list set plan_die [list 0 0 $die_width $die_height]]
puts $plan [list set plan_core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]
puts $plan [list set plan_block [list $block_west $core_margin $block_east $block_top]]
puts $plan [list set plan_placed_area $placed_area]
set macros {}
set bands {}
foreach {inst slot} $slots {
    lassign $slot column row
    set x [expr {$block_west + $macro_channel}]
    for {set step 0} {$step < $column} {incr step} { set x [expr {ceil($x / 0.46) * 0.46 + $sram_width + $macro_channel}] }
    set x [expr {ceil($x / 0.46) * 0.46}]
    set y [lindex $row_bottoms $row]
    set orient [lindex $row_orients $row]
    lappend macros [list [$inst getName] $x $y $orient]
    foreach port {dout0 dout1} {
        if {![port_read $inst $port]} continue
        lassign [set ${port}_span] low high
        # dout0 is on the bottom edge and dout1 on the top edge of an upright macro
        set faces_south [expr {($port eq "dout0") == ($orient eq "R0")}]
        if {$faces_south} {
            set band [list [expr {$x + $low - $capture_band}] [expr {$y - $macro_halo - $capture_band}] [expr {$x + $high + $capture_band}] [expr {$y - $macro_halo}]]
        } else {
            set top [expr {$y + $sram_height}]
            set band [list [expr {$x + $low - $capture_band}] [expr {$top + $macro_halo}] [expr {$x + $high + $capture_band}] [expr {$top + $macro_halo + $capture_band}]]
        }
        lappend bands $band
    }
}
puts $plan [list set plan_macros $macros]
puts $plan [list set plan_bands $bands]
set band_area 0.0
foreach band $bands {
    lassign $band x1 y1 x2 y2
    set band_area [expr {$band_area + ($x2 - $x1) * ($y2 - $y1)}]
}
puts $plan [list set plan_open_area [expr {$core_width * $core_height - $block_width * $block_height + $band_area}]]
close $plan

save_stage 1_floorplan
