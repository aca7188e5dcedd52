# Parasitics of a routed layout at the sign-off corners, with the kit's calibre rules and sign-off's via resistances
# NRU_LAYOUT: .odb or .def; NRU_OUT: folder for CORNER.spef; NRU_CORNERS: some of the corners, all by default

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set layout $::env(NRU_LAYOUT)
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }

dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
file mkdir $::env(NRU_OUT)
set rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {[info exists ::env(NRU_CORNERS)]} { set rules [dict filter $rules script {corner model} { expr {$corner in $::env(NRU_CORNERS)} }] }
foreach {corner model} $rules {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $calibre_rules.$model.calibre
    write_spef $::env(NRU_OUT)/$corner.spef
}
puts "extract_corners: [llength [[ord::get_db_block] getNets]] nets, SPEF in $::env(NRU_OUT)"
