R42 to R44: the last early SRAM leaf and the B-step on the corner layout
=========================================================================

Run R41 (cca5b6c) left two things between the corner entry and a release:
the own clock check read 0.705 ns of skew at ss against 0.70, and the B-step
left 11 pins over 0.8 ns and one over its load limit, because the router's
routed repair undid each of its rounds. R42 and R43 are trials of one fix
each, on R41's builds; R44 is the clean release run of the result.

R42: room beside the driver for a far delay cell
------------------------------------------------

The earliest sinks of R41 at ss were table copy A's macros 1 and 3
(``clk0``, 3.406 ns), both on ``clknet_leaf_13_clock_trunk_band_4_3_out``.
Its feed (``clkbuf_1_0__f_clock_trunk_band_4_3_out``) also drives a tree
buffer above two leaves of ordinary registers, so the in-place retiming of
SRAM feeds did not apply, and the ECO put a ``clkdlybuf4s15_2`` in front of
the leaf's driver. The rows between the macro rows were full there, legalization
placed the cell 440.6 um away, and the take-back of far cells removed it.
Weakening the leaf's own driver was checked on R41's parasitics and
rejected: a ``clkbuf_8`` in place of the ``clkbuf_16`` gave the SRAM pins
0.284 ns of slew at ss (0.188 ns before), over the tree's leaf slew.

The ECO now moves such a cell back beside its driver and lets the cells
within 40 um of it move by up to 40 um to make room. The cell stays if it
then lies within the 40 um reach, and is taken out as before otherwise.
R42 ran the ECO of this change on R41's clock stage, with only registers,
held cells and the clock cells named ``clk*`` kept from moving::

    clock: clock_leaf_pad87736 placed 4.1 um from the driver that it feeds, 12 neighbours moved, farthest 29.9 um
    clock: no room for clock_leaf_pad87743 beside the driver that it feeds (27.6 um away, a neighbour moved 140.5 um)
    stage 15_eco_routed: setup wns 0.060 ns, tns 0.00 ns, hold wns 0.037 ns
    stage 15_eco: setup wns 0.060 ns, tns 0.00 ns, hold wns 0.051 ns

``signoff run signoff/nru.toml --only slack,electrical`` on its final
layout passed both (setup +0.061751 ns, hold +0.050753 ns), and the own
clock check on those parasitics passed at every corner:

======  ===================  ===================  =======================
corner  latency (ns)         skew (ns)            earliest sink
======  ===================  ===================  =======================
ss      4.110 (R41 4.111)    0.555 (R41 0.705)    copy B macro 2 ``clk1``
tt      2.362 (R41 2.363)    0.361 (R41 0.429)    a binding-stack register
ff      1.608 (R41 1.609)    0.257 (R41 0.296)    a binding-stack register
======  ===================  ===================  =======================

The neighbour that moved 29.9 um was a tie cell of macro 3. No cell that
drives a clock moved within 45 um of the leaf's driver, but the review of
this change (design review M1) found that a buffer of a gated tree, whose
master is ``buf_16``, was free to move. The release code keeps every cell
that drives a clock in place, holds a kept delay cell in place for the
later legalizations, and checks hold at every corner where an SRAM feed is
retimed. A trial that also retimed a feed driving several leaves was
withdrawn, since this feed's second load is a tree buffer. The second far
cell (``clock_leaf_pad87743``) is still taken out; its leaf is early but
not the earliest.

R43: the B-step's routed repair and the channels
------------------------------------------------

To find why the routed repair's rounds lost setup, one round was replayed
by hand on R41's A-step layout: the repair of slew and setup that the round
makes, legalization, the incremental global route, detailed routing and the
sign-off's extraction. The replay lost setup as the rounds had, to
-1.099 ns at ``u_allocator.u_s5_row_part.q[44]``. On that path a new buffer
(``load_slew88615``, ``buf_6``) drove 0.361 pF at 1.104 ns of slew: its net
to the next buffer, 360 um away in the channel between the macro rows, was
routed 2,250 um round the macros. The global route had reported the edges
of that channel over their adjusted capacity, all with free tracks, and
rerouted the new nets and their neighbours round the congestion.

