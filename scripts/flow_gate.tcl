# Gate on the flow's last layout for CI: illegal macros, unconnected supply pins, unrouted nets, router
# violations, antenna violations, and negative slack and pins over their slew, load or fanout limits at
# one corner.
# Prints one line an item, "pass" or "FAIL"; the Makefile holds the failures to signoff/pending.
# NRU_DEF: the layout; NRU_DRC: the router's violation report of the last routed stage ("none" before
# routing); NRU_ROUTED: 1 where every net must have wires; NRU_CORNER: slow or fast; NRU_MAX_SLEW: a
# tighter slew limit in ns, for the gate's own test.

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

# Antennas by the checker that sign-off runs, which refuses a layout without wires
if {$::env(NRU_ROUTED) && $unrouted > 0} {
    verdict 0 routing/antenna "not checked, since $unrouted nets have no wires"
} elseif {$::env(NRU_ROUTED)} {
    set antennas [check_antennas]
    verdict [expr {$antennas == 0}] routing/antenna "$antennas nets break an antenna rule"
}

# A layout meant to be routed that has nets without wires is not timed, and its timing items fail.
if {$::env(NRU_ROUTED) && $unrouted > 0} {
    foreach item [list slack/setup/$corner slack/hold/$corner electrical/slew/$corner electrical/capacitance/$corner electrical/fanout/$corner] {
        verdict 0 $item "not timed, since $unrouted nets have no wires"
    }
    exit 1
}

# Wires at this corner as sign-off extracts them: the kit's calibre rules for the corner and its via
# resistances. Before routing, the flow's estimates stand in.
if {$::env(NRU_ROUTED)} {
    dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $extraction_rules_by_corner $corner]
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
}

# Constraints as the sign-off reads them; unmatched names and unconstrained endpoints are judged by the
# sign-off's early run, which CI runs beside this gate. The port budgets count from the registers' mean
# clock arrival on these wires, so the parasitics are read before the constraints, and once more after
# them so that the port loads reach the nets. The platform's extraction rules, and constraints read on
# bare wires, had put fast-corner hold 0.05 ns under the sign-off's.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
if {[info exists ::env(NRU_MAX_SLEW)]} { set_max_transition $::env(NRU_MAX_SLEW) [current_design] }
if {$::env(NRU_ROUTED)} {
    read_spef $spef
    file delete $spef
}

# Worst slack of one side, with its path; recovery and removal count with setup and hold
proc worst_path {side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} { return [list 0 "no constrained path"] }
    set slack [get_property $worst slack]
    list $slack [format "%.3f ns, %s to %s" $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
lassign [worst_path max] setup detail
verdict [expr {$setup >= 0 && $detail ne "no constrained path"}] slack/setup/$corner $detail
lassign [worst_path min] hold detail
verdict [expr {$hold >= 0 && $detail ne "no constrained path"}] slack/hold/$corner $detail

# Slew, load and fanout against the limits of the Liberty and the constraints; the SRAM view of the flow
# leaves its address pins to the constraints' limit, as sign-off does.
close [file tempfile limits .rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set stream [open $limits]
set kind ""
set over [dict create slew {} capacitance {} fanout {}]
while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit value]} {
        dict lappend over $kind "$pin $value (limit $limit)"
    }
}
close $stream
file delete $limits
foreach kind {slew capacitance fanout} {
    set pins [dict get $over $kind]
    verdict [expr {[llength $pins] == 0}] electrical/$kind/$corner \
        "[llength $pins] pins over[expr {[llength $pins] ? "; worst [join [lrange $pins 0 2] {, }]" : ""}]"
}
