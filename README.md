# Dalaman-NRU

Dalaman-NRU is the XML name interner and namespace resolver of a web-services
offload processor. Parse engines send name beats on three lanes; the block
folds each string into a 56-bit fingerprint, maps it to a dense 10-bit
identifier through a symbol table kept in two copies of four 512x32 SRAMs,
resolves namespace prefixes against a 32-entry binding stack per lane, and
returns a 28-bit result per string. New strings leave for the host through a
128-bit export buffer of four more SRAMs. It is one flat block in sky130
(sky130hd cells) at 108 MHz, of about 74,000 cells.

![layout](doc/layout.png)

The routed layout of run R04: the lane region to the west, the twelve SRAMs
to the east (drawn by `flow/image.tcl` from the final DEF).

## Status

Not signed off. The last whole run of the sign-off command (run R04, layout
built from commit 18d4f1f) ends in SIGNOFF FAIL with three checks failing, all
listed in [signoff/pending](signoff/pending) with their figures: setup at the
slow corner, slew and capacitance on a few ECO buffers, and one antenna net.
RTL freeze is declared at commit b9646ee: later RTL changes need a reason
from a report, a review or a failing test. The first such reason is already
known: run R04's setup miss asks for the table's re-read select to be
registered (see [runs/r04_closing_signoff.rst](runs/r04_closing_signoff.rst)).
At freeze the outline is 3,175.38 by 2,117.12 um (3:2, 6.72 mm2), which gives
56.5% on the area open to cells at placement.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup, func, ss_100C_1v60, 5% OCV, 280 ps | >= 0 | -0.730 ns (149 endpoints) | R04 | open |
| setup, func, tt / ff | >= 0 | +1.57 / +2.41 ns | R04 | met |
| hold, every mode and corner, 40 ps | >= 0 | +0.005 ns worst (ff) | R04 | met |
| shift and capture modes, 25 MHz | >= 0 | setup +2.32 ns, hold and removal met | R04 | met |
| throughput, workload | >= 98% | 99.98% | R04 bench | met |
| hit latency | <= 12 cycles | 11 | R04 bench | met |
| clock insertion delay, SRAM pins included | <= 4.5 ns | 6.88 ns ss, 2.53 ns ff (own check) | R04 | open |
| clock skew, SRAM pins included | <= 0.7 ns | 0.86 ns ss, 0.28 ns ff (own check) | R04 | open |
| max transition | <= 1.2 ns | 27 pins over at ss (worst 2.33 ns) | R04 | open |
| antenna | none | 1 net (ratio 626 of 400) | R04 | open |
| utilization on the open area | 55% | 56.5% at placement | R04 | met (+-3) |
| outline | 3:2, <= 7 mm2 | 3,175 x 2,117 um, 6.72 mm2 | R04 | met |
| signal layers | met1 to met4 | met1 to met4, met5 supply only | R04 | met |
| static IR drop, 5 mW a macro | <= 3% | 0.63% | R04 | met |
| hold buffers | < 2% of cell area | 1.15% | R04 | met |
| scan chains | <= 1,000 flops | 32 chains, longest 789, all flushed | R04 | met |
| cells | about 80,000 | 73,955 synthesized (three lanes, run R01) | R04 | met |
| DRC, LVS, router | clean | 0, pass, 0 | R04 | met |
| equivalence, routed netlist to RTL | proved | proved | R04 | met |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 98.4% branches; 28 of 30, 20 of 20 | R04 | met |

The level is flat, so its timing is the block's flat timing. SRAM paths,
power and IR drop rest on the macro's typical Liberty and are estimates.
Own checks that stand beside the sign-off: the layout check
(`scripts/check_layout.tcl`), the clock check (`scripts/check_clock.tcl`),
the hold-buffer share (`scripts/hold_share.py`), the scan shift simulation
(`make scan-check`), the four-state X check (`make -f tools/sim.mk
sim-xcheck`), the flow gate (`scripts/flow_gate.tcl`) and equivalence
(`make equivalence`). Each has a bad-input target that must fail.

Open beyond the table: the layout check's chain trace stops in one chain at
detailed placement although the scan simulation of the final netlist shifts
every chain; two mutants survive (a drain signal whose loss only moves the
sweep by three cycles, and a stack entry clocked on the other edge, which no
zero-delay run can see); the B-step ECO has not been started.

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
| `make gds THREADS=8` | everything to the routed, filled and merged GDS (about three minutes) |
| `make equivalence` | the last netlist against the RTL |
| `make scan-check` | the scan shift simulation of the final netlist |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the project's own checks |
| `bash .ci/run` | what CI runs |

Build output goes to `build/`, which may be a link to a larger disk.
