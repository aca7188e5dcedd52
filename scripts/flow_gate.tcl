# Gate on the flow's last layout for CI: illegal macros, unconnected supply pins, unrouted nets, router
# violations and negative slack at one corner.
# Prints one line an item, "pass" or "FAIL"; the Makefile holds the failures to signoff/pending.
# NRU_DEF: the layout; NRU_DRC: the router's violation report of the last routed stage ("none" before
# routing); NRU_ROUTED: 1 where every net must have wires; NRU_CORNER: slow or fast.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set corner $::env(NRU_CORNER)
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_def $::env(NRU_DEF)

proc verdict {ok item detail} {
    puts [format "%-5s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
}

# Constraints as the sign-off reads them; unmatched names and unconstrained endpoints are judged by the
# sign-off's early run, which CI runs beside this gate.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Macros: inside the core, on the grid, placed and fixed, overlapping nothing
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_macros {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
        lappend bad_macros "[$inst getName] not fixed"
    }
    if {$x % $grid != 0 || $y % $grid != 0} { lappend bad_macros "[$inst getName] off the grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "[$inst getName] outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] ax1 ay1 ax2 ay2 aname
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] bx1 by1 bx2 by2 bname
        if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} { lappend bad_macros "$aname overlaps $bname" }
    }
}
verdict [expr {[llength $macros] == 12 && [llength $bad_macros] == 0}] macros "[llength $macros] macros; [join [lrange $bad_macros 0 4] {, }]"

# Supply: every power and ground pin of every instance is on a supply net
set loose 0
set loose_names {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr loose
            if {[llength $loose_names] < 5} { lappend loose_names "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
verdict [expr {$loose == 0}] supply "$loose supply pins off the grid [join $loose_names {, }]"

# Routing: every signal net with two or more pins has wires
if {$::env(NRU_ROUTED)} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    verdict [expr {$unrouted == 0}] routing/unrouted "$unrouted signal nets without wires"
}

# Router violations of the last routed stage
if {$::env(NRU_DRC) ne "none"} {
    if {![file exists $::env(NRU_DRC)]} {
        verdict 0 routing/drc "no router report $::env(NRU_DRC)"
    } else {
        set stream [open $::env(NRU_DRC)]
        set text [read $stream]
        close $stream
        set markers [regexp -all -line {^\s*violation type:} $text]
        verdict [expr {$markers == 0}] routing/drc "$markers router violations"
    }
}

# Slack at this corner from the layout's wires (extracted when routed, estimated before)
if {$::env(NRU_ROUTED)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
} else {
    set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
}
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict [expr {$setup >= 0}] slack/setup/$corner [format "%.3f ns" $setup]
verdict [expr {$hold >= 0}] slack/hold/$corner [format "%.3f ns" $hold]
