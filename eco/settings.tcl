# B-step ECO settings

# Bounds on the change
set eco_change_limit 3000
set eco_move_limit 10

# Repair on extracted wires, in rounds until slew, load and hold are clean
set eco_rounds 6
# The B-step's slew limit (eco/bstep.sdc), and the one that its mends of long nets and drivers aim at: an extraction of
# the installed tool read 13 pins at 0.80 ns or under that sign-off read at up to 0.877 ns (trial on the layout of
# commit caecc4c).
set bstep_max_transition 0.8
set bstep_aimed_transition 0.76

# Nets over the aimed slew: from this routed length they are routed again on these
# layers, so that their horizontal runs take met3 rather than met1; shorter ones get a stronger driver.
set bstep_long_net_layers met2-met4
set bstep_long_net_length 600
set bstep_long_net_passes 3

# Slew margin in percent of the 0.8 ns limit. A new buffer's net is timed on an estimate until it is routed, and the
# routed wire came out longer than that estimate in the A-step's ECO, so the repair aims well below the limit.
set eco_slew_margin 15
set eco_cap_margin 10
# Hold is padded only at ends under the guard, and then this far beyond it. Padding every end under 50 ps, as the
# A-step's ECO does, took 750 cells here. The guard covers hold at the ports, which a session with both corners timed
# up to 12 ps better than sign-off's session of one corner; the reroute takes a few ps off some ends, and the next
# round mends those.
set eco_hold_guard 0.025
set eco_hold_margin 0.02
# Setup is not repaired here (eco/bstep.tcl says why); the rounds end where it falls more than this below the A-step's.
set eco_setup_tolerance 0.02

# Masters that no repair may add: the B-step adds buffers, delay cells and diodes alone (the routed repair added tie
# cells and inverters on run R06's layout). Cells of these kinds that the A-step has keep their size.
set eco_not_added {sky130_fd_sc_hd__*inv* sky130_fd_sc_hd__conb_1}

# Cells that an ECO may add, by master
set eco_added_masters {
    sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__diode_2
}

# Buffers every step along the route of a net that still breaks the slew limit, to the loads within the spread of its farthest one
set eco_route_step 600
set eco_route_spread 60
set eco_route_buffer sky130_fd_sc_hd__buf_8

# Port buffers grow one size at a time where a port's net misses the slew limit.
set eco_port_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8}

# Detailed routes repeated on the nets of violations that a route leaves
set eco_route_retries 2

# Last mends by sizing (eco/closing.tcl). A load is sized down only while the setup slack through it stays above
# this guard, which covers the few tens of ps that the new route of its nets can cost. Added buffers grow on paths
# under the setup guard, which covers the 11 ps by which sign-off read the A-step's setup below this extraction
# (run R31: +0.006 against +0.017 ns); each step grows one buffer on each such path.
set bstep_load_slack_guard 0.1
set bstep_setup_guard 0.03
set bstep_sizing_steps 20
