# Hand-off views of both steps for chip integration: GDS, LEF abstract, Liberty at each corner, routed netlists,
# SPEF at each corner and the SDC of each mode. They are built into $(BUILD)/handoff and never committed.

HANDOFF := $(BUILD)/handoff

.PHONY: views views-a views-b

views: views-a views-b

# Views of one step: $(1) folder, $(2) database, $(3) GDS, $(4) its stamp, $(5) mode files, $(6) their stamp
define handoff_views
	@$(RUN) $(1)/gds.stamp $(1)/gds.log $(1)/gds/nru.gds \
	  "mkdir -p $(1)/gds && cp $(3) $(1)/gds/nru.gds" $(4)
	@$(RUN) $(1)/spef.stamp $(1)/extract.log $(1)/spef/ff_n40C_1v95.spef \
	  "NRU_LAYOUT=$(basename $(2)).def NRU_OUT=$(1)/spef $(VIEW_RUN) scripts/extract_corners.tcl" \
	  scripts/extract_corners.tcl flow/settings.tcl $(4)
	@$(RUN) $(1)/abstract.stamp $(1)/abstract.log $(1)/lef/nru.lef \
	  "NRU_LAYOUT=$(2) NRU_SDC_DIR=$(5) NRU_SPEF=$(1)/spef/ss_100C_1v60.spef NRU_OUT=$(1) $(PNR_RUN) scripts/write_abstract.tcl" \
	  scripts/write_abstract.tcl flow/settings.tcl $(CONSTRAINTS) $(1)/spef.stamp $(6)
	@$(RUN) $(1)/liberty_constraints.stamp $(1)/liberty_constraints.log $(1)/liberty_constraints/func.sdc \
	  "rm -rf $(1)/liberty_constraints && mkdir -p $(1)/liberty_constraints && \
	   grep -v set_driving_cell constraints/nru.sdc > $(1)/liberty_constraints/nru.sdc && \
	   sed 's#^source constraints/nru.sdc#source $(1)/liberty_constraints/nru.sdc#' $(5)/func.sdc > $(1)/liberty_constraints/func.sdc && \
	   grep -q '^source $(1)/liberty_constraints/nru.sdc' $(1)/liberty_constraints/func.sdc" \
	  $(CONSTRAINTS) $(6)
	@$(RUN) $(1)/liberty.stamp $(1)/liberty.log $(1)/lib/nru_ff_n40C_1v95.lib \
	  "mkdir -p $(1)/lib && for corner in $(SIGNOFF_CORNERS); do \
	     NRU_LAYOUT=$(2) NRU_CORNER=\$$corner NRU_SDC_DIR=$(1)/liberty_constraints NRU_SPEF=$(1)/spef/\$$corner.spef \
	     NRU_OUT=$(1)/lib/nru_\$$corner.lib $(PNR_RUN) scripts/write_liberty.tcl || exit 1; done" \
	  scripts/write_liberty.tcl flow/settings.tcl $(1)/spef.stamp $(1)/liberty_constraints.stamp
	@find $(1)/gds $(1)/lef $(1)/lib $(1)/netlist $(1)/spef $(1)/sdc -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'
endef

views-a: gds
	$(call handoff_views,$(HANDOFF)/a-step,$(FINAL).odb,$(FINAL).gds,$(LAYOUT)/gds.stamp,constraints,$(LAYOUT)/gds.stamp)

views-b: bstep-gds bstep-constraints
	$(call handoff_views,$(HANDOFF)/b-step,$(BSTEP_FINAL).odb,$(BSTEP_FINAL).gds,$(BSTEP_LAYOUT)/gds.stamp,$(BSTEP_CONSTRAINTS),$(BSTEP)/constraints.stamp)
