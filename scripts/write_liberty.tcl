# Liberty timing view of a routed layout at one corner, in the functional mode. Each corner needs a session of its
# own: with several corners loaded, the fast view takes the slow corner's clock-to-output delays.
# NRU_LAYOUT: .odb; NRU_CORNER: a corner's Liberty name; NRU_SDC_DIR: mode files without set_driving_cell;
# NRU_SPEF: that corner's SPEF; NRU_OUT: the Liberty file

source flow/settings.tcl
set corner $::env(NRU_CORNER)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $::env(NRU_LAYOUT)
set ::clock_tree_built 1
read_spef $::env(NRU_SPEF)
read_sdc $::env(NRU_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name nru_$corner -cell_name nru $::env(NRU_OUT)
puts "write_liberty: $corner in $::env(NRU_OUT)"
