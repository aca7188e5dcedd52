# B-step ECO settings

# Bounds on the change
set eco_change_limit 3000
set eco_move_limit 10

# Repair on extracted wires, in rounds until slew, load and hold are clean
set eco_rounds 5
# Slew margin in percent of the 0.8 ns limit. A new buffer's net is timed on an estimate until it is routed, and the
# routed wire came out longer than that estimate in the A-step's ECO, so the repair aims well below the limit.
set eco_slew_margin 20
set eco_cap_margin 10
# Hold slack aimed for at ends that miss, beyond the 60 ps uncertainty: the incremental reroute took up to 40 ps off
# hold at the fast corner in the A-step's ECO.
set eco_hold_margin 0.05
# Setup repair may only size cells and add buffers, because the B-step keeps the A-step's logic.
set eco_setup_moves {size buffer}

# Cells that an ECO may add, by master
set eco_added_masters {
    sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__diode_2
}

# Buffers along the route of nets that congestion sent round a macro: a net routed this many times longer than the
# distance to its loads, with its loads within the spread, gets a buffer every step of its route.
set eco_detour_ratio 1.5
set eco_detour_spread 60
set eco_detour_step 600
set eco_detour_buffer sky130_fd_sc_hd__buf_8

# Port buffers grow one size at a time where a port's net misses the slew limit.
set eco_port_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8}

# Detailed routes repeated on the nets of violations that a route leaves
set eco_route_retries 2
