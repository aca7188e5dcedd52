# Well taps

source flow/common.tcl
load_stage 3_pins

tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Taps in the blocked channels serve no cell and would sit under a placement blockage: remove them.
set removed 0
foreach blockage [[block] getBlockages] {
    set box [[$blockage getBBox] getBox]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "taps: $removed removed from the blocked channels"

save_stage 4_taps
