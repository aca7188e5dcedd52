Floorplan, clocks and power
===========================

This page derives the outline, channels, budgets and grid of ``nru`` from
the specification (:doc:`spec`). Figures marked as measured come from the
run named beside them in ``runs/``. SRAM timing rests on the macro's typical
Liberty alone, so every figure that includes an SRAM path is an estimate.

Data flow and placement
-----------------------

Data flows from west to east. The lanes enter on the west edge, pass the
splitter, hash, binding stacks and staging in their own horizontal bands
(lane 0 to the north), meet at the allocator and insert engine on the east
side of the lane region, read the table to the east, and leave as results on
the east edge. The export port is on the north edge above the export buffer.

The twelve SRAMs (683.1 by 416.5 um each, 3.41 mm2 together) form a block
of three columns by four rows at the east side:

=========  ==============================  ==============================
row        western two columns             eastern column
=========  ==============================  ==============================
1 (north)  table copy A, macros 0 and 1    export buffer macro 0
2          table copy A, macros 2 and 3    export buffer macro 1
3          table copy B, macros 0 and 1    export buffer macro 2
4 (south)  table copy B, macros 2 and 3    export buffer macro 3
=========  ==============================  ==============================

The second row of each copy is flipped (MX), so that the port-0 outputs of
both rows of a copy face the channel between them. That channel holds the
capture flops of the lane that reads port 0 (lanes 0 and 2), one across from
each output pin, since an SRAM output may carry only 27.6 fF. Port-1 data
leaves from the top edges, so lane 1 is captured in the outer north channel
and in the middle channel.

Every table macro is read on both ports and its pins lie on all four edges,
so no macro touches the core edge. The block keeps channels of 60 um between
columns, between the rows of a copy and all round, and 120 um in the middle
channel between the copies, which also carries the export write bus. The
channels are blocked to cells except for 16 um capture bands beside the SRAM
output edges, a 40 um strip along the east edge for the result queues, and a
50 um strip above the export column for the export reader.

Outline and utilization
-----------------------

Utilization is standard-cell area (logic, buffers, clock tree and taps, no
fill) over the area open to cells: the core less the macros, their halos and
the blocked channels. That figure describes the lane region, where nearly all
the logic is, and not an average diluted by empty channels.

The macro block with its channels is 2,290 um wide and 2,045 um high. The
height of the core therefore cannot be below about 2,100 um, and a 3:2
outline is then about 3,150 um wide, which leaves a lane region about 825 um
wide. At three lanes the placed cells come to 1.05 mm2 (run R02), and the
area open to cells is 2.04 mm2, so utilization is about 54%, near the
target of 55%, in a die of 3,175 by 2,117 um (6.72 mm2, within 7 mm2). At four
lanes the same target needed 7.18 mm2, which is one reason why three lanes
are built (run R01).

The outline is frozen at RTL freeze from the measured area. The 55% of the
requirements is a figure at RTL freeze, and it was met there (about 54%, run
R02). After freeze the SRAM pins were registered and a fetch stage was added
for the setup miss of run R04, which added 2,105 registers and about 0.1 mm2
of placed cells, so later placements read about 60.6% on the same outline
(run R15). For those, the layout check (``scripts/check_layout.tcl``) holds
utilization between 52% and 62% as a routability bound: 60.6% is the densest
placement that has routed here with no global-route overflow, and a
placement more than about 1.5 points above it must have its congestion map
read before it is routed. The check also holds the 3:2 ratio, the channel
widths and orientations, and the pin sides.

Pins
----

Name pins lie on the west edge in three bands, one for each lane, lane 0 to
the north, so that each lane's input registers sit next to its pins. Result
pins are on the east edge, export pins on the north edge, and the ring, scan
and test pins on the south edge. ``rst_n`` and ``clk`` are at the southwest
corner, beside the chip's clock generator (see Clocks). Pins use met3 on the west and east edges and
met2 on the north and south edges.

Timing budgets
--------------

=============================  ==========================================
item                           figure
=============================  ==========================================
core clock                     9.259 ns, 280 ps setup and 40 ps hold uncertainty, 5% OCV
input to register              9.259 - 4.2 - 0.28 = 4.78 ns
register to result port        9.259 - 3.7 - 0.28 = 5.28 ns
register to export port        9.259 - 5.0 - 0.28 = 3.98 ns
SRAM read to capture flop      data after the falling edge (4.63 ns) plus 0.53 ns, 10% derated, leaves about 3.6 ns
latency                        12 cycles, limit 12
insert cost                    1 + ceil(n/16) cycles a new string, at least k + 1 for k new strings
throughput                     at least 98% of one string a lane a cycle, less the insert cycles
=============================  ==========================================

