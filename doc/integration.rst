Integration notes
=================

Dalaman-NRU is delivered as one hard block (``nru``) with three name lanes,
twelve SRAMs and its own power grid up to met5. This page lists what the chip
around it must provide and what it may rely on. Ports and protocols are in
:doc:`interface`, and the outline and grid in :doc:`floorplan`.

Clocks and resets
-----------------

``clk`` (108 MHz) enters at the middle of the west edge, beside the lane
region that holds four in five of its sinks, and ``rst_n`` at the southwest
corner. ``clk`` drives a trunk of inverter chains to taps over the
lane region and the macro block, and the block's own tree below them
(:doc:`floorplan`, Clocks). ``ring_clk`` (25 MHz) is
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
hierarchy must share that budget out between the levels.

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
the node, and frames sent while the core is in reset are answered with the
"core not ready" flag.

Host software
-------------

The host must treat "not interned" as a normal case, wait for an
identifier's export before it looks the identifier up, and after a clear read
the export buffer empty and write RESUME before new traffic is accepted.