============================================  =========================  ===========  ============
replayed round on R41's A-step                pins over 0.8 ns, load     setup (ns)   router DRC
============================================  =========================  ===========  ============
none (A-step)                                 43, 0                      +0.067       0
repair, plain incremental route               41, 2                      -1.099       0
same, congestion allowed                      41, 2                      -1.099       0
same, no capacity held back on any layer      same overflow, stopped     n/a          n/a
same, routed as if capacity had no limit      9, 0                       +0.034       0
buffers along the routes (on R41's B-step)    no place for a buffer      n/a          n/a
============================================  =========================  ===========  ============

The pins that R41's B-step left show the same cause. Three nets between
ends 390 to 540 um apart in that channel were routed 1,956 to 1,986 um, and
their drivers had no room to grow within the 10 um move limit. A fourth ran
1,809 um along the blocked strip south of the macros.

The B-step now runs without the routed repair. It reroutes long nets on
met2 to met4, grows weak drivers and sizes loads down, and then runs its own
rounds, whose new nets are routed as if the global route's capacity had no
limit (``tools/README.rst`` names the option). R43 ran it on R41's A-step
layout::

    eco: pass 1: 31 long nets over the aimed slew routed again on met2-met4, 0 drivers of short nets upsized, 0 neighbours moved
    eco: sizing: 2 loads sized down, 0 added buffers grown, 6 nets routed again
    eco round 1: 0 slew, 0 capacitance, 0 fanout pins over; setup func 0.067, shift 2.320, capture 2.320; hold func 0.030, shift 0.030, capture 0.030
    eco count: 0 added, 2 resized, 0 moved, 2 in total (limit 3000)

The same reroutes and sizing had left 11 and 1 pins in R41, where they came
after the routed repair's undone rounds; the undone rounds are the only
difference between the two, and the wires that they left were not examined.
No round was needed in R43, so the rounds' routing without a capacity limit
has been tried only in the replay above.

R44: the release run of e51e9f3
-------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
789fe8b with ``build/`` empty, 2026-12-24 from 23:22 UTC, then
``make views-a`` and ``make views-b`` on the same build once each step's
layout was final. Every stage up to the filled layout came out byte for
byte as R41's. In the ECO both far delay cells now found room::

    clock: clock_leaf_pad87736 placed 4.1 um from the driver that it feeds, 25 neighbours moved, farthest 29.9 um
    clock: clock_leaf_pad87743 placed 18.8 um from the driver that it feeds, 31 neighbours moved, farthest 11.4 um
    stage 15_eco: setup wns 0.082 ns, tns 0.00 ns, hold wns 0.051 ns

The A-step's sign-off::

    PASS  electrical   28 of 28 items passed, 1140 s
    PASS  slack        72 of 72 items passed, 1167 s
    PASS  lvs          10 of 10 items passed, 2486 s
    PASS  clocks       24 of 24 items passed, 2637 s
    PASS  drc          3 of 3 items passed, 4300 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS nru: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.08701 ns at ss (``export_ready`` into the export queue),
hold +0.050814 ns at ff, port-register skew 0.282 ns, clock-pin slew
122.8 ps at tt, IR drop 0.746% and power 317.9 mW. The mean clock arrival at
the port registers was 3.826, 2.138 and 1.446 ns at ss, tt and ff, as in
R41. The own checks on the same build, the clock check on the sign-off's
parasitics:

========================  ===========================================================
check                     verdict and figure
========================  ===========================================================
layout check (CI form)    pass on the detailed placement (utilisation 60.6%) and on the final layout (``clk`` at (0.4, 17.3) um)
hold-buffer share         pass, 0.88% (limit 2%)
equivalence               pass, EQUIVALENT, register by register, copies paired
flow gate                 pass, setup +0.087 ns at ss, hold +0.051 ns at ff
scan shift                pass, 32 chains, 26,676 flops, longest 857
X check                   pass, nine runs in four states
clock check, ss           pass: latency 4.108 ns, skew 0.546 ns
clock check, tt           pass: latency 2.361 ns, skew 0.360 ns, clock-pin slew 0.123 ns
clock check, ff           pass: latency 1.607 ns, skew 0.257 ns
========================  ===========================================================

The B-step's ECO on that layout::

    eco: pass 1: 36 long nets over the aimed slew routed again on met2-met4, 0 drivers of short nets upsized, 0 neighbours moved
    eco: pass 2: 0 long nets over the aimed slew routed again on met2-met4, 2 drivers of short nets upsized, 2 neighbours moved
    eco: sizing: 1 loads sized down, 0 added buffers grown, 2 nets routed again
    eco count: 3 added, 3 resized, 2 moved, 8 in total (limit 3000)
    eco largest move: 1.38 um (rebuffer1335), limit 10 um
    eco before: 51 slew, 0 capacitance, 0 fanout pins over; setup func 0.085, shift 2.320, capture 2.320; hold func 0.031, shift 0.031, capture 0.031
    eco after: 0 slew, 0 capacitance, 0 fanout pins over; setup func 0.084, shift 2.320, capture 2.320; hold func 0.030, shift 0.030, capture 0.030

The three cells added are two antenna diodes and a ``buf_1``. No round was
needed, so the rounds' routing without a capacity limit did not run here
either.

The B-step's sign-off::

    PASS  frozen       5 of 5 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 3900 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail eco_cells_changed: 6, recorded as 75 (within 1.5)
    SIGNOFF FAIL nru_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

with setup +0.086417 ns and hold +0.030436 ns (60 ps of uncertainty),
port-register skew 0.282 ns and the same mean clock arrivals as the A-step.
The only failure is the record: ``eco_cells_changed`` was recorded as 75
from release 1.1's B-step (run R33, commit 154ae0e), and this B-step
changed 6 cells by the sign-off's count. The B-step's own checks on the same
build passed: the step comparison (8 instances, largest move 1.38 um, nothing
frozen changed), its doctored bad input refused, equivalence of the two
steps' netlists, and the hold-buffer share (0.88%). ``make`` exited 1 at
03:10 UTC, 3 hours 48 minutes in all.

==============================  ================  ================  ================
figure                          R34 (154ae0e)     R41 (cca5b6c)     R44 (789fe8b)
==============================  ================  ================  ================
clock entry                     mid-west          corner            corner
A-step sign-off                 PASS (30)         PASS (30)         PASS (30)
setup at ss (ns)                +0.006            +0.069            +0.087
hold at ff (ns)                 +0.051            +0.052            +0.051
clock-pin slew at tt (ps)       119               123               123
own clock check ss: lat., skew  3.742, 0.495      4.111, 0.705      4.108, 0.546
own clock check ff: lat., skew  1.413, 0.201      1.609, 0.296      1.607, 0.257
port-register skew (ns)         0.240             0.285             0.282
hold-buffer share               0.69%             0.88%             0.88%
B-step ECO: pins over 0.8 ns    0                 11 and 1 load     0
B-step ECO: cells changed       76                7                 8
B-step setup, hold (ns)         +0.007, +0.031    not signed off    +0.086, +0.030
B-step sign-off                 PASS (31)         not run           FAIL on record
==============================  ================  ================  ================

What failed or went unchecked
-----------------------------

- ``nru_b``'s record of ``eco_cells_changed`` (6 against 75). The figure is
  written to ``runs/signoff.csv`` with ``--record`` on R44's B-step in the
  commit after this record; a clean release run of that commit has not been
  made, so release 1.2 is not made and release 1.1 stays the release.
- The B-step's own rounds, whose new nets are routed without a capacity
  limit, did not run in R43 or R44; they have run only in a replay.
- Delay cells in front of SRAM leaves are still checked for hold at ff
  alone (design review M5), and a B-step round that loses is kept (M8).