Port delays count from the mean arrival of ``clk`` at the port registers
(``at_mean_arrival``), so the budgets above hold after the clock tree too.
Crossings between ``clk`` and ``ring_clk`` are bounded to one core period,
with no hold check, because every one passes a two-flop synchroniser or is
held stable by the handshake.

Clocks
------

``clk`` has about 26,700 register clock pins and the 24 SRAM clock pins. Four
in five of them lie in the lane region, the 825 um west of the macro block, and
the rest in the capture bands, along the north strip (the back stages and the
transport across the block) and in the east strip (the result queues). The
requirements put the clock's entry at the southwest corner, beside the chip's
clock generator, but from there the farthest sinks are 5.2 mm away. So the
trunk has its hub at the middle of the west edge, beside the lane region,
where the lane taps are at most 1.5 mm away and the farthest taps, in the east
strip and the north strip's east end, about 3.9 mm; and a feed brings the
clock from the corner pin to the hub.

The feed
~~~~~~~~

The pin keeps the hub's slot through placement and repair and moves to the
corner (18 um above the south edge, the lowest slot clear of the pin placer's
keep-out) when the trunk is built. Moved before placement, in run R23, it
changed the placement and the repair after the tree diverged; moved after, the
data placement is the one that the hub's pin gives, and the clock net takes no
part in it. A ``clkinv_16`` beside the pin drives 1,041 um of wire up the west
edge to a ``clkinv_16`` at the hub, which drives the 26 chains' roots, and the
two inversions keep the clock's polarity. The trunk's nets, the feed among
them, are routed at twice the width and spacing on met3 and met4.

The port's driving cell is the ``buf_2`` that the constraints set on every
input. Stage by stage on the sign-off's parasitics of run R41:

==============================  ==========  ==========  ==========  ==========  ==========  ==========
stage                           ss load     ss slew     ss delay    ff load     ff slew     ff delay
==============================  ==========  ==========  ==========  ==========  ==========  ==========
port (``buf_2``) into the pin   43.6 fF     0.342 ns    0.261 ns    42.5 fF     0.158 ns    0.115 ns
feed ``clkinv_16``, 1,041 um    215.5 fF    0.269 ns    0.337 ns    192.1 fF    0.109 ns    0.117 ns
hub ``clkinv_16``, 26 roots     73.5 fF     0.112 ns    0.248 ns    71.3 fF     0.055 ns    0.108 ns
pin to the roots                                        0.846 ns                            0.339 ns
==============================  ==========  ==========  ==========  ==========  ==========  ==========

These are the launch side of the sign-off's reports, with the 5% late derate.
The port's driver sees the pin's wire and the inverter's input, 44 fF, and
the feed inverter drives 1,041 um of wire at about 0.2 pF.

Against the pin at the hub, where a ``clkbuf_16`` beside it drove the roots
(0.085 and 0.317 ns at ss in run R34), the feed adds 0.444 ns to the
insertion delay at ss and 0.182 ns at ff. Buffers in place of the two
inverters give the port's driver 12 fF in place of 44 but cost 0.17 ns more (run R29), and the
insertion delay has the room: run R44 reads 4.108 ns at ss against the
4.5 ns limit, and a skew over every sink of 0.546 ns against 0.7. In run R41
the skew was 0.705 ns, because an SRAM leaf was left early (3.406 ns); the
ECO now makes room for its delay cell (Leaf padding and SRAM leaves, below).

The feed is shared by every sink, so register-to-register paths get its
variation back as reconvergence credit, but port paths do not: their launch is
the reference register's mean arrival, taken with the late derate, and their
capture is a register's arrival with the early one. On the shared part that
spread is 0.081 ns at ss against 0.038 ns with the pin at the hub (trial R36
and run R34), so every
``clk`` port path pays about 0.043 ns at ss (and hold about 0.018 ns at ff);
the ring's ports are on ``ring_clk`` and pay nothing. Each port group's worst
setup slack at ss on the sign-off's parasitics (``make port-groups``):

==================  ==========  ==========  ==========  ==========  ==========  ==========
port group          R34 in      R41 in      R44 in      R34 out     R41 out     R44 out
==================  ==========  ==========  ==========  ==========  ==========  ==========
name lanes, west    +0.217      +0.539      +0.529      +2.251      +2.081      +2.079
results, east       +0.148      +0.425      +0.419      +1.669      +0.601      +0.673
export, north       +0.006      +0.069      +0.087      +1.326      +1.047      +1.048
ring, south         +19.283     +19.450     +19.450     +21.814     +21.898     +21.898
==================  ==========  ==========  ==========  ==========  ==========  ==========

