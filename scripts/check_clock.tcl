# Clock insertion delay and skew over every sink, SRAM clock pins included, and register clock-pin slew, at one
# corner; exits 1 on a miss.
# NRU_DEF is the layout, NRU_CORNER slow, typical or fast; NRU_LATENCY_LIMIT, NRU_SKEW_LIMIT and NRU_SLEW_LIMIT
# override the settings.

source flow/settings.tcl
set corner $::env(NRU_CORNER)
set latency_limit $clock_latency_limit
set skew_limit $clock_skew_limit
if {[info exists ::env(NRU_LATENCY_LIMIT)]} { set latency_limit $::env(NRU_LATENCY_LIMIT) }
if {[info exists ::env(NRU_SKEW_LIMIT)]} { set skew_limit $::env(NRU_SKEW_LIMIT) }
if {[info exists ::env(NRU_SLEW_LIMIT)]} { dict set clock_pin_slew_limit $corner $::env(NRU_SLEW_LIMIT) }

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_def $::env(NRU_DEF)
set ::nru_scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Insertion delay is taken without the derates, which belong to the timing margin.
unset_timing_derate

# Extracted wires on a routed layout, estimated ones on a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# Sign-off's own parasitics where a run left them (NRU_SPEF_DIR holds CORNER.spef), since extraction here
# read about a quarter of the clock nets' capacitance on the router's DEF.
set corner_name [string map {sky130_fd_sc_hd__ "" .lib ""} [file tail [set ${corner}_lib]]]
if {[info exists ::env(NRU_SPEF_DIR)] && $::env(NRU_SPEF_DIR) ne ""} {
    read_spef $::env(NRU_SPEF_DIR)/$corner_name.spef
} elseif {$routed} {
    # The kit's rules for the corner's RC; the platform's own rules give about half the capacitance.
    set rc [dict get {slow max typical nom fast min} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
} else {
    set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
    estimate_parasitics -placement
}

set failed 0
proc verdict {ok item detail} {
    if {$ok} {
        puts "pass  $item: $detail"
    } else {
        incr ::failed
        puts "FAIL  $item: $detail"
    }
}

# Sinks by clock: register and SRAM clock pins, found from the clock's own pins
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_property $clock full_name] $pin
    }
}
foreach clock_name {clk ring_clk} {
    if {![dict exists $sinks $clock_name]} {
        verdict 0 $corner/$clock_name/sinks "no sink found"
        continue
    }
    set earliest ""
    set latest ""
    set macro_pins 0
    set unknown 0
    foreach pin [dict get $sinks $clock_name] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { incr unknown; continue }
        set early [get_property $pin arrival_min_rise]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} { incr macro_pins }
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
    }
    set count [llength [dict get $sinks $clock_name]]
    verdict [expr {$unknown == 0}] $corner/$clock_name/sinks "$count sinks, $macro_pins of them SRAM clock pins, $unknown without an arrival"
    if {$latest eq ""} continue
    lassign $latest late late_pin
    lassign $earliest early early_pin
    verdict [expr {$late <= $latency_limit}] $corner/$clock_name/latency [format "%.3f ns at %s (limit %.2f)" $late $late_pin $latency_limit]
    verdict [expr {$late - $early <= $skew_limit}] $corner/$clock_name/skew \
        [format "%.3f ns, earliest %.3f ns at %s (limit %.2f)" [expr {$late - $early}] $early $early_pin $skew_limit]
}

# Slew at the register clock pins (the SRAMs' have limits of their own), judged at the corner where the limit is
# set: a register far from its leaf shows here first
set worst_slew ""
foreach pin [dict get $sinks clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} { set worst_slew [list $slew [get_full_name $pin]] }
}
if {$worst_slew eq ""} {
    verdict 0 $corner/clk/slew "no slew at the clock pins"
} elseif {[dict exists $clock_pin_slew_limit $corner]} {
    verdict [expr {[lindex $worst_slew 0] <= [dict get $clock_pin_slew_limit $corner]}] $corner/clk/slew \
        [format "%.3f ns at %s (limit %.3f)" {*}$worst_slew [dict get $clock_pin_slew_limit $corner]]
} else {
    puts [format "note  %s/clk/slew: %.3f ns at %s, judged at the typical corner" $corner {*}$worst_slew]
}

# A built tree: the clock port drives buffers, not the sinks themselves
foreach port {clk ring_clk} {
    set loads [llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]]
    verdict [expr {$loads <= 4}] $corner/$port/tree "the port drives $loads pins"
}

puts [expr {$failed ? "check_clock $corner: $failed failures" : "check_clock $corner: all passed"}]
exit [expr {$failed ? 1 : 0}]
