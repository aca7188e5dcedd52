B-step ECO on the routed A-step layout
======================================

The B-step raises hold uncertainty to 60 ps and cuts the transition limit to
0.8 ns. We measured the routed A-step layout against the B-step's constraints
(``make bstep-before``), ran the ECO (``make bstep``, 472 s on 4 threads),
and timed the result on the same extraction as sign-off
(``make bstep-timing``). The A-step layout came from the flow at commit
3a9f376, rebuilt in ``/var/cache/nru/bstep/flow``.

First tries
-----------

The first ECO repaired slew on the router's own extraction and did not
converge: 46 pins fell to 33, 20 and 15 over three rounds, and each round
made setup worse (-0.74 to -1.34 ns). The remaining nets were routed about
2,400 um for pins 200 to 300 um apart, sent round copy A's macro 2 by the
congestion at the mouth of the channel between its rows. repair_design buffers
on a straight estimate, so every round's new buffers were routed round the
macro again. The ECO now decodes such a net's wire and puts a buffer every
600 um along the way it was actually routed, which took the count to zero in
three rounds.

The router's own extraction then read the result clean, but sign-off found
hold at -0.018 ns on 5 ends at ``ff_n40C_1v95`` and one pin at 0.84 ns. With
sign-off's SPEF the router's timer gave exactly sign-off's figures, so the
difference lies in the extraction. The ECO now extracts each round with the
same tool and rules as sign-off. Padding every end under 50 ps of hold, as
the A-step's ECO does, took about 750 cells there (and 18,800 under 60 ps on
the router's extraction), so only ends under a 25 ps guard are padded.

Result
------

=============================================  ==================  ==================
item (sign-off's extraction, one corner a      A-step layout,      B-step
session)                                       B-step constraints
=============================================  ==================  ==================
pins over 0.8 ns, ss / tt / ff                 50 / 22 / 10        0 / 0 / 0
pins over their load limit, ss                 5                   0
hold, ff, every mode (60 ps)                   -0.015 ns, 4 ends   +0.006 ns
hold, ss, every mode                           +0.110 ns           +0.116 ns
setup, func, ss                                -0.728 ns, 149      -0.712 ns, 19
setup, shift and capture, ss                   +2.320 ns           +2.320 ns
instances added / resized / moved                                  234 / 80 / 0
largest move (Manhattan)                                           9.16 um
hold buffers (``scripts/hold_share.py``)       1.15%               1.20%
=============================================  ==================  ==================

``scripts/bstep_counts.tcl`` on the A-step layout gives the figures of R04
again: 50 pins over 0.8 ns at ss_100C_1v60 and 3 hold endpoints under 20 ps
at ff_n40C_1v95. Of the 80 resized cells, 15 moved as well, by at most
9.16 um; no unchanged cell moved. The step comparison passes every frozen
object, and the equivalence checker proved the B-step's netlist equal to the
A-step's, 24,783 registers paired.

Sign-off of ``signoff/nru_b.toml`` with ``--only slack,electrical``::

    PASS  electrical   28 of 28 items passed, 397 s
    FAIL  slack        71 of 72 items passed, 399 s
            fail setup/func/ss_100C_1v60: -0.71367 ns (at least 0), u_core.u_allocator.s6_new[0]$_DFFE_PP0P_/Q
            to u_core.u_table.g_copy[0].g_macro[1].u_sram.u_macro/addr0[6]; 19 of 50007 endpoints miss
    figures: period_ns=9.259 setup_slack_ns=-0.71367 hold_slack_ns=0.005613

The setup miss is the A-step's (the re-read select into the SRAM address,
see R04), and the worst path now runs through the buffers that the ECO put
along that address net. Setup within a round swung from -2.2 ns after the
first round's buffers to -0.71 ns after five rounds of sizing, so the end
figure depends on the round count (-0.75 ns with eight rounds).

Not run: the rest of the B-step's sign-off (frozen, goals, equiv, rtl,
antenna, routing, drc, lvs, ir and the function group), the scan shift
simulation and the clock check on the B-step layout.

On the R06 layout
-----------------

The same ECO, run on the A-step layout of run R06 (commit ecda404, the
registered SRAM pins and the clock trunk), did not converge. Its rounds read::

    eco round 1: 41 slew, 0 capacitance, 0 fanout pins over; setup func -0.939, shift 2.790, capture 2.790; hold func 0.023
    eco round 2: 56 slew, 3 capacitance, 0 fanout pins over; setup func -10.413, shift 2.790, capture 2.790; hold func 0.025
    eco round 3: 157 slew, 26 capacitance, 0 fanout pins over; setup func -15.328, shift 2.790, capture 2.790; hold func 0.028
    eco round 4: 358 slew, 67 capacitance, 0 fanout pins over; setup func -31.056, shift -0.596, capture -0.596; hold func 0.028
    eco round 4: 719 added, 692 resized, 117 moved, 1968 nets rerouted

The run was stopped in its fifth round. No sign-off of
``signoff/nru_b.toml`` ran on this layout.

Why it diverged
---------------

