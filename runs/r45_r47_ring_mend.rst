Runs R45 to R47: the ring node's mend as a functional ECO
=========================================================

The ring node kept a register request through a core reset: a write whose
sixth byte was sampled while the core went into reset, or which a core reset
cut before the core performed it, was performed after the reset. The mend
drops a request that the core has not acknowledged while the node's copy of
``core_ready`` is low (row E1 of the design review). The bench run
``reset_access`` fails on the RTL of release 1.2's layout in every trial and
passes with the mend, as do the other nine runs, in the simulator and in
four states.

R45 and R46: the mended RTL through the whole flow
--------------------------------------------------

R45 was a clean build of 6385524 with the mend in ``rtl/`` and an empty
pending list. One changed line in the ring node changed synthesis well
beyond the node: 76,834 cells against 76,875, with hundreds of cells mapped
otherwise (``a21oi_1`` 1,666 to 1,558, ``a211oi_1`` 172 to 244). Detailed
placement ended 3.6% longer in wire (6.03 against 5.82 million um). At the
clock tree, the setup repair started at -71.5 ns on a clock-gate copy's
enable (a ``nor3b_1`` driving 1.695 pF and 23 loads with 82 ns of slew,
since the copies join the enable nets after placement's repair), judged the
target out of reach and stopped at -13.5 ns. R44's flow read -44.9 ns there
and ended at -0.216 ns. Global routing after the stage's repair then stopped
on congestion: a total overflow of 9,336, with 42.4% of all tracks in
use (31.2% in R44's flow). The router counted 681 nets that had to cross the
edge of the area from (897.0, 75.9) to (1407.6, 558.9) um, at the west mouth
of copy B's macros, over 566 tracks.

R46 was a trial of one cause-based mend in the tree stage: ``repair_design``
before the setup repair, for the copies' enable nets. The repair then began
at -20.95 ns and ended at -0.655 ns (TNS -176 ns), but the first global
route already had 6% of the die over its tracks, up to 137% near (1821.6,
1490.4) um over the copy A macros. Repair on the routed estimates met a
capture-to-S5 path at -43.7 ns, whose cells stand within 470 um of each
other but whose routes ran round the macros through 30 slew buffers; wire
grew from 7.02 to 8.01 million um and routing overflowed again (3,934). The
same repair without cell moves gave the same overflow. Two placement options,
one for routing room and one against spreading registers along late paths,
each gave a placement identical to R45's (HPWL 5,411,655 um), so neither was
run further.

The floorplan leaves no routing capacity in reserve at the macro block's
mouths, and R44's draw routes where R45's does not. Rather than search for
another draw, the mend goes in as a functional ECO on the frozen layout:
``rtl/``, the bench and the flow stay as R44 built them, ``eco/mend.patch``
applies the change to a copy, and the stage ``16_mend`` (``eco/mend.tcl``)
puts one ``and2_1`` before the request flop (next state and ``core_ready``,
equal to the patched RTL because a request is only taken with
``core_ready`` high). The copy is what sign-off, the equivalence check, the
bench and the X check read.

R47: release run of the mended layout
-------------------------------------

R47 was ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone.
The build started with ``build/`` empty at 98af936 and went to both steps'
GDS; a sign-off run of ``frozen`` and ``goals`` on it then wrote the new goal
``mend_cells_changed`` (1) to ``runs/signoff.csv`` with ``--record``
(commit 6b8ad20; the commits between 98af936 and it change only documents).
The clone was brought to
6b8ad20, where every stage read as up to date, since no stage reads the
documents or the record, and the whole sign-off and the own checks of both
steps ran there.

Stages 1 to 15 gave R44's layout again: the same figures at every stage
(-44.941 ns before the tree's repair, -0.216 ns after it, +0.082 ns after
the ECO's rounds). The A-step's build took 19 minutes.
The ECO stage placed ``mend_request_ready`` 2.7 um from the request flop::

    mend: u_ring_node.request$_DFFE_PP0P_ D on _025209_, core_ready on u_core_ready_sync.stage2_q
    mend: mend_request_ready placed at 798.56 160.48 um, the flop at 798.56 163.20 um

The router left no violation and the antenna check found none.

A-step sign-off (31 minutes)::

    PASS  frozen       4 of 4 items passed, 458 s
    PASS  slack        72 of 72 items passed, 389 s
    PASS  rtl          7 of 7 items passed, 1222 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS nru: 31 passed; not applicable: rebuilt, levels, faults

The B-step's ECO on the mended A-step made the same change as in R44::

    eco count: 3 added, 3 resized, 2 moved, 8 in total (limit 3000)
    eco largest move: 1.38 um (rebuffer1335), limit 10 um
    eco after: 0 slew, 0 capacitance, 0 fanout pins over; setup func 0.084, shift 2.320, capture 2.320; hold func 0.030, ...

B-step sign-off (about 33 minutes) and the step checks::

    SIGNOFF PASS nru_b: 31 passed; not applicable: rebuilt, levels, faults
    pass  compare_steps
    compare_steps: doctored layout refused, every kind of fault found
    equivalence of the steps: PASS
    hold buffers: 1695 cells, 12577 um2 of 1423874 um2 (0.88%, limit 2.0%)

Every own check of the A-step passed too: the layout check on the placed and
final DEFs, the clock check (4.108 and 0.546 ns at ss, 2.361 and 0.360 ns at
tt, 1.607 and 0.257 ns at ff), the hold-buffer share (0.88%), equivalence to
the patched RTL, the flow gate (+0.087 ns setup at ss, +0.051 ns hold at ff),
the scan flush of 32 chains (longest 857) and the X check of the ten runs.
``make`` returned 0.

==========================================  ==============  ==============  =====================
figure                                      R44 (789fe8b)   R47             limit
==========================================  ==============  ==============  =====================
setup at ss (sign-off)                      +0.087 ns       +0.087 ns       >= 0
hold at ff, 40 ps (sign-off)                +0.051 ns       +0.051 ns       >= 0
port-register skew at ss                    0.282 ns        0.282 ns        <= 0.5 ns
clock-pin slew at tt                        123 ps          123 ps          <= 150 ps
own clock check at ss: latency, skew        4.108, 0.546    4.108, 0.546    4.5, 0.7 ns
static IR drop (VDD)                        0.75%           0.75%           <= 3%
power                                       317.9 mW        317.9 mW        n/a
cells changed by the mend                   n/a             1               <= 10
B-step: setup, hold with 60 ps              +0.086, +0.030  +0.086, +0.030  >= 0
B-step: eco_cells_changed                   6               6               <= 3,000
==========================================  ==============  ==============  =====================

The synthesized netlist that sign-off now reads is the patched copy's
(76,580 cells in sign-off's count, within 2% of the 76,863 on record), which
its ``equiv`` check proves equal to the final layout. The own equivalence
check proved the final netlist equal to the patched RTL; against the frozen
RTL it reached no proof (exit 2), so it fails there as it should. The
ten bench runs passed in the sign-off, in its mutant runs (survivor 15, as
before) and in four states.

Not done: the clock-gate copies' enable nets are still left to the tree's
setup repair in ``flow/cts.tcl``; the ``repair_design`` of R46 stays out of
the frozen flow, since it changes the layout of every later rebuild. A new
run of the whole flow on the mended RTL needs that and more routing room at
the macro block's mouths first.
