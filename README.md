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

The routed A-step layout of release 1.2 (commit 6b8ad20, run R47), with
`clk` at the southwest corner: the lane region to the west, the twelve SRAMs
to the east, each labelled by its role (drawn by `make pictures` with
`flow/image.tcl` from R47's final DEF, without supply wires).
[doc/clock_tree.png](doc/clock_tree.png) draws the clock wires alone, the
feed from the corner and the trunk included.

## Status

**Release 1.2 is commit 6b8ad20, signed off in both steps.** Run R47 was
`make signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean clone
([runs/r45_r47_ring_mend.rst](runs/r45_r47_ring_mend.rst)): SIGNOFF PASS nru
(31) and SIGNOFF PASS nru_b (31), every own check of both steps passing.
Its build started empty at 98af936; the commits up to 6b8ad20 change only
documents and the record of the new goal, which no stage reads, so every
stage stood as built when the sign-off ran there. `make views` was built on
the same build. [signoff/pending](signoff/pending) is empty.

Release 1.2 has `clk` at the southwest corner and the ring node's mend: a
register request that the core has not acknowledged is dropped while the
node's copy of `core_ready` is low, so no ring access survives a core reset
(row E1 of [doc/design_review.rst](doc/design_review.rst)). The mend is a
functional ECO on the frozen design:

- `rtl/`, `tb/`, `design.json` and the flow are the frozen design, and `make` rebuilds its routed layout; in R47 every stage up to the ECO read the same figures as in run R44.
- `eco/mend.patch` gives the change to the ring node, the bench run `reset_access` and its entry in the design description. `make mend-source` applies it to a copy in `build/flow/mend/src`, and `make mend-synth` synthesizes the copy.
- Stage `16_mend` (`eco/mend.tcl`) puts one `and2_1` before the request flop on the routed layout; the final layout of the A-step comes from it, and the B-step's ECO starts there.
- Sign-off, the equivalence check, `make bench` and the X check read the copy. The ten bench runs pass on it; `reset_access` fails on the frozen RTL in every trial.

A run of the whole flow on the mended RTL did not route (runs R45 and R46):
the changed netlist drew a placement whose global route overflowed at the
macro block's mouths, where the floorplan keeps no routing room in reserve.

| target | limit | release 1.2 (R47) | release 1.1 (R34) | state here |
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
| equivalence, routed netlist to RTL | proved | sign-off pass; own check proved against the patched copy | same, against `rtl/` | met |
| cells changed by the mend (own target) | <= 10 | 1 | n/a | met |
| B-step | signed off | SIGNOFF PASS | SIGNOFF PASS | met |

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
Weak points that the reviews left open (delay cells in front of SRAM leaves
checked for hold at ff alone, B-step rounds that keep a round that loses)
are rows M5, M7, M8 and M13 of
[doc/design_review.rst](doc/design_review.rst). The clock-gate copies'
enable nets are left to the tree stage's setup repair, which on R45's
netlist gave up at -13.5 ns; that stands until the flow is run on new RTL.
Also listed, not mended:

- The mend drops the request at most three `ring_clk` edges (120 ns) after `rst_n` falls, and the core leaves reset two `clk` edges after the 160 ns minimum, so the margin is about 40 ns; a shorter reset than the specification allows can still let a request through.
- The interface's rule for frames with fewer than four idle cycles between them was traced from the RTL; no bench run sends frames closer than 14 idle cycles.
- After a core reset the bench's ring monitor stops judging responses, so only `reset_access` checks the response byte across one, and `reset_sweep` still accepts either 0 or the written value after a cut write.

## B-step

The B-step raises the hold uncertainty to 60 ps at both corners and cuts the
max transition to 0.8 ns on every net. It is a script on the routed A-step
database, the mend included (`eco/bstep.tcl`, constraints appended from `eco/bstep.sdc`) that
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

| target (B-step) | limit | release 1.2 (R47) | release 1.1 (R34) | state |
|---|---|---|---|---|
| instances changed | <= 3,000 | 3 added, 3 resized, 2 moved (sign-off's `eco_cells_changed`: 6) | 75 added, 1 resized (75) | met |
| largest move | <= 10 um | 1.38 um | 0 um | met |
| setup, every mode and corner | >= 0 | +0.086 ns | +0.007 ns | met |
| hold with 60 ps, ss and ff | >= 0 | +0.030 ns | +0.031 ns | met |
| max transition, every net | <= 0.8 ns | 0 pins over | 0 pins over | met |
| hold buffers, both steps | < 2% | 0.88% | 0.69% | met |
| equivalence to the A-step netlist | proved | pass | pass | met |

The step comparison counts every instance that the ECO adds, the two antenna
diodes included (8); the sign-off's `eco_cells_changed` leaves them out (6).
On the mended A-step the B-step's ECO gave the same counts, largest move and
figures before and after as in run R44.

Records: [runs/r45_r47_ring_mend.rst](runs/r45_r47_ring_mend.rst),
[runs/r42_r44_corner_release.rst](runs/r42_r44_corner_release.rst),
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
| `make mend-source` | the patched copy of the RTL, bench and design description that the sign-off reads |
| `signoff run signoff/nru.toml --only lock,design,bench` | the testbench's ten runs under the sign-off, on the patched copy |
| `make bench` / `make x-check` | the same runs in Verilator, and in four states as the X check |
| `make all THREADS=8` | synthesis, layout through detailed placement, reports, layout check |
| `make gds THREADS=8` | everything to the routed, filled and merged A-step GDS, the mend included (19 minutes in R47) |
| `make bstep-gds THREADS=8` | the B-step ECO on the routed A-step and its GDS |
| `make views THREADS=8` | the hand-off views of both steps |
| `make pictures THREADS=8` | the two committed pictures in doc/ |
| `make port-groups` | each port group's worst setup slack at ss on the sign-off's parasitics |
| `make equivalence` | the last netlist against the patched copy of the RTL |
| `make scan-check` | the scan shift simulation of the final netlist |
| `make signoff` | every stage from a clean checkout, the whole sign-off and own checks of the A-step, then the B-step ECO, its sign-off and its checks |
| `bash .ci/run` | what CI runs: the A-step only, since with the B-step's ECO and checks it would take well over 30 minutes |

Build output goes to `build/`, which may be a link to a larger disk.