Its log gives two causes, both in the first round. The setup repair (sizing
and buffering only) resized 645 cells, 506 of them down, and read -1.028 ns
on its estimates where it started from -0.939 ns. And 12 of the new buffers,
put by the repairs on a straight line over macros and blocked channels, were
legalized up to 600 um away (``DPL-9537 ... load_slew104694 by 599.7 um``),
so their nets ran far: setup -10.4 ns once routed. Taking the setup repair
out and keeping the buffers along routes off macros and blockages left the
second cause (22 new cells legalized over 10 um away, one 527 um): setup
-4.55 ns and 79 pins over after one round.

The routed repair
-----------------

The ECO now starts with the place-and-route tool's routed repair
(``bstep_routed_repair`` in ``tools/pnr_options.tcl``), which extracts,
repairs, routes and extracts again and takes back a round that loses, with
every cell of the A-step locked, sizing up and buffering only, no cell moved
and the clock tree left alone; the ECO's own rounds, which repaired on
estimates, only judge after it. Trials on the layout of the A-step's new ECO
(runs R07 to R13):

- unlocked, the repair moved 362 cells, 91 of them over 10 um; putting those
  back left pins without access (``DRT-0073``), so the cells are locked;
- with a hold margin of 25 ps it added 3,498 hold buffers in a round that it
  then took back, on a layout that met hold with 60 ps on sign-off's
  extraction, so it mends hold only where its extraction sees it fail;
- it added tie cells, inverters and, for antennas, inverters with an open
  output (``antload``), which the B-step may not add: they are barred from
  its repairs;
- aimed at 0.8 ns, it left 13 pins that sign-off read at up to 0.877 ns;
  aimed at 0.76 ns, 9 (run R13).


On release 1.1's A-step (runs R32 and R33)
------------------------------------------

On the A-step of commit b4eb341 (run R31) the routed repair and the long-net
passes left one net over the slew limit, and setup 9 ps under zero on the
ECO's extraction of sign-off's rules (run R32, recorded in
[r23_r30_corner_clock.rst](r23_r30_corner_clock.rst) and the list below):

- ``net74639`` is 70 um long, driven by ``remap91842`` (``xnor2_1``) into
  ``remap96627/B`` (``nor2_4``, 8.7 fF), 0.026 pF in all: 0.961 ns at ss.
  The rows round the driver, under copy B's macro 0, are full: growing it to
  ``xnor2_2`` pushed a neighbour 284.7 um, and with only the grown cell free
  the legalizer's nearest place lay 103 um away. A buffer has no nearer room.
- The worst setup path (-0.008 ns, ``u_s5_row_part.q[44]``) ran through a
  chain of four buffers that the routed repair had put on one long net, the
  last a ``buf_1`` driving 0.033 pF with a 0.887 ns delay.

Commit 9800f0b adds last mends by sizing alone (``eco/closing.tcl``), timed on
sign-off's extraction of the layout at hand, after the long-net passes: the
loads of a net still over the aimed 0.76 ns are sized down within their family
(a smaller cell is no wider, so it keeps its place), one size at a time, while
0.1 ns of setup slack stays through them; and buffers that this ECO added on a
path under a 30 ps setup guard grow one drive at a time, while the path's end
gains. Only the changed cells are legalized, and only their nets routed again.

Run R33 (the B-step of 9800f0b on R31's A-step, 1,360 s on 8 threads)::

    eco: net74639 over the aimed slew, its load remap96627 from sky130_fd_sc_hd__nor2_4 to sky130_fd_sc_hd__nor2_1: 0.738 ns at the driver, 1.427 ns of slack through it
    eco: setup at u_core.u_allocator.u_s5_row_part.q[44]$_DFF_P_/D from -0.009 to 0.011 ns, buffer load_slew104767 from sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2
    eco: setup at u_core.u_allocator.u_s5_row_part.q[44]$_DFF_P_/D from 0.011 to 0.062 ns, buffer load_slew104771 from sky130_fd_sc_hd__buf_12 to sky130_fd_sc_hd__buf_16
    eco: grown buffer load_slew104767 legalized 26.68 um from its place
    eco count: 75 added, 1 resized, 0 moved, 76 in total (limit 3000)
    eco largest move: 0.00 um (), limit 10 um
    eco after: 0 slew, 0 capacitance, 0 fanout pins over; setup func 0.019, shift 2.790, capture 2.790; hold func 0.031, shift 0.031, capture 0.031

The sign-off's ``--only slack,electrical`` on R33's layout passed: setup
+0.006963 ns, hold +0.030724 ns, no pin over a limit. Its ``--only
frozen,goals --record`` counted 74 added, 1 resized and 0 moved, so
``eco_cells_changed`` in ``runs/signoff.csv`` went from 72 to 75 (commit
154ae0e); the step comparison's 75 added include the antenna diode, which the
sign-off does not count.

Weak points, as read: the grown ``buf_2`` was legalized 26.68 um from its
place (new cells have no move limit, and the path was timed after its route);
the load pass only looks at nets over the aimed slew after the long-net
passes, and the buffer pass only at buffers that this ECO added, so a setup
miss on a path of A-step cells alone is still left to the A-step.
