# Power grid: met1 rails, met4 straps over the logic, met5 straps across the block and onto the SRAM rings

source flow/common.tcl
load_stage 4_taps

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Core grid; its met5 straps are the block's supply pins
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset \
    -spacing [expr {$met4_pitch / 2 - $met4_width}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -spacing [expr {$met5_pitch / 2 - $met5_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAM rings are closed on met1 to met4 and are reached only by via4 from the met5 straps.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 5_grid
