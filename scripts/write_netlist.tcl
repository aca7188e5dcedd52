# Writes the gate netlist of a layout for the equivalence check, without physical-only cells.
# NRU_DEF: the layout; NRU_OUT: the Verilog file.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $::env(NRU_DEF)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {__(tapvpwrvgnd|fill|decap)_} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NRU_OUT)
