# B-step: the industrial-temperature ECO on the routed A-step layout, its count and its checks

BSTEP := $(BUILD)/bstep
BSTEP_CONSTRAINTS := $(BSTEP)/constraints
BSTEP_LAYOUT := $(BSTEP)/layout
BSTEP_FINAL := $(BSTEP_LAYOUT)/final
MODES := func shift capture
SIGNOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: bstep bstep-constraints bstep-before bstep-gds bstep-timing bstep-compare test-compare-steps \
	bstep-hold-share bstep-equivalence test-bstep-equivalence

# Parasitics at the sign-off corners, then slack, slew and load in every mode, one corner a session:
# $(1) layout, $(2) folder, $(3) the layout's stamp, $(4) mode files, $(5) their stamp
define step_timing
	@$(RUN) $(2)/spef.stamp $(2)/extract.log $(2)/spef/ff_n40C_1v95.spef \
	  "NRU_LAYOUT=$(basename $(1)).def NRU_OUT=$(2)/spef $(VIEW_RUN) scripts/extract_corners.tcl" \
	  scripts/extract_corners.tcl flow/settings.tcl $(3)
	@$(RUN) $(2)/timing.stamp $(2)/timing.log $(2)/timing.txt \
	  "rm -f $(2)/timing.txt; for corner in $(SIGNOFF_CORNERS); do \
	     NRU_CORNER=\$$corner NRU_LAYOUT=$(1) NRU_SPEF_DIR=$(2)/spef NRU_SDC_DIR=$(4) $(PNR_RUN) scripts/step_timing.tcl \
	       > $(2)/timing_\$$corner.log 2>&1 || exit 1; \
	     grep -E '^(timing|electrical|latency)' $(2)/timing_\$$corner.log >> $(2)/timing.txt; done" \
	  scripts/step_timing.tcl flow/settings.tcl $(2)/spef.stamp $(5)
	@cat $(2)/timing.txt
endef

# The A-step's mode files with the B-step's own constraints appended. The mode files still read the shared
# constraints/nru.sdc from the project's root, as sign-off does.
bstep-constraints:
	@$(RUN) $(BSTEP)/constraints.stamp $(BSTEP)/constraints.log $(BSTEP_CONSTRAINTS)/func.sdc \
	  "rm -rf $(BSTEP_CONSTRAINTS) && cp -r constraints $(BSTEP_CONSTRAINTS) && \
	   for mode in $(MODES); do cat eco/bstep.sdc >> $(BSTEP_CONSTRAINTS)/\$$mode.sdc; done" \
	  $(CONSTRAINTS) eco/bstep.sdc

# The A-step layout under the B-step's constraints, and the older count on the slow and fast corners
bstep-before: gds bstep-constraints
	$(call step_timing,$(FINAL).odb,$(BSTEP)/before,$(LAYOUT)/gds.stamp,$(BSTEP_CONSTRAINTS),$(BSTEP)/constraints.stamp)
	@NRU_DEF=$(FINAL).def NRU_SPEF_DIR=$(BSTEP)/before/spef $(VIEW_RUN) scripts/bstep_counts.tcl > $(BSTEP)/before/bstep_counts.log 2>&1 || \
	  (tail -5 $(BSTEP)/before/bstep_counts.log; false)
	@grep '^bstep' $(BSTEP)/before/bstep_counts.log

# The ECO, with its count of changed instances and its largest move
bstep: gds bstep-constraints
	@$(RUN) $(BSTEP_LAYOUT)/eco.stamp $(BSTEP_LAYOUT)/eco.log $(BSTEP_FINAL).odb \
	  "NRU_ASTEP=$(FINAL).odb NRU_BSTEP=$(BSTEP_LAYOUT) NRU_BSTEP_CONSTRAINTS=$(BSTEP_CONSTRAINTS) NRU_EXTRACT_RUN='$(VIEW_RUN)' \
	   $(PNR_RUN) eco/bstep.tcl" \
	  eco/bstep.tcl eco/routes.tcl eco/closing.tcl eco/settings.tcl scripts/extract_corners.tcl $(SETTINGS) $(BSTEP)/constraints.stamp $(LAYOUT)/gds.stamp
	@cat $(BSTEP_LAYOUT)/reports/eco_count.txt

