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

The routed A-step layout of commit 789fe8b (run R44), with `clk` at the
southwest corner: the lane region to the west, the twelve SRAMs to the east,
each labelled by its role (drawn by `make pictures` with `flow/image.tcl` from
R44's final DEF, without supply wires).
[doc/clock_tree.png](doc/clock_tree.png) draws the clock wires alone, the
feed from the corner and the trunk included.

## Status

**Release 1.1 is commit 154ae0e and stays the release.** Run R34 was
`make signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean clone of it
([runs/r34_release_1_1.rst](runs/r34_release_1_1.rst)): SIGNOFF PASS nru
(30) and SIGNOFF PASS nru_b (31), every own check passing, with `clk` at the
middle of the west edge.

**Commit 789fe8b has `clk` at the southwest corner and misses release 1.2 by
one record item.** Run R44 was the same clean release run of it
([runs/r42_r44_corner_release.rst](runs/r42_r44_corner_release.rst)), and
`make views` was built on the same build.

- A-step: **SIGNOFF PASS nru** (30 passed, `--release`): setup +0.087 ns at ss, hold +0.051 ns at ff, port-register skew 0.282 ns, clock-pin slew 123 ps at tt.
- Own checks of the A-step all pass: the clock check reads 4.108 ns of latency and 0.546 ns of skew at ss (R41: 0.705 ns), the layout check finds `clk` 17.3 um from the corner, equivalence is proved, hold buffers are 0.88%.
- B-step: the ECO left no pin over 0.8 ns (51 before) with 3 cells added, 3 resized and 2 moved by at most 1.38 um. Every check of **nru_b** passed but one: SIGNOFF FAIL on `record`, because `eco_cells_changed` fell from the recorded 75 (release 1.1's B-step) to 6. Setup is +0.086 ns and hold +0.030 ns with 60 ps of uncertainty. The B-step's own checks (step comparison and its bad input, equivalence to the A-step, hold-buffer share) pass.

The new count is written to `runs/signoff.csv` with `--record` on R44's
B-step in the commit after this run. A release run of that commit is still
to be made; until then the corner entry stays listed in
[signoff/pending](signoff/pending). Run R26's four failures at the corner
are closed at their causes (runs R35 to R44): registers stay beside their
leaves (clock-pin slew 123 ps), the port paths have later leaves and budgets
read on the wires (each port group in [doc/floorplan.rst](doc/floorplan.rst),
Clocks), delay cells keep the hold of what they capture and find room beside
their drivers, and the clock-gate copies are paired by the equivalence
check.

| target | limit | 789fe8b (R44) | release 1.1 (R34) | state here |
|---|---|---|---|---|
| setup, func, ss_100C_1v60 | >= 0 | +0.087 ns | +0.006 ns | met |
| hold, every mode and corner, 40 ps | >= 0 | +0.051 ns (ff) | +0.051 ns | met |
| throughput, workload | >= 98% | 99.98% | 99.98% | met |
| hit latency | <= 12 cycles | 12 | 12 | met |
| clock insertion delay, SRAM pins included | <= 4.5 ns | 4.108 ns ss, 1.607 ns ff (own check) | 3.742, 1.413 ns | met |
| clock skew, SRAM pins included | <= 0.7 ns | 0.546 ns ss, 0.257 ns ff (own check) | 0.495, 0.201 ns | met |
| clock entry | southwest corner | 17.3 um from the corner | middle of the west edge | met |
| port registers near the mean clock arrival | <= 0.5 ns | 0.282 ns | 0.240 ns | met |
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
| B-step | signed off | SIGNOFF FAIL on `record` alone (`eco_cells_changed` 6, recorded 75) | SIGNOFF PASS | open |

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
Weak points that the last review left open (delay cells in front of SRAM
leaves checked for hold at ff alone, B-step rounds that keep a round that
loses) are rows M5, M7, M8 and M13 of
[doc/design_review.rst](doc/design_review.rst).

## B-step

The B-step raises the hold uncertainty to 60 ps at both corners and cuts the
max transition to 0.8 ns on every net. It is a script on the routed A-step
database (`eco/bstep.tcl`, constraints appended from `eco/bstep.sdc`) that
may only resize, add buffers and delay cells, and move cells by at most 10
um, with at most 3,000 instances changed; `scripts/compare_steps.py` counts
the changes against the A-step's DEF and refuses any change to a macro, pin,
flop, clock-tree cell or special net. Its sign-off configuration is
`signoff/nru_b.toml` with its own limits file. It first routes long nets
over the aimed slew again on met2 to met4 and grows weak drivers where the
neighbours have room, then sizes down the loads of a net still over the
aimed slew (`eco/closing.tcl`), and then runs rounds of repair on the
sign-off's extraction, whose new nets are routed the short way. The router's
own routed repair is no longer used: on the corner layout its rounds sent
new nets round the macros and lost up to 1.1 ns of setup (run record
[runs/r42_r44_corner_release.rst](runs/r42_r44_corner_release.rst),
[tools/README.rst](tools/README.rst)).

| target (B-step) | limit | 789fe8b (R44) | release 1.1 (R34) | state |
|---|---|---|---|---|
| instances changed | <= 3,000 | 3 added, 3 resized, 2 moved (sign-off's `eco_cells_changed`: 6) | 75 added, 1 resized (75) | met |
| largest move | <= 10 um | 1.38 um | 0 um | met |
| setup, every mode and corner | >= 0 | +0.086 ns | +0.007 ns | met |
| hold with 60 ps, ss and ff | >= 0 | +0.030 ns | +0.031 ns | met |
| max transition, every net | <= 0.8 ns | 0 pins over | 0 pins over | met |
| hold buffers, both steps | < 2% | 0.88% | 0.69% | met |
| equivalence to the A-step netlist | proved | pass | pass | met |
| sign-off's record of `eco_cells_changed` | within 1.5 of the record | 6 against 75 | 75 | open |

The step comparison counts every instance that the ECO adds, the two antenna
diodes included (8); the sign-off's `eco_cells_changed` leaves them out (6).

Records: [runs/r42_r44_corner_release.rst](runs/r42_r44_corner_release.rst),
[runs/r34_release_1_1.rst](runs/r34_release_1_1.rst),
[runs/bstep_eco.rst](runs/bstep_eco.rst) and the runs table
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
| `make gds THREADS=8` | everything to the routed, filled and merged A-step GDS (about 37 minutes in R44) |
| `make bstep-gds THREADS=8` | the B-step ECO on the routed A-step and its GDS |
| `make views THREADS=8` | the hand-off views of both steps |
| `make pictures THREADS=8` | the two committed pictures in doc/ |
| `make port-groups` | each port group's worst setup slack at ss on the sign-off's parasitics |
| `make equivalence` | the last netlist against the RTL |
| `make scan-check` | the scan shift simulation of the final netlist |
| `make signoff` | every stage from a clean checkout, the whole sign-off and own checks of the A-step, then the B-step ECO, its sign-off and its checks |
| `bash .ci/run` | what CI runs: the A-step only, since with the B-step's ECO and checks it would take well over 30 minutes |

Build output goes to `build/`, which may be a link to a larger disk.
