# Worst setup slack of each port group at one corner, on sign-off's parasitics; exits 1 if any can't be read.
# NRU_DEF is the layout, NRU_CORNER slow, typical or fast, NRU_SPEF_DIR the folder of CORNER.spef.

source flow/settings.tcl
set corner $::env(NRU_CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_def $::env(NRU_DEF)
set corner_name [string map {sky130_fd_sc_hd__ "" .lib ""} [file tail [set ${corner}_lib]]]
read_spef $::env(NRU_SPEF_DIR)/$corner_name.spef
set ::nru_scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Inputs and outputs by edge
set groups {
    "name lanes, west"  {name_valid* name_data* name_length* name_kind* name_last* name_start* name_end*} {name_ready*}
    "results, east"     {result_ready*} {result_valid* result_data*}
    "export, north"     {export_ready} {export_valid export_data* export_header export_last}
    "ring, south"       {ring_in_data* ring_in_frame ring_rst_n} {ring_out_data* ring_out_frame}
}
set failed 0
foreach {group inputs outputs} $groups {
    set from [get_ports -quiet $inputs]
    set to [get_ports -quiet $outputs]
    foreach {side kind ports} [list inputs -from $from outputs -to $to] {
        if {![llength $ports]} continue
        set paths [find_timing_paths $kind $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        if {$worst eq ""} {
            puts "FAIL  $group, $side: no timed path"
            set failed 1
            continue
        }
        puts [format "%-18s %-8s %8.3f ns  %s to %s" $group $side [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}
exit $failed
