# Last mends of the B-step, by sizing alone, on sign-off's extraction of the routed layout. Each change is timed
# at once on the parasitics at hand (a cell's size changes its pin loads, not its wires) and taken back where it
# does not gain. Run R32, the B-step on run R31's A-step, left two slew pins on a 70 um net whose xnor2_1 driver had no
# room to grow (the rows beside an SRAM are full: the nearest place for xnor2_2 lay 103 um away), and setup at
# -0.008 ns behind a buf_1 that the routed repair had put at the end of a chain of its own buffers.

# Smaller drives of a cell's family, largest first
proc smaller_drives {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} { return {} }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[string range $name 0 [string length $family]-1] ne $family} continue
            set other [string range $name [string length $family] end]
            if {![string is digit -strict $other] || $other >= $size} continue
            if {[$candidate getWidth] > [$master getWidth]} continue
            if {[tcl::mathfunc::max 0 {*}[lmap pattern $::dont_use { string match $pattern $name }]]} continue
            lappend found [list $other $name]
        }
    }
    return [lmap item [lsort -integer -decreasing -index 0 $found] { lindex $item 1 }]
}

proc worst_output_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value < $slack} { set slack $value }
    }
    return $slack
}

# A net over the aimed slew whose driver could not grow: its loads are sized down within their family, the widest
# cell (the largest pin) first, one size at a time while the driver is still over the aim and the load keeps this much setup slack
# through it. A smaller cell of a family is no wider, so it stays at its place and origin. Frozen cells keep theirs.
proc lighten_loads {net_names aimed slack_guard frozen} {
    set resized {}
    foreach name $net_names {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        set driver_pin [lindex $drivers 0]
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [dict exists $frozen [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
            lappend loads [list [[$inst getMaster] getWidth] $inst]
        }
        foreach item [lsort -integer -decreasing -index 0 $loads] {
            if {[get_property $driver_pin slew_max] <= $aimed} break
            set inst [lindex $item 1]
            set from [[$inst getMaster] getName]
            set kept $from
            foreach smaller [smaller_drives [$inst getMaster]] {
                replace_cell [$inst getName] $smaller
                set slack [worst_output_slack $inst]
                if {$slack < $slack_guard} {
                    replace_cell [$inst getName] $kept
                    break
                }
                set kept $smaller
                if {[get_property $driver_pin slew_max] <= $aimed} break
            }
            if {$kept ne $from} {
                lappend resized $inst
                puts [format "eco: %s over the aimed slew, its load %s from %s to %s: %.3f ns at the driver, %.3f ns of slack through it" \
                    $name [$inst getName] $from $kept [get_property $driver_pin slew_max] [worst_output_slack $inst]]
            }
        }
    }
    return $resized
}

# Buffers that this ECO added on a path under the setup guard grow one drive at a time, the one with the slowest
# output first, while the path's end gains. Existing cells are not touched.
proc grow_added_buffers {added_names setup_guard max_steps} {
    set grown [dict create]
    set spent {}
    for {set step 0} {$step < $max_steps} {incr step} {
        set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_guard]
        set changed 0
        foreach path $paths {
            set end [get_property $path endpoint]
            set before [get_property $end slack_max]
            if {$before >= $setup_guard} continue
            set best ""
            set best_slew -1
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {![dict exists $added_names $name] || $name in $spent} continue
                set inst [[block] findInst $name]
                if {$inst eq "NULL" || ![string match {*buf_*} [[$inst getMaster] getName]]} continue
                if {[next_drive [$inst getMaster]] eq ""} continue
                set slew [get_property $pin slew_max]
                if {$slew > $best_slew} { set best $inst; set best_slew $slew }
            }
            if {$best eq ""} continue
            set from [[$best getMaster] getName]
            replace_cell [$best getName] [next_drive [$best getMaster]]
            set after [get_property $end slack_max]
            if {$after <= $before} {
                replace_cell [$best getName] $from
                lappend spent [$best getName]
                continue
            }
            if {![dict exists $grown [$best getName]]} { dict set grown [$best getName] $from }
            puts [format "eco: setup at %s from %.3f to %.3f ns, buffer %s from %s to %s" [get_full_name $end] $before $after \
                [$best getName] $from [[$best getMaster] getName]]
            incr changed
        }
        if {!$changed} break
    }
    return $grown
}
