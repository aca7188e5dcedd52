# Hand-off views of a routed layout that need no corner of their own: LEF abstract, Verilog netlists and the SDC of
# each mode, written from the slow corner's parasitics.
# NRU_LAYOUT: .odb; NRU_SDC_DIR: the mode files; NRU_SPEF: the slow corner's SPEF; NRU_OUT: the views folder

source flow/settings.tcl
set out $::env(NRU_OUT)
set modes {func shift capture}
file mkdir $out/lef $out/netlist $out/sdc

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(NRU_LAYOUT)

# Abstract with pins and obstructions
write_abstract_lef $out/lef/nru.lef

# Netlists: for simulation and timing without the physical-only cells, for LVS with every cell and its supplies
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {__(tapvpwrvgnd|fill|decap)_} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $out/netlist/nru.v
write_verilog -include_pwr_gnd $out/netlist/nru_supplies.v

# Constraints of each mode as sign-off reads them, with the port delays resolved against this layout's clock tree
set ::clock_tree_built 1
read_spef $::env(NRU_SPEF)
foreach mode $modes {
    read_sdc -mode $mode $::env(NRU_SDC_DIR)/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $out/sdc/nru_$mode.sdc
}
puts "write_abstract: LEF, two netlists and [llength $modes] SDC files in $out"