(ns, worst setup slack at ss from the group's inputs and to its outputs.) The
inputs gained from the later leaves; the outputs, whose launch is a register
and whose capture is the reference, paid the feed. R44 is the release run of
the corner entry.

The export queue's words take ``export_ready`` into a ``sedfxtp`` data pin
with 0.885 ns of setup at ss, through the queue's shift logic, and are clocked
from the north strip's taps up to 0.5 ns before the mean arrival. Input ends
short of 0.05 ns of setup on the tree's estimates therefore get a later leaf at
the clock stage: a delay cell (``clkbuf_1`` up to ``clkdlybuf4s25_2``) in front
of the leaf's driver, kept only while every register and clock gate under it
keeps 0.05 ns of setup on the paths that it starts and 0.08 ns of hold at ff on
those that it captures, while the leaf stays within 0.1 ns of the latest sink,
and while its ends gain (``delay_input_leaves`` in ``flow/common.tcl``). The
ECO does the same on its extraction with a 0.03 ns hold guard, so that the
B-step's 20 ps more of hold uncertainty stays covered. The port budgets count
from a reference register that ``at_mean_arrival`` picks when the
constraints are read, so every stage reads them again once its wires are
estimated or extracted: read before, they put input paths up to 0.074 ns better
than on the same extraction (trial R37).

Registers stay beside their leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run R26 the repair after the tree moved registers along late paths, up to
590 um from the leaves that the tree had built for them, and 18 clock pins came
to 257 ps of slew at tt against 150. That repair now moves no cell; the trees
are built after the last large move, and later repairs move registers only a
little (under 72 um in trial R40). The own clock check reads the register
clock-pin slew at tt (123 ps in R41 and R44, against 257 in R26).

Inverters and their spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ss_100C_1v60 a clock wire costs 0.33 fF/um (measured on the sign-off's
parasitics with ``scripts/wire_rc.py``). Its resistance on R15's sign-off
parasitics is 0.38 ohm/um on trunk legs of 900 um or more, which adds about
0.1 ns over a 1,300 um leg, and up to 2.4 ohm/um on short legs routed partly
on lower layers. For one stage driving ``s`` um of wire and the next stage's
input, with a 0.1 ns input slew and no wire resistance, the Liberty tables
give:

========================  ==========  ==========  ==========  ============
cell                      ``s`` (um)  load (pF)   delay (ns)  ns per mm
========================  ==========  ==========  ==========  ============
clkbuf_16                 600         0.21        0.53        0.88
clkbuf_16                 900         0.31        0.61        0.68
clkinv_16                 600         0.24        0.34        0.56
clkinv_16                 900         0.34        0.41        0.45
clkinv_16                 1,150       0.42        0.47        0.41
clkinv_16                 1,300       0.47        0.50        0.39
========================  ==========  ==========  ==========  ============

An inverter stage is half as slow as a buffer, whose two internal stages both
pay. So the trunk is made of ``clkinv_16`` spaced at most 1,300 um apart, with
an even number in each chain so that the taps keep the clock's polarity. Its
slew stays near 0.5 ns at ss, inside the 0.8 ns of the B-step. The 3.9 mm to
a far tap takes four inverters and about 2.0 ns after the hub.
That leaves about 2 ns of the 4.5 ns limit for the levels under a tap: the
tap's own tree, the clock gate, and the gated tree.

The trunk is placed before the tree (``flow/trunk.tcl``), from positions found
by query on the floorplan:

- a 3 x 5 grid of taps over the lane region, four taps along the north strip,
  two in the east strip, and one on each row of capture bands inside the macro
  block (taps of their own for the SRAM clock pins, in the middle channel,
  overflowed global routing and were dropped in run R06);
- the hub's inverter, which drives a ``clkbuf_4`` root for each chain, and
  from each root a chain of inverters up or down the lane region's west side
  to the tap's row and then across to the tap;
- every register and clock gate on the clock net goes to its nearest tap.

A clock gate whose registers spread wider than 120 um is copied, one copy for
each 120 um square that holds its registers, and every gate stands at the
middle of its registers. The gated clock then needs a short tree, and the
gate takes its clock from the same tap as the registers around it, so gated
and free registers arrive together. (With one gate per register group, as the
tree builder left them, the export words' gates were clocked 2.4 ns before
the registers' mean.) The tree builder then makes the gated trees, and then
the trees under the taps, which count the time behind each gate. Chains whose
latest sink is early get delay cells in front of their first inverter, a cell
a round. A cell goes in only where its delay is at most 75% of the delay
still missing, and the smallest is a ``clkbuf_2`` of 0.30 ns, so a tap can
stay up to 0.40 ns early; the ECO's leaf padding takes up what remains.

Each copy keeps the name of its original, and a repair that rebuilds the
enable logic of one but not the other leaves them equal in function but built
otherwise, which the equivalence check cannot pair (in run R26 one original's
enable left all 2,288 copies without a partner). After each repair that can
rebuild logic, a copy whose enable or test input is driven unlike its
original's is joined to the original's net (``rejoin_gate_copies``).

Leaf padding and SRAM leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.0 the skew was 0.726 ns at ss (run R15) against 0.7, from two
export SRAMs' clock pins. They were sinks of the tree like registers and
came early, and the routed ECO put a ``clkdlybuf4s25_2`` in front of their
leaf. The channel west of the export column had no free site near the leaf,
so legalization placed the cell 235 um from the ``clkbuf_16`` that it drove.
Its output then drove 0.063 pF of wire with a 0.51 ns slew, and it gave 0.85
ns against 0.51 ns in Liberty on a short net, while the leaf buffer, with
that slow input, gave 0.49 ns where it gives about 0.30. Those two pins
became the latest sinks (3.973 ns). In trial R24 the same kind of cell was
legalized 276 um away.

So the ECO now makes an early leaf of SRAM clock pins later in place: where
the buffer that feeds the leaf's driver drives nothing else, that buffer
becomes the delay cell, no wider than itself, that brings the pins nearest
the mean arrival on the present extraction (``retime_sram_leaf`` in
``flow/eco.tcl``), with the hold into the SRAMs kept at every corner, since
their view is typical only. Nothing is added or moved, so nothing is legalized away
from its wire, and the leaf's own driver still drives the pins, whose slew
stays as it was. In trial R30 the export SRAMs' pins came from 3.009 to
3.822 ns against a mean of 3.646 ns, and the skew over every sink was 0.495
ns at ss. An early SRAM pin whose leaf has other sinks still gets a
``clkbuf_8`` of its own and a delay cell in front of that. Leaves of their own
for the SRAM pins, a ``clkbuf_8`` beside each fed from a tree net chosen on
the estimates, were tried before (run R20), but one came 0.25 ns after the
latest register on the routed extraction.

The taps are balanced on placement estimates, and the routed tree reads
otherwise: on the sign-off's parasitics of run R06 three result-queue
counters came 0.53 ns before the port registers' mean, the export words,
which have no gate, 0.45 ns before it, and the export SRAMs' clock pins 1.06
ns before the latest register. So the ECO, on the sign-off's extraction,
gives each clock leaf whose sinks all come more than 0.3 ns before the mean
arrival (or 0.5 ns before the latest) a delay cell in front of its driver,
of at most 90% of its distance to the mean (``pad_early_leaves`` in
``flow/eco.tcl``); early SRAM clock pins that share a leaf get a
``clkbuf_8`` of their own first. The driver still drives its sinks, so the
clock slew at the pins does not change. A pad delays the capture of every
path into its registers, so each is the largest cell, within that share,
that keeps 0.03 ns of hold at ff on them (or what they had): in trial R35,
without that bound, the padding left hold at -0.263 ns and its repair 193
slew faults. A pad that legalization puts more than 40 um from the driver
that it feeds would give about twice its delay on that wire (a cell went
381.7 um in trial R37). It is moved back beside the driver, and the cells
within 40 um of it that are no register, drive no clock and are not held
may move up to 40 um to make room; the cell is then held in place. If it
still lies further than 40 um, or a neighbour would go further, it comes
out again. In run R41 such a cell, in front of the leaf of table copy A's
macros 1 and 3, found no site nearer than 440.6 um in the full rows between
the macro rows and came out, which left those SRAMs at 3.406 ns and the skew
at 0.705 ns. With room made (trial R42) it stood 4.1 um from its driver, a
tie cell moved 29.9 um, and the skew at ss was 0.555 ns.

Insertion delay must stay within 4.5 ns and skew within 0.7 ns over every
sink, SRAM pins included, which ``scripts/check_clock.tcl`` measures at each
corner, since the sign-off's own figures leave the SRAM pins out. Clock gates
(``sky130_fd_sc_hd__sdlclkp``) sit behind the ``clock_gate`` wrapper on the
stage data registers, the staging and the binding-stack entries.

Power grid
----------

Signals route on met1 to met4. The SRAMs' supply rings are closed by their
obstructions on met1 to met4 and can be reached only by via4 from met5, so the
block's met5 carries supply straps and nothing else. The grid is:

- met1 rails along the rows, 0.48 um;
- met4 straps, vertical, 1.6 um wide, a VDD and a VSS strap every 55.2 um;
- met5 straps, horizontal, 3.2 um wide, a VDD and a VSS strap every 55.2 um,
  across the whole die, landing on every met4 strap and on each SRAM ring.

The met5 straps are the block's supply pins and continue the chip's met5
grid. For the static drop each strap is fed at both ends, on the west and east
edges, with 5 mW added for each SRAM. The block is the only level, so it has
the whole 3% budget.
