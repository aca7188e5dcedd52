# Global route, repair on the routed estimates, antenna repair

source flow/common.tcl
set ::clock_tree_built 1
load_stage 11_cts $corners
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }

# Estimates on the global routes take the capacitance that sign-off extracts at the slow corner, where the
# LEF's is about a quarter of it. The fast corner keeps the LEF's, since the same value there took the hold
# buffers that this stage inserts from about 560 to 2,060.
proc slow_layer_rc {} {
    foreach layer {met1 met2 met3 met4} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set resistance [expr {[$tech_layer getResistance] / [to_um [$tech_layer getWidth]] / 1000.0}]
        set_layer_rc -layer $layer -resistance $resistance -capacitance $::signal_wire_capacitance -corner slow
    }
}
slow_layer_rc

proc overflow_count {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}
file delete $build_dir/reports/12_grt.congestion.rpt $build_dir/reports/12_grt_repaired.congestion.rpt
global_route -congestion_report_file $build_dir/reports/12_grt.congestion.rpt -verbose
if {[set overflow [overflow_count $build_dir/reports/12_grt.congestion.rpt]]} { error "global route: $overflow gcells over capacity" }
estimate_parasitics -global_routing
# The port budgets' reference register again, on the routed estimates
read_constraints
set_propagated_clock [all_clocks]
slow_layer_rc
estimate_parasitics -global_routing
report_stage 12_grt_routed

# Repair against the routed wires
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
puts "grt: [rejoin_gate_copies] clock-gate copy inputs joined to their original's"
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/12_grt_repaired.congestion.rpt
if {[set overflow [overflow_count $build_dir/reports/12_grt_repaired.congestion.rpt]]} { error "global route after repair: $overflow gcells over capacity" }

# Antennas on the routed guides; the SRAM inputs carry gate areas in the run-time LEF.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_stage 12_grt

save_stage 12_grt
