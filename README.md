# Dalaman-NRU

Dalaman-NRU is the XML name interner and namespace resolver of a web-services
offload processor. Parse engines send name beats on three lanes; the block
folds each string into a 56-bit fingerprint, maps it to a dense 10-bit
identifier through a symbol table kept in two copies of four 512x32 SRAMs,
resolves namespace prefixes against a 32-entry binding stack per lane, and
returns a 28-bit result per string. New strings leave for the host through a
128-bit export buffer of four more SRAMs. It is one flat block in sky130
(sky130hd cells) at 108 MHz, of about 77,000 cells, delivered in two steps:
the A-step and an industrial-temperature B-step made from it by a scripted
ECO (see [doc/integration.rst](doc/integration.rst)).

![layout](doc/layout.png)

The routed A-step layout of run R06 (commit 7a77103): the lane region to the
west, the twelve SRAMs to the east (drawn by `flow/image.tcl` from the final
DEF; the picture leaves out supply wires and does not mark the clock trunk).

## Status

Not signed off. The last whole run of the sign-off command on the A-step
(run R06, a clean build of commit 7a77103, record in
[runs/r06_trunk_signoff.rst](runs/r06_trunk_signoff.rst)) ends in SIGNOFF FAIL:
25 checks pass, `clocks` fails on the skew of three port registers, and
`slack` and `electrical` are open on listed misses. Every miss stands in
[signoff/pending](signoff/pending) with its figure and cause. The RTL was
changed after freeze for R04's setup miss: every SRAM pin now comes from a
register beside its macro, with a fetch cycle in S4 (hit latency 12). The B-step
is described below.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup, func, ss_100C_1v60, 5% OCV, 280 ps | >= 0 | -0.935 ns (27 endpoints) | R06 | open |
| setup, func, tt / ff | >= 0 | +1.71 / +2.62 ns | R06 | met |
| hold, every mode and corner, 40 ps | >= 0 | +0.043 ns worst (ff) | R06 | met |
| shift and capture modes, 25 MHz | >= 0 | setup +2.79 ns, hold met | R06 | met |
| throughput, workload | >= 98% | 99.98% | R06 bench | met |
| hit latency | <= 12 cycles | 12 | R06 bench | met |
| clock insertion delay, SRAM pins included | <= 4.5 ns | 3.74 ns ss (own check) | R06 | met |
| clock skew, SRAM pins included | <= 0.7 ns | 1.06 ns ss (own check) | R06 | open |
| port registers near the mean clock arrival | <= 0.5 ns | 0.526 ns, 3 of 2,468 | R06 | open |
| max transition | <= 1.2 ns | 2 pins over at ss (worst 1.61 ns) | R06 | open |
| capacitance, antenna | none over | none | R06 | met |
| utilization on the open area | 55% +- 3 | 60.6% at placement | R06 | open |
| outline | 3,175.38 x 2,117.12 um | 6.7227 mm2 | R06 | met |
| signal layers | met1 to met4 | met1 to met4, met5 supply only | R06 | met |
| static IR drop, 5 mW a macro | <= 3% | 0.75% | R06 | met |
| hold buffers | < 2% of cell area | 0.69% | R06 | met |
| scan chains | <= 1,000 flops | 32 chains, longest 857, all flushed | R06 | met |
| cells | about 80,000 | 76,863 synthesized | R06 | met |
| DRC, LVS, router | clean | pass, pass, 0 | R06 | met |
| equivalence, routed netlist to RTL | proved | sign-off: pass; own check: proved after aa61eab | R06 | met |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 98.5% branches; 29 of 30, 20 of 20 | R06 | met |

The level is flat, so its timing is the block's flat timing. SRAM paths,
power and IR drop rest on the macro's typical Liberty and are estimates.
Own checks that stand beside the sign-off: the layout check
(`scripts/check_layout.tcl`), the clock check (`scripts/check_clock.tcl`),
the hold-buffer share (`scripts/hold_share.py`), the scan shift simulation
(`make scan-check`), the four-state X check (`make -f tools/sim.mk
sim-xcheck`), the flow gate (`scripts/flow_gate.tcl`), equivalence
(`make equivalence`), and for the B-step the step comparison
(`scripts/compare_steps.py`). Each has a bad-input target that must fail.

Open beyond the table: mutant 15 (a binding-stack entry clocked on the other
edge) survives, since an entry is written only while invalid and no
zero-delay run can see the half cycle; the setup and slew misses come from
nets detoured round a macro at the west mouth of the capture bands, which
needs routing room there rather than more repair.

## B-step

The B-step raises the hold uncertainty to 60 ps at both corners and cuts the
max transition to 0.8 ns on every net. It is a script on the routed A-step
database (`eco/bstep.tcl`, constraints appended from `eco/bstep.sdc`) that
may only resize, add buffers and delay cells, and move cells by at most 10 um,
with at most 3,000 instances changed; `scripts/compare_steps.py` counts the
changes against the A-step's DEF and refuses any change to a macro, pin,
flop, clock-tree cell or special net. Its sign-off configuration is
`signoff/nru_b.toml` with its own limits file.

Not signed off, and no whole sign-off of `nru_b` has run. On the A-step
layout of commit 3a9f376 (the R04 design) the ECO changed 314 instances (234
added, 80 resized, none of the unchanged cells moved, largest move 9.16 um),
left no pin over 0.8 ns, met hold with 60 ps (+0.006 ns at ff) and kept the
A-step's setup miss (-0.712 ns); the equivalence checker proved its netlist
equal to the A-step's (record in [runs/bstep_eco.rst](runs/bstep_eco.rst)).
On the R06 layout, with the clock trunk and the registered SRAM pins, the
same ECO diverged: setup went from -0.94 to -31 ns and slew pins from 41 to
358 over four rounds, and the run was stopped. Release 1.0 is not made.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification (strings, fingerprint, table, resolution, export, clear, resets, pipeline)
- [doc/interface.rst](doc/interface.rst): ports, result and export fields, the register ring and registers, and the outcome wherever requests meet
- [doc/floorplan.rst](doc/floorplan.rst): outline, channels, budgets, clocks and power grid, derived
- [doc/integration.rst](doc/integration.rst): what the chip must provide
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes
- [runs/](runs/): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step

## Building and checking

The project needs the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros), OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`
(technology LEF and layer maps), OpenROAD, KLayout, Verilator, Python 3, the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `signoff run signoff/nru.toml --only lock,design,bench` | the testbench's nine runs under the sign-off |
| `make -f tools/sim.mk sim` / `sim-xcheck` | the same runs in Verilator, and in four states as the X check |
| `make all THREADS=8` | synthesis, layout through detailed placement, reports, layout check |
| `make gds THREADS=8` | everything to the routed, filled and merged A-step GDS (about fifteen minutes) |
| `make bstep-gds THREADS=8` | the B-step ECO on the routed A-step and its GDS |
| `make views THREADS=8` | the hand-off views of both steps |
| `make equivalence` | the last netlist against the RTL |
| `make scan-check` | the scan shift simulation of the final netlist |
| `make signoff` | every stage from a clean checkout, the whole sign-off and own checks of the A-step, then the B-step ECO, its sign-off and its checks |
| `bash .ci/run` | what CI runs: the A-step only, since with the B-step's ECO and checks it would take well over 30 minutes |

Build output goes to `build/`, which may be a link to a larger disk.
