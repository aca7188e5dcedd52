# Functional ECO on the routed layout: the ring node drops its register request while its copy of core_ready
# is low (eco/mend.patch holds the same change to the RTL and the bench). The request flop's next state
# becomes next & core_ready, which equals the mended RTL because a request is only taken with core_ready high.

source flow/common.tcl
set ::clock_tree_built 1
load_stage 15_eco $corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

proc unique_inst {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[block] getInsts] { $inst getName }] $pattern]
    if {[llength $found] != 1} { error "mend: [llength $found] instances match $pattern" }
    return [[block] findInst [lindex $found 0]]
}

set request_flop [unique_inst {u_ring_node.request$*}]
set ready_flop [unique_inst {u_core_ready_sync.stage2_q$*}]
set data_pin [$request_flop findITerm D]
if {$data_pin eq "NULL"} { error "mend: [$request_flop getName] has no D pin" }
set next_net [$data_pin getNet]
set ready_net [[$ready_flop findITerm Q] getNet]
if {$next_net eq "NULL" || $ready_net eq "NULL"} { error "mend: the request flop's D or the ready flop's Q is unconnected" }
puts "mend: [$request_flop getName] D on [$next_net getName], core_ready on [$ready_net getName]"

# Cells as they stand, so that only the new gate moves in legalization
set status {}
foreach inst [[block] getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }

remove_fillers
global_route -start_incremental

# The gate in front of the flop's D pin
set mend_gate sky130_fd_sc_hd__and2_1
set gate [odb::dbInst_create [block] [[ord::get_db] findMaster $mend_gate] mend_request_ready]
set gated_net [odb::dbNet_create [block] mend_request_next]
$data_pin disconnect
$data_pin connect $gated_net
[$gate findITerm A] connect $next_net
[$gate findITerm B] connect $ready_net
[$gate findITerm X] connect $gated_net
$gate setLocation {*}[$request_flop getLocation]
$gate setPlacementStatus PLACED
global_connect

foreach inst [[block] getInsts] {
    if {$inst ne $gate} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
puts [format "mend: %s placed at %.2f %.2f um, the flop at %.2f %.2f um" [$gate getName] \
    {*}[lmap value [$gate getLocation] { to_um $value }] {*}[lmap value [$request_flop getLocation] { to_um $value }]]

# Route the three nets whose pins changed
foreach net [list $next_net $ready_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set layers [split $signal_layers -]
set drc_report $build_dir/reports/16_mend.drc.rpt
detailed_route -output_drc $drc_report -or_seed $route_seed \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1
set file [open $drc_report]
set route_violations [regexp -all {violation type} [read $file]]
close $file
set antenna_violations [check_antennas]

filler_placement $fill_cells
global_connect
check_placement -verbose

set faults {}
if {$route_violations} { lappend faults "$route_violations router violations" }
if {$antenna_violations} { lappend faults "$antenna_violations antenna violations" }
foreach net [list $next_net $ready_net $gated_net] {
    if {[$net getWire] eq "NULL"} { lappend faults "[$net getName] unrouted" }
}
if {[llength $faults]} { error "mend: [join $faults {, }]" }

# Databases and DEF are written before extraction, which drops the router's patches. The report reads the
# flow's quick extraction, as the fill stage's does; sign-off judges the layout on its own.
save_stage 16_mend

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
report_stage 16_mend
