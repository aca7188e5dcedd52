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

The routed A-step layout of commit cca5b6c (run R41), with `clk` at the
southwest corner: the lane region to the west, the twelve SRAMs to the east,
each labelled by its role (drawn by `make pictures` with `flow/image.tcl` from
the final DEF, without supply wires; drawn on trial R40's build, whose final
DEF equals R41's byte for byte). [doc/clock_tree.png](doc/clock_tree.png)
draws the clock wires alone, the feed from the corner and the trunk included.

## Status

**Release 1.1 is commit 154ae0e and stays the release.** Run R34 was
`make signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean clone of it
([runs/r34_release_1_1.rst](runs/r34_release_1_1.rst)): SIGNOFF PASS nru
(30) and SIGNOFF PASS nru_b (31), every own check passing, with `clk` at the
middle of the west edge. Its figures are in that record and in the B-step
table below.

**The layout of this commit has `clk` at the southwest corner; release 1.2
is not made.** Run R41 was the same clean release run of commit cca5b6c
([runs/r35_r41_corner_entry.rst](runs/r35_r41_corner_entry.rst)); the
commits after it change documents and `signoff/pending` only.

- A-step: **SIGNOFF PASS nru** (30 passed, `--release`, record included): setup +0.069 ns at ss, hold +0.052 ns at ff, port-register skew 0.285 ns, clock-pin slew 123 ps at tt.
- Own checks of the A-step: layout check (the corner on the final layout), hold-buffer share 0.88%, equivalence (proved, clock-gate copies paired), flow gate and scan shift pass; the clock check passes at tt and ff but **fails at ss on skew, 0.705 ns against 0.70**.
- B-step: **not made**. On this layout its routed repair undoes every round (setup -0.53 to -0.81 ns after routing, cause not found), and 11 pins over 0.8 ns and one over its load limit are left (trial R40, repeated by R41, which was stopped before the B-step's sign-off).

Open, listed in [signoff/pending](signoff/pending) under clock/entry: the
skew at ss (an SRAM leaf that the ECO left early at 3.406 ns, an export
address register whose leaf the clock stage made later, at 4.111 ns) and the
B-step on the corner layout. The causes of run R26's failures are closed on
this layout: register moves after the tree (clock-pin slew 123 ps), the port
paths (setup +0.069 ns, each port group in
[doc/floorplan.rst](doc/floorplan.rst), Clocks), hold after the ECO's
padding (+0.052 ns), and the equivalence of the clock-gate copies.

| target | limit | this layout (R41) | release 1.1 (R34) | state here |
|---|---|---|---|---|
| setup, func, ss_100C_1v60 | >= 0 | +0.069 ns | +0.006 ns | met |
| hold, every mode and corner, 40 ps | >= 0 | +0.052 ns (ff) | +0.051 ns | met |
| throughput, workload | >= 98% | 99.98% | 99.98% | met |
| hit latency | <= 12 cycles | 12 | 12 | met |
| clock insertion delay, SRAM pins included | <= 4.5 ns | 4.111 ns ss, 1.609 ns ff (own check) | 3.742, 1.413 ns | met |
| clock skew, SRAM pins included | <= 0.7 ns | **0.705 ns ss**, 0.296 ns ff (own check) | 0.495, 0.201 ns | open |
| clock entry | southwest corner | 17.3 um from the corner | middle of the west edge | met |
| port registers near the mean clock arrival | <= 0.5 ns | 0.285 ns | 0.240 ns | met |
| clock-pin slew at tt | <= 150 ps | 123 ps | 119 ps | met |
| max transition, capacitance, antenna | none over | none | none | met |
| utilization at RTL freeze | 55% | about 54% (R02) | same | met |
| utilization at placement (own routability bound) | 52% to 62% | 60.6% | 60.6% | met |
| outline | 3,175.38 x 2,117.12 um | 6.7227 mm2 | same | met |
| static IR drop | <= 3% | 0.75% VDD | 0.75% | met |
| hold buffers | < 2% of cell area | 0.88% | 0.69% | met |
| scan chains | <= 1,000 flops | 32 chains, longest 857, all flushed | same | met |
| DRC, LVS, router | clean | pass, pass, 0 | pass, pass, 0 | met |
| equivalence, routed netlist to RTL | proved | sign-off pass; own check proved | same | met |
| B-step | signed off | not made | SIGNOFF PASS | open |

Utilization is standard-cell area over the area open to cells. The 55% of
the requirements is the figure at RTL freeze; the registered SRAM pins, a
change after freeze, took later placements to 60.6%, which the layout check
holds within 52% to 62% as a routability bound with its reason in
[doc/floorplan.rst](doc/floorplan.rst).

The level is flat, so its timing is the block's flat timing. SRAM paths,
power and IR drop rest on the macro's typical Liberty and are estimates.
Own checks beside the sign-off: the layout check, the clock check, the
hold-buffer share, the scan shift simulation, the four-state X check, the
flow gate, equivalence, and for the B-step the step comparison; each has a
bad-input target that must fail. Mutant 15 (a binding-stack entry clocked on
the other edge) survives, since no zero-delay run can see the half cycle.

## B-step

The B-step raises the hold uncertainty to 60 ps at both corners and cuts the
max transition to 0.8 ns on every net. It is a script on the routed A-step
database (`eco/bstep.tcl`, constraints appended from `eco/bstep.sdc`) that
may only resize, add buffers and delay cells, and move cells by at most 10
um, with at most 3,000 instances changed; `scripts/compare_steps.py` counts
the changes against the A-step's DEF and refuses any change to a macro, pin,
flop, clock-tree cell or special net. Its sign-off configuration is
`signoff/nru_b.toml` with its own limits file. The figures below are those
of release 1.1 (run R34); on this commit's corner layout the B-step is not
made (see Status). Beyond release 1.0's script, a driver that has no
room to grow gets its old drive back, and last mends by sizing alone, timed
on the sign-off's extraction, size down the loads of a net still over the
aimed slew and grow buffers that the ECO added on a path under a 30 ps setup
guard (`eco/closing.tcl`, run R33 in [runs/bstep_eco.rst](runs/bstep_eco.rst)).

| target (B-step) | limit | measured | run | state |
|---|---|---|---|---|
| instances changed | <= 3,000 | 75 added, 1 resized, 0 moved (sign-off's `eco_cells_changed`: 75) | R34 | met |
| largest move | <= 10 um | 0 um | R34 | met |
| setup, every mode and corner | >= 0 | +0.007 ns | R34 | met |
| hold with 60 ps, ss and ff | >= 0 | +0.031 ns | R34 | met |
| max transition, every net | <= 0.8 ns | 0 pins over | R34 | met |
| hold buffers, both steps | < 2% | 0.69% | R34 | met |
| equivalence to the A-step netlist | proved | pass | R34 | met |

The step comparison counts every instance that the ECO adds, the antenna
diode included, so it reads 75 added and 1 resized (76); the sign-off's goal
`eco_cells_changed` leaves the diode out and reads 74 added and 1 resized (75). Records:
[runs/r34_release_1_1.rst](runs/r34_release_1_1.rst), [runs/bstep_eco.rst](runs/bstep_eco.rst),
[runs/r15_final_signoff.rst](runs/r15_final_signoff.rst) and the runs table
[runs/runs.rst](runs/runs.rst), which also lists the releases.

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
| `make gds THREADS=8` | everything to the routed, filled and merged A-step GDS (about 37 minutes in R41) |
| `make bstep-gds THREADS=8` | the B-step ECO on the routed A-step and its GDS |
| `make views THREADS=8` | the hand-off views of both steps |
| `make pictures THREADS=8` | the two committed pictures in doc/ |
| `make port-groups` | each port group's worst setup slack at ss on the sign-off's parasitics |
| `make equivalence` | the last netlist against the RTL |
| `make scan-check` | the scan shift simulation of the final netlist |
| `make signoff` | every stage from a clean checkout, the whole sign-off and own checks of the A-step, then the B-step ECO, its sign-off and its checks |
| `bash .ci/run` | what CI runs: the A-step only, since with the B-step's ECO and checks it would take well over 30 minutes |

Build output goes to `build/`, which may be a link to a larger disk.
