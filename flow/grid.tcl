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

# Feed points for the drop analysis: both ends of every met5 strap, where the chip's straps continue it
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net_name [list $power_net $ground_net] {
    set points {}
    foreach wire [[[block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend points [format {["met5", %.3f, %.3f]} [to_um [expr {[$box xMin] + [to_dbu 1.0]}]] [to_um $y]]
            lappend points [format {["met5", %.3f, %.3f]} [to_um [expr {[$box xMax] - [to_dbu 1.0]}]] [to_um $y]]
        }
    }
    puts $sources "$net_name = \[[join $points {, }]\]"
}
close $sources

save_stage 5_grid
