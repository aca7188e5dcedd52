# Repair: port buffers, slew, load and fanout, then setup by sizing and buffering

source flow/common.tcl
load_stage 8_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Every port that switches gets its own buffer; the scan ports have theirs from stitching.
buffer_ports -inputs -outputs

# Later setup and hold repairs took some port buffers out or hung logic on the port nets (name_data[0],
# name_length[5]), so every port buffer and the net between it and its port are kept by dont_touch.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
report_stage 9_repair_design

repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
report_stage 9_repair

save_stage 9_repair