bstep-gds: bstep
	@$(RUN) $(BSTEP_LAYOUT)/gds.stamp $(BSTEP_LAYOUT)/gds.log $(BSTEP_FINAL).gds \
	  "$(MERGE_GDS) --def $(BSTEP_FINAL).def --out $(BSTEP_FINAL).gds" \
	  scripts/merge_gds.py $(BSTEP_LAYOUT)/eco.stamp

bstep-timing: bstep bstep-constraints
	$(call step_timing,$(BSTEP_FINAL).odb,$(BSTEP)/after,$(BSTEP_LAYOUT)/eco.stamp,$(BSTEP_CONSTRAINTS),$(BSTEP)/constraints.stamp)

# Count and frozen objects against the A-step's DEF
bstep-compare: bstep
	python3 scripts/compare_steps.py --before $(FINAL).def --after $(BSTEP_FINAL).def --liberty $(CELL_LIBERTY)

# The comparison must refuse a copy of the B-step's DEF with one fault of each kind
test-compare-steps: bstep
	@python3 tests/cases/doctor_step_def.py --def $(BSTEP_FINAL).def --liberty $(CELL_LIBERTY) --out $(BSTEP)/doctored.def
	@if python3 scripts/compare_steps.py --before $(FINAL).def --after $(BSTEP)/doctored.def --liberty $(CELL_LIBERTY) \
	    > $(BSTEP)/doctored.log 2>&1; then echo "compare_steps passed a doctored layout"; exit 1; fi
	@grep '^FAIL' $(BSTEP)/doctored.log
	@for kind in count move macro register "clock tree" pins supply; do \
	  grep -q "^FAIL  $$kind:" $(BSTEP)/doctored.log || { echo "compare_steps missed the $$kind fault"; exit 1; }; done
	@echo "compare_steps: doctored layout refused, every kind of fault found"

bstep-hold-share: bstep
	python3 scripts/hold_share.py --def $(BSTEP_FINAL).def --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --limit 0.02

# The B-step's routed netlist against the A-step's
BSTEP_EQUIVALENCE := $(BSTEP)/equivalence
bstep-equivalence: bstep
	@mkdir -p $(BSTEP_EQUIVALENCE)
	NRU_DEF=$(FINAL).def NRU_OUT=$(BSTEP_EQUIVALENCE)/a_step.v $(VIEW_RUN) scripts/write_netlist.tcl > $(BSTEP_EQUIVALENCE)/a_step.log 2>&1
	NRU_DEF=$(BSTEP_FINAL).def NRU_OUT=$(BSTEP_EQUIVALENCE)/b_step.v $(VIEW_RUN) scripts/write_netlist.tcl > $(BSTEP_EQUIVALENCE)/b_step.log 2>&1
	THREADS=$(THREADS) NRU_VIEWS=$(VIEWS) $(EQUIV_STEPS_RUN) $(BSTEP_EQUIVALENCE)/a_step.v $(BSTEP_EQUIVALENCE)/b_step.v $(BSTEP_EQUIVALENCE)/run

# The proof must fail on a B-step netlist in which one AND gate has become an OR gate
test-bstep-equivalence: bstep-equivalence
	@sed '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $(BSTEP_EQUIVALENCE)/b_step.v > $(BSTEP_EQUIVALENCE)/b_step_bad.v
	@if cmp -s $(BSTEP_EQUIVALENCE)/b_step.v $(BSTEP_EQUIVALENCE)/b_step_bad.v; then echo "no AND gate to change"; exit 1; fi
	@if THREADS=$(THREADS) NRU_VIEWS=$(VIEWS) $(EQUIV_STEPS_RUN) $(BSTEP_EQUIVALENCE)/a_step.v $(BSTEP_EQUIVALENCE)/b_step_bad.v \
	    $(BSTEP_EQUIVALENCE)/bad > $(BSTEP_EQUIVALENCE)/bad.log 2>&1; then \
	  echo "equivalence of the steps passed a changed netlist"; exit 1; fi
	@tail -2 $(BSTEP_EQUIVALENCE)/bad.log
	@echo "equivalence of the steps: changed netlist refused"
