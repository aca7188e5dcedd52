# Dalaman-NRU: synthesis and layout through placement

include tools/tools.mk

TOP := nru
DESIGN ?= design.json
RTL_FILES ?= $(shell python3 scripts/design_files.py $(DESIGN))
# Top parameters for a trial, such as LANES=3
PARAMETERS ?=
BUILD ?= build/flow
VIEWS := $(BUILD)/views
SYNTH_DIR := $(BUILD)/synth
UNITS_DIR := $(BUILD)/units
LAYOUT := $(BUILD)/layout
NETLIST := $(SYNTH_DIR)/$(TOP).v

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef

CONSTRAINTS := constraints/nru.sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
SETTINGS := flow/settings.tcl flow/common.tcl $(NRU_TOOL_OPTIONS)
RUN := scripts/run_stage.sh
export NRU_VIEWS := $(VIEWS)
export NRU_BUILD := $(LAYOUT)
export NRU_NETLIST := $(NETLIST)

STAGES := floorplan macros pins taps grid scan_swap place scan_stitch repair detail cts grt drt fill eco
STAGE_NUMBERS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

.PHONY: pictures all sram-views synth synth-units layout reports check-layout test-check-layout early clean-layout $(STAGES) \
	mend-source mend-synth mend bench x-check gds final check-clock test-check-clock port-groups hold-share signoff-inputs scan-check test-scan-check
all: layout reports check-layout

# Run-time SRAM views
sram-views:
	@$(RUN) $(VIEWS)/views.stamp $(VIEWS)/views.log $(VIEWS)/$(SRAM).lef \
	  "python3 scripts/sram_views.py --lib $(SRAM_LIB) --lef $(SRAM_LEF) --out $(VIEWS)" \
	  scripts/sram_views.py $(SRAM_LIB) $(SRAM_LEF)

# Synthesis at the slow corner
synth: sram-views
	@$(RUN) $(SYNTH_DIR)/synth.stamp $(SYNTH_DIR)/synth.out $(NETLIST) \
	  "NRU_SYNTH_DIR=$(SYNTH_DIR) NRU_THREADS=$(THREADS) NRU_TOP=$(TOP) NRU_PARAMETERS='$(PARAMETERS)' NRU_RTL='$(RTL_FILES)' $(SYNTH_RUN)" \
	  $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) flow/settings.tcl $(VIEWS)/views.stamp

# Cell counts by unit, from a second synthesis that keeps every module
synth-units: sram-views
	@$(RUN) $(UNITS_DIR)/units.stamp $(UNITS_DIR)/synth.out $(UNITS_DIR)/units.txt \
	  "NRU_KEEP_MODULES=1 NRU_SYNTH_DIR=$(UNITS_DIR) NRU_THREADS=$(THREADS) NRU_TOP=$(TOP) NRU_PARAMETERS='$(PARAMETERS)' NRU_RTL='$(RTL_FILES)' $(SYNTH_RUN) && \
	   python3 scripts/unit_cells.py $(UNITS_DIR)/$(TOP).v $(TOP) 3 > $(UNITS_DIR)/units.txt" \
	  $(RTL_FILES) tools/synth.tcl scripts/unit_cells.py $(CONSTRAINTS) flow/settings.tcl $(VIEWS)/views.stamp

# The ECO extracts and checks antennas with the tools that sign-off runs, and fails on slew, load, fanout or antenna faults
# that its rounds leave and signoff/pending does not list, unless ECO_KEEP_FAULTS=1
ECO_KEEP_FAULTS ?= 0
eco_ENV = NRU_ECO_KEEP_FAULTS=$(ECO_KEEP_FAULTS) NRU_PENDING=signoff/pending NRU_ANTENNA_CHECK='$(VIEW_RUN) scripts/antenna_check.tcl' \
	NRU_EXTRACT_RUN='$(VIEW_RUN)'
eco_INPUTS = scripts/antenna_check.tcl scripts/extract_corners.tcl signoff/pending
cts_INPUTS = flow/trunk.tcl

