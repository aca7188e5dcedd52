# Picture of a saved stage, drawn from its DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(NRU_DEF)

# The picture leaves out the supply wires, which would hide the cells.
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution 5 $::env(NRU_IMAGE)
