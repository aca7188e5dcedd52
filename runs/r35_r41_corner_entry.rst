R35 to R41: the clock at the southwest corner, one cause at a time
===================================================================

Run R26 (commit e1e3636) put ``clk`` at the southwest corner with a feed to the
trunk's hub and met the insertion delay and skew targets on the sign-off's
parasitics, but failed sign-off on four counts: setup on ``export_ready``
(-0.033 ns), clock-pin slew at tt on 18 registers (257 ps), no answer from the
equivalence check, and a B-step that left slew pins. The trials below took
release 1.1's scripts, put the feed of e1e3636 back, and mended one cause per
trial. Each is ``make gds THREADS=8`` from an empty build on 2026-12-24, stopped
where said. Figures are the flow's estimates or the ECO's extraction with the
sign-off's rules; R41 is the clean release run of the result.

R35: the repair after the tree moves no cell
--------------------------------------------

The 590 um moves of R26 came from the timing repair that follows the tree,
which moves cells along late paths and had taken
``u_table.g_copy[0].g_macro[1].port1_address[7]`` from (2139.9, 1564.0) to
(1989.5, 2001.9) um, away from the leaf that the tree had just built for it.
With ``-skip_cell_moves`` on that repair alone the register stays, and the
farthest register from its leaf driver on the filled layout is:

==========================  ===========  ====================================
layout                      farthest     register
==========================  ===========  ====================================
R34 (release 1.1)           179.2 um     ``g_lane[1]...buffer_count[2]``
R26 (corner, e1e3636)       570.0 um     ``g_copy[0].g_macro[1].port1_address[7]``
R35                         220.8 um     ``g_copy[0].g_macro[1].port0_write_data[26]``
==========================  ===========  ====================================

