# Dalaman-NRU constraints shared by the func, shift and capture modes; the mode file sets ::nru_mode first.

if {![info exists ::nru_mode]} { set ::nru_mode func }
set test_mode_on [expr {$::nru_mode ne "func"}]

# Core and ring clocks
if {$test_mode_on} { set core_period 40.0 } else { set core_period 9.259 }
set ring_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Mode selection
# Scan enable and test mode are static in each mode, so the scan and test muxes are timed only in the mode that uses them.
# The layout flow leaves scan_en free in the functional mode, so that the shift paths get hold repair too.
if {[info exists ::nru_scan_enable_free] && $::nru_scan_enable_free} { set scan_enable_held 0 } else { set scan_enable_held 1 }
switch $::nru_mode {
    func    {
        if {$scan_enable_held} { set_case_analysis 0 [get_ports scan_en] }
        set_case_analysis 0 [get_ports test_mode]
    }
    shift   { set_case_analysis 1 [get_ports scan_en]; set_case_analysis 1 [get_ports test_mode] }
    capture { set_case_analysis 0 [get_ports scan_en]; set_case_analysis 1 [get_ports test_mode] }
    default { error "unknown mode $::nru_mode" }
}

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set name_inputs [get_ports {name_valid[*] name_data[*] name_length[*] name_kind[*] name_last[*] name_start[*] name_end[*]}]
set result_inputs [get_ports {result_ready[*]}]
set export_inputs [get_ports export_ready]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame ring_rst_n}]
set name_outputs [get_ports {name_ready[*]}]
set result_outputs [get_ports {result_valid[*] result_data[*]}]
set export_outputs [get_ports {export_valid export_data[*] export_header export_last}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
# The ring domain's registers form the last scan chain; the others are on the core clock.
set core_scan_inputs [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set ring_scan_inputs [get_ports {scan_in[31]}]
set ring_scan_outputs [get_ports {scan_out[31]}]
set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs [lindex $ring_scan_inputs 0]]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs [lindex $ring_scan_outputs 0]]

if {!$test_mode_on} {
    # Name lanes, west edge
    set_input_delay {*}$core_clock -max 4.2 $name_inputs
    set_input_delay {*}$core_clock -min 0.0 $name_inputs
    set_output_delay {*}$core_clock -max 4.2 $name_outputs
    set_output_delay {*}$core_clock -min 0.0 $name_outputs

    # Results, east edge
    set_input_delay {*}$core_clock -max 3.7 $result_inputs
    set_input_delay {*}$core_clock -min 0.0 $result_inputs
    set_output_delay {*}$core_clock -max 3.7 $result_outputs
    set_output_delay {*}$core_clock -min 0.0 $result_outputs

    # Export buffer, north edge
    set_input_delay {*}$core_clock -max 5.0 $export_inputs
    set_input_delay {*}$core_clock -min 0.0 $export_inputs
    set_output_delay {*}$core_clock -max 5.0 $export_outputs
    set_output_delay {*}$core_clock -min 0.0 $export_outputs

    # Register ring, south edge
    set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
    set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
    set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
    set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

    # Core reset
    # rst_n asserts at any time and is released through the reset synchronizer, so it gets a bound of one core period and no hold check.
    set_max_delay 9.259 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]

    # Scan ports, at the tester's budget
    foreach {clock_words inputs outputs} [list $core_clock $core_scan_inputs $core_scan_outputs $ring_clock $ring_scan_inputs $ring_scan_outputs] {
        set_input_delay {*}$clock_words -max 16.0 $inputs
        set_input_delay {*}$clock_words -min 0.0 $inputs
        set_output_delay {*}$clock_words -max 16.0 $outputs
        set_output_delay {*}$clock_words -min 0.0 $outputs
    }
    # The chains only shift with scan_en high, so their ports are timed in the shift and capture modes alone.
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
} else {
    # Tester ports on the core clock
    set core_inputs [get_ports {name_valid[*] name_data[*] name_length[*] name_kind[*] name_last[*] name_start[*] name_end[*] result_ready[*] export_ready rst_n scan_en test_mode}]
    set core_outputs [concat $name_outputs $result_outputs $export_outputs]
    set_input_delay {*}$core_clock -max 16.0 $core_inputs
    set_input_delay {*}$core_clock -min 0.0 $core_inputs
    set_output_delay {*}$core_clock -max 16.0 $core_outputs
    set_output_delay {*}$core_clock -min 0.0 $core_outputs

    # Tester ports on the ring clock
    set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
    set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
    set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
    set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

    # Scan ports, each on the clock of its chain
    foreach {clock_words inputs outputs} [list $core_clock $core_scan_inputs $core_scan_outputs $ring_clock $ring_scan_inputs $ring_scan_outputs] {
        set_input_delay {*}$clock_words -max 16.0 $inputs
        set_input_delay {*}$clock_words -min 0.0 $inputs
        set_output_delay {*}$clock_words -max 16.0 $outputs
        set_output_delay {*}$clock_words -min 0.0 $outputs
    }
}

# Clock domain crossings
# The ring and core clocks are asynchronous. Every crossing goes through a two-flop synchronizer or carries data held
# stable by the request and acknowledge handshake, so each direction is bounded by one core period with no hold check.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
