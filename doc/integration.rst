Integration notes
=================

Dalaman-NRU is delivered as one hard block (``nru``) with three name lanes,
twelve SRAMs and its own power grid up to met5. This page lists what the chip
around it must provide and what it may rely on. Ports and protocols are in
:doc:`interface`, and the outline and grid in :doc:`floorplan`.

Clocks and resets
-----------------

``clk`` (108 MHz) and ``rst_n`` enter at the southwest corner, beside the
chip's clock generator: ``clk`` 17.3 um above the south edge on the west
edge. Inside, a feed of 1,041 um brings ``clk`` up the west edge to a hub
beside the lane region that holds four in five of its sinks, and from there
a trunk of inverter chains runs to taps over the lane region and the macro
block, with the block's own tree below them (:doc:`floorplan`, Clocks). The
feed is part of the block's insertion delay below. This entry is commit
789fe8b and later; release 1.1 (commit 154ae0e) has ``clk`` at the middle
of the west edge, 1,056 um up, and the chip must bring the clock to it
there. ``ring_clk`` (25 MHz) is
asynchronous to ``clk`` and drives only the ring node and the synchronisers on
the ring side. The two clocks need no phase relation.

Both resets are asserted asynchronously and released inside the block through
two-flop synchronisers, so the chip may drive them from any clock or from a
pad. Each must stay low for at least 160 ns (four ``ring_clk`` cycles) with
both clocks running. In test mode (``test_mode`` high) the synchronisers are
bypassed and the tester drives the resets directly.

Port timing
-----------

The port budgets of the specification count from the mean arrival of the
block's clock at its port registers, not from the clock pin. The name lanes
have 4.2 ns outside the block, the results 3.7 ns, the export port 5.0 ns and
the ring 16 ns of its 40 ns period. The clock tree inside the block adds an
insertion delay of up to 4.5 ns, so the neighbouring blocks' port registers
must be clocked with the same latency as ours at each corner, within the
skew budget. The latency at each corner is measured at sign-off and given in
the README's table; the chip's clock tree must balance its sinks to it. An
integration that clocks the neighbours straight from the root would leave the
outputs about 4 ns short.

Inputs from the name lanes and the ring are driven in the sign-off by a
``sky130_fd_sc_hd__buf_2``, and outputs carry 20 fF. Every port has its own
buffer inside the block.

Floorplan and pins
------------------

The name lane pins are on the west edge, in three bands with lane 0 to the
north. Results leave on the east edge, the export port on the north edge,
and the ring, scan and test pins on the south edge. Signals use met1 to met4
only, so the chip may route over the block on met5 alone, in its supply grid.

Power
-----

The block's supply pins are its met5 straps for ``VDD`` and ``VSS``,
horizontal, 3.2 um wide, one of each every 55.2 um, with the first at 13.8 um
from the core's lower edge. They are the chip's met5 grid where it crosses
the block, so the chip's straps must continue them at both ends, on the west
and east edges. The SRAM supply rings are reached only through these straps.
The static drop inside the block stays within the whole 3% budget, because
the block is the only level; a chip that puts the block under a deeper
hierarchy must share that budget out between the levels. The block places no
decoupling cells (every filler is a fill cell), so the chip provides all of
the block's decoupling.

Scan
----

The block has 32 scan chains of at most 1,000 flops, stitched by location.
``scan_en`` high shifts (``test_mode`` high too), and every clock runs at
25 MHz in the test modes. Chains never mix ``clk`` and ``ring_clk``: the ring
domain's flops form the last chain. The clock gates take ``scan_en`` on their
test enable, so every register shifts. ``scan_out`` is 0 in functional mode.

Register ring
-------------

The ring node answers at address 0x4E (the ``RING_NODE`` parameter). It
delays every byte by one ``ring_clk`` cycle, which the chip's ring master must
count in its frame timing. A read returns its data in the next frame sent to
the node when enough idle cycles precede that frame (:doc:`interface`, Register
ring), and frames sent while the core is in reset are answered with the "core
not ready" flag.

Host software
-------------

The host must treat "not interned" as a normal case, wait for an
identifier's export before it looks the identifier up, and after a clear read
the export buffer empty and write RESUME before new traffic is accepted.

Hand-off views
--------------

Both steps are handed over as the same set of views, which ``make views``
builds from each step's routed database into ``build/flow/handoff/a-step``
and ``build/flow/handoff/b-step``. None of them is committed. For release 1.2
(commit 6b8ad20) they were built by ``make views`` on the build of its
release run R47, after both steps' sign-off (:doc:`../runs/r45_r47_ring_mend`).
The A-step's views are of the final layout, the functional ECO of the ring
node included. For release 1.1 they were built from
a build of commit 154ae0e whose final DEFs of both steps equal those of its
release run R34 (:doc:`../runs/r34_release_1_1`).

============================  ===============================================================
view                          content
============================  ===============================================================
``gds/nru.gds``               the merged layout, cells and SRAMs included; pins on datatypes
                              16 and 20
``lef/nru.lef``               abstract with every pin, its antenna figures, and obstructions
                              on met1 to met4
``lib/nru_CORNER.lib``        timing model in the functional mode at ``ss_100C_1v60``,
                              ``tt_025C_1v80`` and ``ff_n40C_1v95``, the clock tree's delay
                              included
``netlist/nru.v``             routed netlist without supplies, taps, fill and decap, for
                              simulation and timing