(220.8 um is the tree's own leaf, R26 has the same.) The repair ended at
-0.284 ns against R26's -0.335 ns. The ECO's leaf padding then left hold at
-0.263 ns and its hold repair 193 slew and 62 capacitance faults, the failure
of R28, so the trial was stopped there.

R36: later leaves at the clock stage, pads bounded by hold
----------------------------------------------------------

``export_ready`` and ``result_ready`` reach registers and clock gates whose
leaves come before the mean arrival that the port budgets count from. The clock
stage now gives such a leaf a delay cell (``clkbuf_1`` up to
``clkdlybuf4s25_2``) in front of its driver, and keeps it only while the
registers under it keep the setup margin on the paths that they start and the
hold guard on those that they capture (``delay_input_leaves``). The ECO's
early-leaf pads keep the same hold bound. 19 leaves were clocked later and the
repair ended at -0.182 ns. In the ECO, 265 leaves were padded and 4 left as
they were for hold, and hold after the padding read +0.030 ns (R35: -0.263);
the first round found 0 slew and 1 capacitance fault (R35: 193 and 62). The
routed repair stopped at -0.133 ns on ``result_ready[2]`` into
``clock_gate_copy_1353/GATE``, and the trial was stopped for R37.

R37: far pads and the port budgets' reference
---------------------------------------------

With the ECO clocking inputs' ends later before its routed repair as well, hold
after the padding fell to -0.495 ns at table copy A macro 1's ``addr0[6]``.
Legalization had put 19 cells over 12 rows from their place, a delay cell
(``clock_leaf_pad115646``) 381.7 um from the driver that it fed, with no free
site nearer. On a replay of that layout the take-back that followed (a delay
cell more than 40 um from its driver comes out) removed 13 cells, 44 to 382
um away.

The review of this change (design review L1) found a second cause. The port
budgets count from a reference register near the mean clock arrival, chosen
by ``at_mean_arrival`` when the constraints are read. Every stage read them
before any wire was known, while sign-off reads them after its parasitics.
On R37's first extraction, reading them again moved the worst
``export_ready`` end from +0.038 to -0.036 ns, so the ECO had judged input
paths 0.074 ns too well; this is also the gap between R26's ECO (+0.024 ns)
and its sign-off (-0.033 ns). From R40 on the constraints are read again once
the wires are estimated or extracted.

R38: clock-gate copies joined to their original
-----------------------------------------------

The equivalence check pairs a copy of a clock gate with its original only when
their enable and test inputs are built alike, structure for structure. In R26
the repair after the tree rebuilt the enable logic of one original
(``g_lane[2]...u_result_queue.g_entry[10].u_gate``) for speed and left its two
copies on the old logic: the same function, built otherwise. That one group
left every one of the 2,288 copies without a partner. On R26's netlist with the
two copies' ``GATE`` moved to the original's net, the check read EQUIVALENT; on
R34's netlist with R26's logic for them, "2288 registers have no partner". The
trunk now records each copy's original, and after each repair that can rebuild
logic a copy whose input is driven unlike its original's is joined to the
original's net (``rejoin_gate_copies``). In R38 the clock stage joined three
(copies 1352, 1353 and 1358, the ones that a structural comparison of R36's
netlist had named), the global route none, and the comparison of the filled
layout's netlist found no copy unlike its original (R36: 3).

R39: a take-back that takes hold away
-------------------------------------

R39 ran R38 with the take-back of far pads (29 cells, 40.5 to 381.7 um). Hold
after the padding read -0.610 ns, at ss, into export macro 1's address pins
(-0.612 ns at ss, -0.352 at tt and -0.187 at ff on that layout). The SRAM's own
feed had been retimed with hold kept, but a delay cell in front of the leaf
that launches its address was taken out afterwards, so the launch came early
again. The bound also looked only at ff, while an SRAM, with its typical view
alone, has its worst hold at ss. A recheck of every delay cell after the
take-back, at every corner, took that layout from -0.511 to -0.028 ns on a
replay; it was not taken into cca5b6c, since R40 met hold
without it.

R40: everything, with the review's fixes
----------------------------------------

R40 is the code of release 1.2: R38 with the take-back, the constraints read
again on wires at the clock stage, the global route and both ECOs, an 80 ps hold
guard at the clock stage (whose estimates moved up to 50 ps from the
extraction), later leaves kept within 0.1 ns of the latest sink and only where
their ends gain, clock gates counted among the cells whose hold a pad must
keep, and the ECO joining copies again after its routed repair::

    clock: 3 clock-gate copy inputs joined to their original's
    clock: 14 leaves clocked later for inputs' ends
    stage 11_cts: setup wns -0.216 ns, tns -1.92 ns, hold wns 0.050 ns
    stage 15_eco_before: setup wns -0.741 ns, tns -4.82 ns, hold wns 0.011 ns
    eco: 192 clock leaves padded
    eco: 18 clock leaves clocked later for inputs' ends
    clock: clock_leaf_pad87736 taken out again, legalized 440.6 um from the driver that it feeds
    stage 15_eco_routed: setup wns 0.065 ns, tns 0.00 ns, hold wns 0.037 ns
    eco: round 1: 0 slew, 0 capacitance, 0 fanout violations; 0 antenna nets by the router, 0 antenna pins by sign-off's checker
    stage 15_eco: setup wns 0.065 ns, tns 0.00 ns, hold wns 0.052 ns

The -0.741 ns before the routed repair was the reset's recovery into a result
queue, which that repair closed. ``clk`` stands at (0.4, 17.3) um, no register
moved over 72 um between the detailed placement and the final layout, and the
structural comparison found no clock-gate copy unlike its original.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
figure                          R35         R36         R37         R38         R39         R40
==============================  ==========  ==========  ==========  ==========  ==========  ==========
repair after the tree (ns)      -0.284      -0.182      -0.182      -0.217      -0.217      -0.216
hold after the ECO's pads (ns)  -0.263      +0.030      -0.495      n/a         -0.610      +0.037
first round's slew faults       193         0           n/a         n/a         n/a         0
copies unlike their original    n/a         3           n/a         0           n/a         0
ECO's end: setup, hold (ns)     stopped     stopped     stopped     stopped     stopped     +0.065, +0.052
==============================  ==========  ==========  ==========  ==========  ==========  ==========

R41: the release run of cca5b6c
-------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
cca5b6c with ``build/`` empty, 2026-12-24 from 16:39 UTC. Every stage up to
the final DEF came out byte for byte as R40's. The A-step's sign-off::

    PASS  electrical   28 of 28 items passed, 932 s
    PASS  slack        72 of 72 items passed, 946 s
    PASS  clocks       24 of 24 items passed, 2572 s
    PASS  lvs          10 of 10 items passed, 3029 s
    PASS  drc          3 of 3 items passed, 3788 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS nru: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.069015 ns at ss (``export_ready`` into the export queue, R34
+0.00568), hold +0.051687 ns at ff, port-register skew 0.285 ns, clock-pin
slew 122.8 ps at tt, IR drop 0.746% and power 317.8 mW. The mean clock
arrival at the port registers was 3.826, 2.138 and 1.446 ns at ss, tt and
ff. The own checks on the same build, the clock check on the sign-off's
parasitics:

========================  ===========================================================
check                     verdict and figure
========================  ===========================================================
layout check (CI form)    pass on the detailed placement (utilisation 60.6%) and on the final layout (``clk`` at (0.4, 17.3) um)
hold-buffer share         pass, 0.88% (limit 2%)
equivalence               pass, EQUIVALENT, register by register, copies paired
flow gate                 pass, setup +0.069 ns at ss, hold +0.052 ns at ff
scan shift                pass, 32 chains, 26,676 flops, longest 857
clock check, ss           FAIL: latency 4.111 ns, skew 0.705 ns (limit 0.70)
clock check, tt           pass: latency 2.363 ns, skew 0.429 ns, clock-pin slew 0.123 ns
clock check, ff           pass: latency 1.609 ns, skew 0.296 ns
========================  ===========================================================

The skew at ss runs from table copy A macro 3's ``clk0`` (3.406 ns), an SRAM
leaf that the ECO did not retime, to an export buffer address register
(4.111 ns), whose leaf the clock stage clocked later for ``export_ready``
within 0.1 ns of the latest sink. Either the SRAM leaf retimed or no room past
the latest sink would bring it under 0.70 ns; neither was tried in this run.

The B-step was not signed off. On R40's layout, which R41 repeats, the
B-step's routed repair undid each of its rounds, since after routing they
read setup -0.531 to -0.807 ns (R34's kept three of its rounds), and the long
nets' reroutes and sizing left 11 pins over 0.8 ns and one over its load
limit (43 slew pins before; 5 resized, 2 moved, largest move 7.28 um). Run
again without the B-step's new reading of the constraints, the same rounds
were undone, so that change is not the cause. R41's own B-step ECO gave the
same figures exactly, and the run was stopped at 19:28 UTC as the B-step's
sign-off began.

==============================  ================  ================  ================
figure                          R26 (e1e3636)     R34 (154ae0e)     R41 (cca5b6c)
==============================  ================  ================  ================
clock entry                     corner            mid-west          corner
A-step sign-off                 FAIL (27)         PASS (30)         PASS (30)
setup at ss (ns)                -0.033            +0.006            +0.069
hold at ff (ns)                 +0.051            +0.051            +0.052
clock-pin slew at tt (ps)       257               119               123
own clock check ss: lat., skew  4.093, 0.512      3.742, 0.495      4.111, 0.705 (FAIL)
own clock check ff: lat., skew  1.548, 0.192      1.413, 0.201      1.609, 0.296
port-register skew (ns)         0.255             0.240             0.285
own equivalence                 no answer         pass              pass
hold-buffer share               0.90%             0.69%             0.88%
B-step                          not run           SIGNOFF PASS      ECO leaves 11 slew, 1 load
==============================  ================  ================  ================

What failed or went unchecked
-----------------------------

- The own clock check's skew at ss, 0.705 ns against 0.70.
- The B-step on the corner layout: its routed repair's rounds all lose
  setup after routing; the cause is not found. No B-step sign-off ran, and
  ``make views`` was not run on this build.
- The recheck of delay cells after the take-back (R39) is not in cca5b6c.
- Release 1.2 is not made; release 1.1 (154ae0e, R34) stays the release.