# Layout stages, each rerun only when the content of its inputs changes
define stage_rule
$(1): $(if $(3),$(3),synth)
	@$$(RUN) $$(LAYOUT)/$(2)_$(1).stamp $$(LAYOUT)/$(2)_$(1).out $$(LAYOUT)/$(2)_$(1).odb \
	  "$$(strip $$($(1)_ENV) $$(PNR_RUN)) -log $$(LAYOUT)/$(2)_$(1).log flow/$(1).tcl" \
	  flow/$(1).tcl $$($(1)_INPUTS) $$(SETTINGS) $$(CONSTRAINTS) \
	  $(if $(3),$$(LAYOUT)/$(4)_$(3).stamp,$$(SYNTH_DIR)/synth.stamp)
endef
$(foreach index,$(STAGE_NUMBERS),$(eval $(call stage_rule,$(word $(index),$(STAGES)),$(index),$(if $(filter 1,$(index)),,$(word $(shell expr $(index) - 1),$(STAGES))),$(shell expr $(index) - 1))))

layout: detail

# Placement reports: picture, congestion map and channel wires
reports: detail
	@$(RUN) $(LAYOUT)/reports.stamp $(LAYOUT)/reports.out $(LAYOUT)/reports/channels_routed.txt \
	  "$(PNR_RUN) -log $(LAYOUT)/reports.log flow/report.tcl && \
	   python3 scripts/placement_maps.py $(LAYOUT)/reports/nets.txt $(LAYOUT)/reports && \
	   NRU_DEF=$(LAYOUT)/10_detail.def NRU_IMAGE=$(LAYOUT)/reports/layout.png $(VIEW_RUN) flow/image.tcl" \
	  flow/report.tcl flow/image.tcl scripts/placement_maps.py $(SETTINGS) $(LAYOUT)/10_detail.stamp
	@for stamp in $$(ls $(LAYOUT)/*_*.stamp | sort -V); do printf '%-16s %s\n' $$(basename $$stamp .stamp) "$$(sed -n 2p $$stamp)"; done > $(LAYOUT)/reports/stages.txt
	@grep -h '^stage' $$(ls $(LAYOUT)/*_*.out | sort -V) >> $(LAYOUT)/reports/stages.txt

# Floorplan and scan targets on the placed layout; CHECK_DEF=$(FINAL).def traces the chains of the last one
CHECK_DEF ?= $(LAYOUT)/10_detail.def
check-layout: detail
	NRU_DEF=$(CHECK_DEF) NRU_PLAN=$(LAYOUT)/plan.tcl $(VIEW_RUN) scripts/check_layout.tcl

# The check must fail on a layout that misses the targets, and its chain trace must see the open chain,
# the inverted link and the stray flop, and the wire on met5
BAD_LAYOUT_ITEMS := routing/layers scan/chains scan/coverage scan/ends utilisation
test-check-layout: detail
	@if NRU_DEF=tests/cases/check_layout_bad.def $(VIEW_RUN) scripts/check_layout.tcl > $(BUILD)/check_layout_bad.log 2>&1; then \
	  echo "check_layout passed a bad layout"; exit 1; fi
	@for item in $(BAD_LAYOUT_ITEMS); do \
	  grep -q "^FAIL  $$item:" $(BUILD)/check_layout_bad.log || { echo "check_layout: no failure of $$item on the bad layout"; exit 1; }; \
	done
	@grep -c '^FAIL' $(BUILD)/check_layout_bad.log | xargs -I{} echo "check_layout: bad layout refused with {} failures"
	@if NRU_STAGE=routed NRU_DEF=$(LAYOUT)/10_detail.def NRU_PLAN=$(LAYOUT)/plan.tcl $(VIEW_RUN) scripts/check_layout.tcl > $(BUILD)/check_layout_hub.log 2>&1; then \
	  echo "check_layout passed a routed layout with clk at the hub"; exit 1; fi
	@grep -q '^FAIL  pins/sides:.*clk' $(BUILD)/check_layout_hub.log || { echo "check_layout: no failure of clk's place on the routed rule"; exit 1; }
	@echo "check_layout: clk at the hub refused on the routed rule"

# Constraints and taps on the placed layout
early: detail mend-synth
	signoff run signoff/$(TOP).toml --early $(LAYOUT)/10_detail.def --out $(BUILD)/early

# Final layout: the ECO stage's database, its DEF and the merged GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
FINAL := $(LAYOUT)/final
MERGE_GDS = python3 scripts/merge_gds.py --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef \
	--gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
gds: mend
	@$(RUN) $(LAYOUT)/gds.stamp $(LAYOUT)/gds.out $(FINAL).gds \
	  "cp $(LAYOUT)/16_mend.odb $(FINAL).odb && cp $(LAYOUT)/16_mend.def $(FINAL).def && \
	   $(MERGE_GDS) --def $(FINAL).def --out $(FINAL).gds" \
	  scripts/merge_gds.py $(LAYOUT)/16_mend.stamp
final: gds

# The ring node's request drop, as a functional ECO on the routed layout. The RTL, bench and flow above stay as
# they were frozen, so that make rebuilds that layout; eco/mend.patch gives the same change to a copy of the
# RTL, bench and design description, which the sign-off and the own checks of the final layout read.
MEND := $(BUILD)/mend
MEND_SOURCE := $(MEND)/src
MEND_DESIGN := $(MEND_SOURCE)/design.json
MEND_NETLIST := $(MEND)/synth/$(TOP).v
mend-source:
	@$(RUN) $(MEND)/source.stamp $(MEND)/source.log $(MEND_DESIGN) \
	  "rm -rf $(MEND_SOURCE) && mkdir -p $(MEND_SOURCE) && cp -r rtl tb model design.json $(MEND_SOURCE) && \
	   patch -d $(MEND_SOURCE) -p1 --no-backup-if-mismatch < eco/mend.patch && \
	   sed -i -E 's#\"(rtl|tb|model)/#\"$(MEND_SOURCE)/\\1/#' $(MEND_DESIGN)" \
	  eco/mend.patch design.json $(RTL_FILES) $(wildcard tb/*.sv) model/nru_model.sv

mend-synth: sram-views mend-source
	@$(RUN) $(MEND)/synth/synth.stamp $(MEND)/synth/synth.out $(MEND_NETLIST) \
	  "NRU_SYNTH_DIR=$(MEND)/synth NRU_THREADS=$(THREADS) NRU_TOP=$(TOP) NRU_PARAMETERS='$(PARAMETERS)' \
	   NRU_RTL=\"\$$(python3 scripts/design_files.py $(MEND_DESIGN) | tr '\\n' ' ')\" $(SYNTH_RUN)" \
	  tools/synth.tcl $(CONSTRAINTS) flow/settings.tcl $(VIEWS)/views.stamp $(MEND)/source.stamp

mend: eco
	@$(RUN) $(LAYOUT)/16_mend.stamp $(LAYOUT)/16_mend.out $(LAYOUT)/16_mend.odb \
	  "$(PNR_RUN) -log $(LAYOUT)/16_mend.log eco/mend.tcl" \
	  eco/mend.tcl eco/mend.patch $(SETTINGS) $(CONSTRAINTS) $(LAYOUT)/15_eco.stamp

# Clock insertion delay and skew at both corners, SRAM clock pins included; CLOCK_SPEF names the
# parasitics folder of a sign-off run on the same layout
CLOCK_DEF ?= $(FINAL).def
CLOCK_SPEF ?=
export NRU_SPEF_DIR := $(CLOCK_SPEF)
check-clock:
	@status=0; for corner in slow typical fast; do \
	  NRU_CORNER=$$corner NRU_DEF=$(CLOCK_DEF) $(VIEW_RUN) scripts/check_clock.tcl > $(LAYOUT)/check_clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|check_clock)' $(LAYOUT)/check_clock_$$corner.log; \
	done; exit $$status

# Each port group's worst setup slack at ss on sign-off's parasitics
port-groups:
	NRU_CORNER=slow NRU_DEF=$(FINAL).def NRU_SPEF_DIR=build/signoff/$(TOP)/parasitics $(VIEW_RUN) scripts/port_groups.tcl

# The clock check must fail on a layout without a tree and on a tightened limit
test-check-clock: detail
	@if NRU_CORNER=slow NRU_DEF=$(LAYOUT)/10_detail.def $(VIEW_RUN) scripts/check_clock.tcl > $(BUILD)/check_clock_no_tree.log 2>&1; then \
	  echo "check_clock passed a layout without a clock tree"; exit 1; fi
	@grep -c FAIL $(BUILD)/check_clock_no_tree.log | xargs -I{} echo "check_clock: layout without a tree refused with {} failures"
	@if NRU_CORNER=fast NRU_LATENCY_LIMIT=0.5 NRU_SKEW_LIMIT=0.05 NRU_DEF=$(CLOCK_DEF) $(VIEW_RUN) scripts/check_clock.tcl > $(BUILD)/check_clock_tight.log 2>&1; then \
	  echo "check_clock passed a latency over a tightened limit"; exit 1; fi
	@grep -c FAIL $(BUILD)/check_clock_tight.log | xargs -I{} echo "check_clock: tightened limits refused with {} failures"
	@if NRU_CORNER=typical NRU_SLEW_LIMIT=0.05 NRU_DEF=$(CLOCK_DEF) $(VIEW_RUN) scripts/check_clock.tcl > $(BUILD)/check_clock_slew.log 2>&1; then \
	  echo "check_clock passed a clock-pin slew over a tightened limit"; exit 1; fi
	@grep -q '^FAIL  typical/clk/slew' $(BUILD)/check_clock_slew.log || { echo "check_clock: no slew failure on a tightened limit"; exit 1; }
	@echo "check_clock: clock-pin slew over a tightened limit refused"

# Hold buffers against the cell area
HOLD_DEF ?= $(FINAL).def
hold-share:
	python3 scripts/hold_share.py --def $(HOLD_DEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --limit 0.02

# Everything that signoff/$(TOP).toml names
signoff-inputs: synth gds
	@python3 scripts/power_sources.py --sources $(LAYOUT)/power_sources.toml --config signoff/$(TOP).toml
	@ls -l $(NETLIST) $(FINAL).def $(FINAL).gds

clean-layout:
	rm -rf $(LAYOUT)

# The last layout's netlist against the RTL
EQUIVALENCE := $(BUILD)/equivalence
equivalence: gds mend-source
	@mkdir -p $(EQUIVALENCE)
	NRU_DEF=$(FINAL).def NRU_OUT=$(EQUIVALENCE)/final.v $(VIEW_RUN) scripts/write_netlist.tcl > $(EQUIVALENCE)/netlist.log 2>&1
	THREADS=$(THREADS) NRU_VIEWS=$(VIEWS) NRU_DESIGN=$(MEND_DESIGN) $(EQUIV_RUN) $(EQUIVALENCE)/final.v $(EQUIVALENCE)/run

# The bench runs in the simulator, and the four-state X check, on the mended RTL and bench
MEND_SIM = $(MAKE) -f tools/sim.mk SIM_DIR=$(BUILD)/tb \
	SIM_RTL="$$(python3 scripts/design_files.py $(MEND_DESIGN) | tr '\n' ' ')" \
	SIM_BENCH="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(MEND_DESIGN))" \
	SIM_RUNS="$$(python3 -c 'import json, sys; print(" ".join(run.replace("+", "").replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(MEND_DESIGN))"
bench: mend-source
	$(MEND_SIM) sim
x-check: mend-source
	$(MEND_SIM) sim-xcheck

# Scan shift flush of the last layout's netlist; the layout is only read, never rebuilt here
include tools/scan.mk
SCAN_DEF ?= $(FINAL).def
SCAN_CHAINS ?= $(LAYOUT)/scan_chains.txt
SCAN_NETLIST := $(SCAN_DIR)/final.v
SCAN_LENGTHS := $(SCAN_DIR)/lengths.txt
SCAN_BAD := $(SCAN_DIR)/bad

$(SCAN_NETLIST): $(SCAN_DEF) scripts/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	NRU_DEF=$(SCAN_DEF) NRU_OUT=$@ $(VIEW_RUN) scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || \
	  (tail -5 $(SCAN_DIR)/netlist.log; rm -f $@; false)

$(SCAN_LENGTHS): $(SCAN_CHAINS) $(SCAN_NETLIST) tb/scan/chain_lengths.py
	python3 tb/scan/chain_lengths.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $@

# A run passes only on the bench's closing pass line, so a failed build, a crash or a time-out fails
scan-check: $(SCAN_NETLIST) $(SCAN_LENGTHS) $(SCAN_SRAM_MODEL)
	@start=$$(date +%s); \
	($(call scan_simulate,$(SCAN_NETLIST),$(SCAN_DIR),$(SCAN_LENGTHS))) > $(SCAN_DIR)/scan.log 2>&1; \
	grep -E '^(chain|scan check)' $(SCAN_DIR)/scan.log; \
	echo "scan check: $$(( $$(date +%s) - start )) s, log in $(SCAN_DIR)/scan.log"; \
	if ! grep -q '^scan check: pass' $(SCAN_DIR)/scan.log; then tail -5 $(SCAN_DIR)/scan.log; exit 1; fi

# The check must refuse a netlist with chain 12 one flop short and the middle of chain 31 open, and
# name exactly those two chains
test-scan-check: $(SCAN_NETLIST) $(SCAN_LENGTHS) $(SCAN_SRAM_MODEL)
	@mkdir -p $(SCAN_BAD)
	python3 tb/scan/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --bypass 12 --open 31 --out $(SCAN_BAD)/final.v
	@($(call scan_simulate,$(SCAN_BAD)/final.v,$(SCAN_BAD),$(SCAN_LENGTHS))) > $(SCAN_BAD)/scan.log 2>&1; \
	grep -E '^chain.*FAIL|^scan check' $(SCAN_BAD)/scan.log; \
	if grep -q '^scan check: pass' $(SCAN_BAD)/scan.log; then echo "scan check passed a broken netlist"; exit 1; fi; \
	failed="$$(grep '^chain.*FAIL' $(SCAN_BAD)/scan.log | awk '{printf "%s ", $$2}')"; \
	if [ "$$failed" != "12 31 " ]; then echo "scan check failed chains '$$failed', not 12 and 31"; exit 1; fi; \
	echo "scan check: broken netlist refused on chains 12 and 31"

# CI's gate on the last layout at both corners; a failing item passes only where signoff/pending lists it.
# The gate extracts and times as the sign-off does, so its slack, electrical and antenna items also pass
# under the sign-off's own rows for the same fault.
GATE_ALIASES := --also 'slack/setup/slow=$(TOP):slack:setup/func/ss_100C_1v60' \
	--also 'slack/hold/slow=$(TOP):slack:hold/func/ss_100C_1v60' \
	--also 'slack/setup/fast=$(TOP):slack:setup/func/ff_n40C_1v95' \
	--also 'slack/hold/fast=$(TOP):slack:hold/func/ff_n40C_1v95' \
	--also 'electrical/slew/*=$(TOP):electrical:slew/*' \
	--also 'electrical/capacitance/*=$(TOP):electrical:capacitance/*' \
	--also 'electrical/fanout/*=$(TOP):electrical:fanout/*' --also 'routing/antenna=$(TOP):antenna:nets'
flow-gate: gds
	@status=0; for corner in slow fast; do \
	  NRU_CORNER=$$corner NRU_ROUTED=1 NRU_DRC=$(LAYOUT)/reports/15_eco.drc.rpt NRU_DEF=$(FINAL).def \
	    $(VIEW_RUN) scripts/flow_gate.tcl > $(BUILD)/flow_gate_$$corner.log 2>&1 || status=1; \
	  python3 scripts/pending_gate.py --pending signoff/pending --items 10 $(GATE_ALIASES) $(BUILD)/flow_gate_$$corner.log || status=1; \
	done; exit $$status

# The gate must refuse a layout that misses: the placed layout has no wires, and the last layout breaks a
# slew limit tightened to 0.3 ns
test-flow-gate: gds
	@if NRU_CORNER=slow NRU_ROUTED=1 NRU_DRC=$(LAYOUT)/reports/15_eco.drc.rpt NRU_DEF=$(LAYOUT)/10_detail.def \
	    $(VIEW_RUN) scripts/flow_gate.tcl > $(BUILD)/flow_gate_bad.log 2>&1 && \
	  python3 scripts/pending_gate.py --pending signoff/pending --items 10 $(GATE_ALIASES) $(BUILD)/flow_gate_bad.log > /dev/null; then \
	  echo "flow gate passed a layout without wires"; exit 1; fi
	@grep -q '^FAIL  routing/unrouted:' $(BUILD)/flow_gate_bad.log || { echo "flow gate: no unrouted failure on a layout without wires"; exit 1; }
	@NRU_MAX_SLEW=0.3 NRU_CORNER=slow NRU_ROUTED=1 NRU_DRC=$(LAYOUT)/reports/15_eco.drc.rpt NRU_DEF=$(FINAL).def \
	    $(VIEW_RUN) scripts/flow_gate.tcl > $(BUILD)/flow_gate_slew.log 2>&1; \
	  grep -q '^FAIL  electrical/slew/slow:' $(BUILD)/flow_gate_slew.log || { echo "flow gate: no slew failure under a 0.3 ns limit"; exit 1; }
	@echo "flow gate: layout without wires and a tightened slew limit refused"

# Every level from a clean checkout to GDS, the whole sign-off and the project's own checks
# The whole sign-off of the A-step and every own check, then the B-step's ECO, its sign-off and its checks;
# each runs whatever the others gave, and the target fails if any failed. SIGNOFF_ARGS may add --record or
# --release.
SIGNOFF_ARGS ?=
signoff: gds mend-synth
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in check-layout-ci hold-share equivalence flow-gate scan-check; do \
	  $(MAKE) $$check THREADS=$(THREADS) || status=1; \
	done; \
	$(MAKE) check-clock CLOCK_SPEF=build/signoff/$(TOP)/parasitics THREADS=$(THREADS) || status=1; \
	$(MAKE) x-check || status=1; \
	$(MAKE) bstep-gds THREADS=$(THREADS) || status=1; \
	signoff run signoff/$(TOP)_b.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(TOP)_b || status=1; \
	for check in bstep-compare test-compare-steps bstep-equivalence bstep-hold-share; do \
	  $(MAKE) $$check THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# The committed pictures doc/layout.png and doc/clock_tree.png (clock wires alone), drawn from the final A-step DEF
pictures: gds
	NRU_DEF=$(FINAL).def NRU_IMAGE=doc/layout.png $(VIEW_RUN) flow/image.tcl > $(BUILD)/pictures.log 2>&1
	NRU_IMAGE_NETS=clock NRU_DEF=$(FINAL).def NRU_IMAGE=doc/clock_tree.png $(VIEW_RUN) flow/image.tcl >> $(BUILD)/pictures.log 2>&1

# CI's form of the layout check: a miss passes only where signoff/pending lists it
# The detailed placement and the final layout are both checked: the clock pin moves to the corner with the trunk.
check-layout-ci: gds
	@NRU_DEF=$(LAYOUT)/10_detail.def NRU_PLAN=$(LAYOUT)/plan.tcl $(VIEW_RUN) scripts/check_layout.tcl > $(BUILD)/check_layout.log 2>&1; \
	python3 scripts/pending_gate.py --pending signoff/pending --items 20 $(BUILD)/check_layout.log
	@NRU_STAGE=routed NRU_DEF=$(FINAL).def NRU_PLAN=$(LAYOUT)/plan.tcl $(VIEW_RUN) scripts/check_layout.tcl > $(BUILD)/check_layout_final.log 2>&1; \
	python3 scripts/pending_gate.py --pending signoff/pending --items 20 $(BUILD)/check_layout_final.log

include eco/bstep.mk
include handoff.mk
