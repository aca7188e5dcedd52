# Dalaman-NRU layout settings, by stage of the flow

# Kit
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $::env(NRU_VIEWS)/$sram_master.lef
set sram_lib $::env(NRU_VIEWS)/${sram_master}_TT_1p8V_25C.lib
set site unithd
set row_height 2.72
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set power_net VDD
set ground_net VSS

# Cells kept out of synthesis and repair
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Floorplan
# Standard-cell area over the area open to cells (core less macros, halos and blocked channels).
set target_utilisation 0.55
# Every later placement is held between these bounds, for routability: the densest placement that has routed
# without overflow is 60.6% (run R15), after the registered SRAM pins of a change after RTL freeze had added
# about 5 points, and one more than about 1.5 points above it needs its congestion map read before routing.
set utilisation_floor 0.52
set utilisation_ceiling 0.62
set aspect_ratio 1.5
set die_limit_um2 7.0e6
set core_margin 10.0
# Cell area added between synthesis and placement, as a share of the synthesized area: scan swap is counted
# exactly, so this covers taps, port buffers and repair.
set placement_growth 0.06

# Macro block at the east side: 3 columns by 4 rows of SRAMs
# SRAM groups by instance name, matched as regular expressions on the unescaped name
set sram_groups {
    copy_a {u_table\..*copy\[0\]}
    copy_b {u_table\..*copy\[1\]}
    export {u_export}
}
set macro_channel 60.0
set middle_channel 120.0
set macro_halo 4.0
# Depth of the open band beside each SRAM output edge, for the capture flops.
set capture_band 16.0
# Strip between the macro block and the east edge, for the result queues.
set east_strip 40.0
# Strip above the export column, for the export reader and output register.
set north_strip 50.0
# SRAM tops sit this far above a multiple of the global-route tile (15 met2 pitches), which the router
# needs to reach the top pins; 2.5 and 3.6 um overflowed in earlier sky130 layouts.
set gcell_pitch 6.9
set sram_top_offset 0.8

# Pins
set pin_hor_layer met3
set pin_ver_layer met2
set corner_pins {rst_n}
set clock_pin clk
# Height of the clock pin above the die's south edge: the lowest slot clear of the pin placer's 15 um corner keep-out
set clock_corner_offset 18

# Power grid
# met5 straps follow the chip grid: horizontal, 3.2 um wide, a VDD and a VSS strap every 55.2 um.
set rail_width 0.48
set met4_width 1.6
set met4_pitch 55.2
set met4_offset 13.8
set met5_width 3.2
set met5_pitch 55.2
set met5_offset 13.8

# Taps
set tap_distance 14

# Scan
set scan_chains 32
set scan_chain_limit 1000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_first_stage {*_sync.stage1*}

# Placement
set place_density 0.62
set place_seed 7
set signal_layers met1-met4
set clock_layers met3-met4

