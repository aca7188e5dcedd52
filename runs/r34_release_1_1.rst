R34: the release run of release 1.1 (commit 154ae0e)
====================================================

R34 was ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
commit 154ae0e with ``build/`` empty, on 2026-12-24 from 07:14:45 UTC. It
built both steps to GDS, ran the whole A-step sign-off and the A-step's own
checks, then the B-step's ECO, the whole B-step sign-off and the B-step's own
checks. 154ae0e holds the A-step code of b4eb341 (run R31) and the B-step
script of 9800f0b (run R33, :doc:`bstep_eco`); its record file carries the
B-step's ``eco_cells_changed`` of R33.

Times: layout to the A-step GDS 26 minutes (tree 519 s, ECO 777 s), A-step
sign-off 56 minutes (drc the last, 3,353 s), own checks 16 minutes, B-step
ECO 1,300 s, B-step sign-off 60 minutes (drc 3,591 s), B-step checks
8 minutes; ``make`` exited 0 at 10:22:27 UTC, 3 hours 8 minutes in all.

Sign-off
--------

A-step, ``signoff/nru.toml``::

    figures: bench_throughput_pct=99.98 bench_hit_latency_cycles=12 bench_workload_start_ns=7482 bench_workload_end_ns=63042 bench_cycles=10656 synth_cells=76863 die_area_um2=6.7227e+06 core_area_um2=6.6081e+06 cell_area_um2=1.4144e+06 wire_length_um=7.0238e+06 power_mw=318.67 period_ns=9.259 setup_slack_ns=0.00568 hold_slack_ns=0.050724 timed_endpoints=1.7512e+05 exceptions=12 excepted_endpoints=2596 max_delays_ns=9.259
    SIGNOFF PASS nru: 30 passed; not applicable: frozen, rebuilt, levels, faults

B-step, ``signoff/nru_b.toml``::

    figures: bench_throughput_pct=99.98 bench_hit_latency_cycles=12 bench_workload_start_ns=7482 bench_workload_end_ns=63042 bench_cycles=10656 synth_cells=76863 die_area_um2=6.7227e+06 core_area_um2=6.6081e+06 cell_area_um2=1.4151e+06 wire_length_um=7.0213e+06 power_mw=318.74 period_ns=9.259 setup_slack_ns=0.006963 hold_slack_ns=0.030724 timed_endpoints=1.7512e+05 exceptions=12 excepted_endpoints=2596 max_delays_ns=9.259 eco_cells_changed=75
    SIGNOFF PASS nru_b: 31 passed; not applicable: rebuilt, levels, faults

Both with ``--release``, the record check included (20 and 21 items). From
``report.json``: IR drop 0.754% (A) and 0.755% (B); drc 0 on both; port-
register skew 0.240 and 0.239 ns (limit 0.5); clock-pin slew 118.8 ps at tt
on both (limit 150); the sign-off's own clock skew figure 0.495 and 0.520 ns;
the B-step's frozen check counted 74 added, 1 resized, 0 moved and 749 nets
rerouted.

The A-step's layout came out as R31's: the A-step figures above equal R31's
to the last digit, the final A-step DEF equals that of a second build of
154ae0e's stages (``cmp``), and ``make pictures`` on R34's build drew
``doc/layout.png`` and ``doc/clock_tree.png`` byte for byte as committed.
The B-step's final DEF equals that of trial R33's rebuild on 154ae0e.

Own checks
----------

=========================  ====  =====================================================================
check                      step  verdict in R34
=========================  ====  =====================================================================
layout check (CI form)     A     pass: utilisation 60.6% (52 to 62), 32 chains, longest 857, every item
hold-buffer share          A     pass, 0.69% (limit 2%)
equivalence to the RTL     A     pass, EQUIVALENT, register by register
flow gate                  A     pass: setup +0.006 ns ss, hold +0.051 ns ff, no slew, load or fanout fault
scan shift simulation      A     pass: 32 chains, 26,676 flops, longest 857, 921 cycles
clock check, ss            A     pass: latency 3.742 ns (4.5), skew 0.495 ns (0.7), 26,542 sinks, 24 SRAM pins
clock check, ff            A     pass: latency 1.413 ns, skew 0.201 ns
X check (four states)      A     pass, 9 of 9 runs
step comparison            B     pass: 75 added, 1 resized, 0 moved, 76 (limit 3,000), largest move 0 um
its bad input              B     refused, every kind of fault found
equivalence of the steps   B     pass, EQUIVALENT, register by register
hold-buffer share          B     pass, 0.69% (limit 2%)
=========================  ====  =====================================================================

The clock check ran on the sign-off's parasitics of the A-step
(``CLOCK_SPEF=build/signoff/nru/parasitics``). The bad-input targets of the
layout check, the flow gate, the scan check and the clock check are not part
of ``make signoff``; CI runs the first three on every push. After R34, on its
build: ``make test-bstep-equivalence`` refused the netlist with one AND gate
made an OR gate, and ``make test-check-clock`` refused a layout without a
tree (4 failures) and tightened limits (2 failures).

Against R15 and R16
-------------------

==============================  ================  ================  ================  ================
item                            R15 (A-step)      R16 (B-step)      R34 A-step        R34 B-step
==============================  ================  ================  ================  ================
sign-off verdict                PASS (30)         PASS (31)         PASS (30)         PASS (31)
``--release``                   no                no                yes               yes
setup func ss (ns)              +0.013            +0.012            +0.006            +0.007
hold worst (ns)                 +0.051            +0.030 (60 ps)    +0.051            +0.031 (60 ps)
slew pins over the limit        0 (1.2 ns)        0 (0.8 ns)        0 (1.2 ns)        0 (0.8 ns)
port-register skew (ns)         0.215             n/a               0.240             0.239
clock latency ss, own (ns)      3.973             same tree         3.742             same tree
clock skew ss, own (ns)         0.726 (fail)      same tree         0.495             same tree
clock skew ff, own (ns)         0.282             same tree         0.201             same tree
IR drop VDD                     0.757%            n/a               0.754%            0.755%
power (mW)                      n/a               318.80            318.67            318.74
cell area (um2)                 n/a               1,415,250         1,414,389         1,415,142
ECO: added, resized, moved      n/a               73, 0, 0          n/a               75, 1, 0
``eco_cells_changed``           n/a               72                n/a               75
==============================  ================  ================  ================  ================

R15's and R16's figures are from :doc:`r15_final_signoff` and
``runs/signoff.csv`` as recorded then (n/a where that record gives none).
The A-step's setup fell from +0.013 to +0.006 ns with the in-place retiming
of the SRAM leaves (b4eb341), which moved the export SRAMs' clock pins
later; hold did not move.

What failed or went unchecked
-----------------------------

- The clock enters at the middle of the west edge, not at the southwest
  corner: ``signoff/pending`` clock/entry and the README. Three attempts
  are recorded (R18, R23, R24 to R29); none passed sign-off.
- The hand-off views (``make views``) were built on the second build of
  154ae0e, whose final DEFs of both steps equal R34's, not in R34's own
  folder. Each Liberty view came from a session of its own corner: the
  A-step's ``export_valid`` clock-to-output at its first table point reads
  5.149 ns at ss, 2.880 ns at tt and 1.902 ns at ff.
- The rtl check's proof rests on 20,000 random cycles for 27 of 80,966
  compare points in both steps (its note), and mutant 15 survives.
