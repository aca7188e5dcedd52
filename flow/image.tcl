# Picture of a saved stage, drawn from its DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(NRU_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Nets/Power" visible $::env(NRU_SHOW_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(NRU_SHOW_POWER)
gui::set_display_controls "Tracks/*" visible false
save_image -resolution $::env(NRU_RESOLUTION) $::env(NRU_IMAGE)