# Clock tree
# Inverters take a quarter of a nanosecond off the slow corner's insertion delay against buffers alone.
# The feed from the corner pin to the hub at the middle of the west edge: an inverter beside the pin drives
# the 1,040 um leg, and an inverter at the hub drives the chains' roots.
set clock_feed_inverter sky130_fd_sc_hd__clkinv_16
# Width and spacing of the trunk's wires, as multiples of the clock layers' own
set clock_trunk_wire_scale 2
set clock_root_buffer sky130_fd_sc_hd__clkbuf_4
set clock_trunk_head sky130_fd_sc_hd__clkinv_16
set clock_trunk_stage sky130_fd_sc_hd__clkinv_16
set clock_stage_spacing 1300
set clock_band_reach 80
set clock_gate_reach 120
# Delay cells for the early taps, with their delay in ns at the slow corner on a short net, longest first
set clock_delay_cells {
    {sky130_fd_sc_hd__clkdlybuf4s50_2 1.00} {sky130_fd_sc_hd__clkdlybuf4s25_2 0.70}
    {sky130_fd_sc_hd__clkbuf_4 0.38} {sky130_fd_sc_hd__clkbuf_2 0.30}
}
set clock_pad_tolerance 0.06
# Each round adds one delay cell a chain, of at most this share of the delay still missing.
set clock_pad_share 0.75
set clock_pad_rounds 8
# The ECO pads clock leaves whose sinks come more than this before the latest sink or before the mean arrival
# (the own skew limit is 0.7 ns and sign-off holds port registers within 0.5 ns of their mean), with a strong
# buffer of their own for early SRAM clock pins.
set clock_leaf_window 0.5
set clock_leaf_port_window 0.3
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
# Delay cells for early leaves, with their delay at the slow corner into a buffer's input (Liberty, 0.08 ns input slew,
# times the 5% late derate), longest first, and the share of a leaf's distance to the mean that they may take
set clock_leaf_delay_cells {
    {sky130_fd_sc_hd__clkdlybuf4s50_2 0.93} {sky130_fd_sc_hd__clkdlybuf4s25_2 0.51}
    {sky130_fd_sc_hd__clkdlybuf4s15_2 0.38} {sky130_fd_sc_hd__clkbuf_2 0.20}
}
set clock_leaf_share 0.9
# Inputs' ends under this setup slack on the tree's estimates get a later clock at their leaf, by one of these
# cells, where the registers of the leaf keep the margin on the paths that they start and the hold guard at the
# fast corner on those that they capture; the ECO does the same on its extraction with its own margin. Up to so
# many paths are looked at. The ECO's guard covers the B-step's 20 ps more of hold uncertainty, with 10 ps for
# the difference between the extractions; the clock stage's adds the 50 ps by which its estimates moved from the
# extraction on one leaf (review L3).
set clock_input_margin 0.05
set clock_input_hold_guard 0.08
set clock_input_delay_cells {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
}
set clock_pad_hold_guard 0.03
# Farthest that legalization may take a clock delay cell from the driver that it feeds
set clock_pad_reach 40
# How far a later leaf may come after the latest clock sink: a part of the 0.19 ns that run R26 left under the
# skew limit at ss
set clock_pad_latency_room 0.1
set eco_skew_margin 0.05
set eco_skew_paths 200
set clock_gate_master sky130_fd_sc_hd__sdlclkp*
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_cluster_size 64
set clock_cluster_diameter 200
# Skew bound for the tree builder, below the 0.7 ns limit to leave room for routing
set clock_skew_bound 0.45
# Leaf slew at the slow corner; about 0.16 ns at the typical corner, near the 0.15 ns that sign-off allows
set clock_leaf_slew 0.25
set clock_latency_limit 4.5
set clock_skew_limit 0.7
# Clock-pin slew at the registers, by corner (sign-off's clocks check at tt)
set clock_pin_slew_limit {typical 0.150}
set corners {slow fast}

# Repair
# Setup margins in ns for what the estimates miss, and slew and load margins in percent of the limits
set setup_margin 0.1
# 0.1 ns at both the tree and the global route, padding every end under it, took hold buffers to 2.1% of
# the cell area. Only ends that miss are padded now, and the ECO repairs hold again on extracted wires.
set hold_margin 0.05
set hold_buffer_limit 0.02
set eco_setup_margin 0.05
# The ECO's own reroute took up to 0.04 ns off hold at the fast corner.
set eco_hold_margin 0.05
set slew_margin 10
set cap_margin 10
# Rounds of extraction, repair and rerouting at the end of the ECO
set eco_rounds 3
# The ECO times the typical corner too, as sign-off does: the SRAMs have a typical view alone, so a register into an
# SRAM pin can miss hold there and at no other corner (two address pins by 7 ps, once the ECO had padded the export
# SRAMs' clocks, in a trial on the layout of run R06's commit).
set eco_corners {slow fast typical}
# Slew limit of the constraints (constraints/nru.sdc), and the one that the ECO's routed repair aims at: its own
# extraction read slews up to 3% below sign-off's (1.24 ns at sign-off on three pins where it read none over 1.2 ns,
# same trial).
set max_transition 1.2
set eco_max_transition 1.14

# Global route
# Capacity held back on each layer for the detailed router; set after placement, since the placer reads it too.
# None is held back: 5% on met1 and met2 already overflows at the capture bands beside the copy A outputs.
set route_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
# Put beside a gate that sign-off's antenna checker still finds after the ECO's reroute
set antenna_buffer sky130_fd_sc_hd__buf_2

# Detailed route
set route_seed 7
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}
set extraction_rules $platform_dir/rcx_patterns.rules

# ECO extraction as sign-off does it: the kit's calibre rules, maximum at the slow corner and minimum at the
# fast one, and sign-off's via resistances in ohms. The platform's rules above read about half the capacitance.
set calibre_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set extraction_rules_by_corner [dict create slow $calibre_rules.max.calibre fast $calibre_rules.min.calibre typical $calibre_rules.nom.calibre]
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Wire estimates before routing, per um: met2 and met3 for signals, met3 and met4 for clocks.
# Resistance is the LEF's sheet value over the minimum width. Signal capacitance is that of sign-off's
# slow-corner parasitics over nets of 300 um or more on the routed layout (scripts/wire_rc.py), 1.7 times
# the LEF's area and fringe value doubled, which we used before. The clock keeps that older value, because
# the tree builder answered the measured 0.35 fF/um with 27 levels and 8 ns of insertion delay in a trial.
set signal_wire_resistance 0.00089
set signal_wire_capacitance 0.00031
set clock_wire_resistance 0.00016
set clock_wire_capacitance 0.00033