``netlist/nru_supplies.v``    routed netlist with every cell and its supply pins, for LVS
``spef/CORNER.spef``          parasitics at each corner from the kit's calibre rules (maximum
                              at ss, nominal at tt, minimum at ff) with sign-off's via
                              resistances
``sdc/nru_MODE.sdc``          constraints of ``func``, ``shift`` and ``capture`` as sign-off
                              reads them, with the port delays resolved against the layout's
                              clock tree at the slow corner
============================  ===============================================================

Each Liberty view is written in a session that has only its own corner
loaded. With several corners in one session the fast view takes the slow
corner's clock-to-output delays, which would hide hold misses at the chip.
The views are written from mode files without ``set_driving_cell``, because
the model would otherwise count the input driver into every arc.

The chip must provide the following.

- Clock latency. The port budgets count from the mean arrival of the clock at
  the port registers, so the neighbours' port registers must be clocked with
  the latencies below, within the skew budget. They are measured on the
  sign-off's parasitics of each step (``make bstep-before`` and
  ``make bstep-timing`` print them).

  ==============  ================  ================  ================
  clock           ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
  ==============  ================  ================  ================
  ``clk``         3.83 ns           2.14 ns           1.45 ns
  ``ring_clk``    0.86 ns           0.50 ns           0.35 ns
  ==============  ================  ================  ================

  These are the mean arrivals at the port registers, without derates, on the
  sign-off's parasitics of the A-step of release 1.2 (run R47: 3.826,
  2.138 and 1.446 ns for ``clk``; 0.861, 0.498 and 0.349 ns for
  ``ring_clk``, the same as R41's and R44's). The feed from the corner adds 0.44 ns at ss to release 1.1's
  figures (3.48, 1.93 and 1.30 ns, runs R31 and R34), which hold for that
  release. The latest sink of ``clk`` at ss, a register, comes at 4.11 ns.
  The B-step's ECO left the clock tree as it was, and its sign-off in run
  R47 read the same means (3.826, 2.138 and 1.446 ns for ``clk``).

- Pin map. Signal pins sit on the edges as below (span along the edge from
  the die's lower left corner, from ``scripts/pin_map.py`` on the A-step's
  final DEF of run R47, which has the same pins as R41's and R44's; the LEF
  is the reference).

  =====  =====  ==============================================  ========  ====================
  edge   layer  pins                                            count     span (um)
  =====  =====  ==============================================  ========  ====================
  west   met3   ``clk``                                         1         17.3
  west   met3   ``rst_n``                                       1         60
  west   met3   name lanes (``name_*``), lane 0 to the north    807       336 to 2,034
  east   met3   ``result_valid``, ``result_data``,              90        66 to 2,100
                ``result_ready``
  north  met2   ``export_*``                                    132       2,385 to 3,064
  south  met2   ``scan_in``, ``scan_out``, ``scan_en``,          66        81 to 800
                ``test_mode``
  south  met2   ring (``ring_*``)                               20        724 to 815
  =====  =====  ==============================================  ========  ====================

- Supply. The met5 straps are the block's supply pins: 38 for ``VSS`` with
  centres from y = 24.68 um and 38 for ``VDD`` from y = 52.28 um, each every
  55.2 um, so the two alternate every 27.6 um. Every strap is fed at both of
  its ends, at x = 1.0 um and x = 3,174.38 um, and the chip's grid must
  continue them there. The static drop was computed with exactly these feed
  points.

- Test. The tester drives the scan ports as the Scan section above says,
  in the two modes that ``sdc/nru_shift.sdc`` and ``sdc/nru_capture.sdc``
  constrain. Capture holds ``scan_en`` low and ``test_mode`` high. The
  chains enter on ``scan_in[31:0]`` and leave on ``scan_out[31:0]``, chain 31
  being the ``ring_clk`` one, and the longest is 857 flops (run R15).

- Ring. The ring master drives ``ring_in_data[7:0]``, ``ring_in_frame`` and
  ``ring_rst_n`` and samples ``ring_out_data[7:0]`` and ``ring_out_frame``,
  all on ``ring_clk``, with 16 ns of the 40 ns period outside the block.

B-step
------

The B-step is the industrial-temperature version of the same block. It is
made by an ECO (``eco/bstep.tcl``) on the routed A-step database and has
its own sign-off configuration, ``signoff/nru_b.toml``. Only two
constraints change, appended to each mode file by ``eco/bstep.sdc``: the
hold uncertainty rises from 40 to 60 ps on both clocks, for aging margin,
and the transition limit falls from 1.2 to 0.8 ns on every net, clocks
included.

The ECO changes no logic, so both steps have the same ports, pin shapes,
outline, supply straps, clock tree, registers and scan chains, and the
B-step's netlist is proved equal to the A-step's register by register. It
only sizes cells, adds buffers and delay cells, and moves new and resized
cells, at most 3,000 instances in all and none further than 10 um
(``scripts/compare_steps.py`` checks both). An integration that has placed
the A-step can therefore take the B-step's views without any change to its
floorplan, grid or pin routing.

The views that differ are the GDS, the netlists, the SPEF, the Liberty
models (slightly different delays, and a 0.8 ns transition limit on the
pins) and the SDC (the two constraints above). The chip must meet the
B-step's tighter limits on its side too: the B-step's input pins assume a
transition of at most 0.8 ns, and its hold checks at the ports use 60 ps
of uncertainty.
