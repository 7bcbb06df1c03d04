# ============================================================================
# spare.mk
# Spare cell ECO on a grade's final layout
# ============================================================================

# The grade's own final layout, which its level's rules make
SPARE_BASE    ?= build$(if $(GRADE),/grade_$(GRADE))/flow
spare_build   := $(patsubst %/flow,%,$(SPARE_BASE))
SPARE_ROUNDS  ?= 12
spare_command  = CORE_PERIOD=$(CORE_PERIOD) FLOW_GRADE=$(GRADE) $(PNR_RUN) rounds $(SPARE_ROUNDS)

.PHONY: spare-base spare finish gds check-floorplan spare-figures

spare:  $(FLOW_BUILD)/final/dufur_chip.odb
finish: $(FLOW_BUILD)/final/dufur_chip.odb
gds:    $(FLOW_BUILD)/final/dufur_chip.gds

spare-base:
	$(MAKE) gds GRADE=$(GRADE) SPARE= BUILD=$(spare_build) FLOW_BUILD=$(SPARE_BASE)

# ----------------------------------------------------------------------------
# Files of the grade that the spare level shares
# ----------------------------------------------------------------------------

# Copies, renewed only when their content changes
$(FLOW_BUILD)/synth/dufur_chip.v $(FLOW_BUILD)/stitch/scan_chains.txt: $(FLOW_BUILD)/%: spare-base
	@mkdir -p $(@D)
	@cmp -s $(SPARE_BASE)/$* $@ || cp $(SPARE_BASE)/$* $@

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

spare_inputs_eco    = $(SPARE_BASE)/final/dufur_chip.odb flow/spare.tcl flow/spare_route.tcl flow/spare_splice.py \
                      flow/spare_eco.sh $(PNR_HOOKS) $(FLOW_TCL)
spare_inputs_finish = $(FLOW_BUILD)/spare/spliced.def flow/finish.tcl flow/corners.tcl $(PNR_HOOKS) $(FLOW_TCL)

$(FLOW_BUILD)/stamps/eco: spare-base flow-force
	@mkdir -p $(@D)
	@{ echo '$(spare_command)'; sha256sum $(spare_inputs_eco); } > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW_BUILD)/stamps/finish: $(FLOW_BUILD)/spare/spliced.def flow-force
	@mkdir -p $(@D)
	@{ echo '$(spare_command)'; sha256sum $(spare_inputs_finish); } > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Placement tries, routing of the spares' nets alone and the splice
$(FLOW_BUILD)/spare/spliced.def: $(FLOW_BUILD)/stamps/eco
	mkdir -p $(FLOW_BUILD)/spare && \
	FLOW_BUILD=$(FLOW_BUILD) SPARE_START=$(SPARE_BASE)/final/dufur_chip.odb SPARE_ROUNDS=$(SPARE_ROUNDS) \
	    PNR_RUN="$(PNR_RUN)" flow/spare_eco.sh $(call flow_log,$(FLOW_BUILD)/spare/eco.log)

# The final stage as for the grades, which writes into final/, beside the
# grade's synthesis netlist and chain list for the checks
$(FLOW_BUILD)/final/dufur_chip.odb: $(FLOW_BUILD)/stamps/finish | $(FLOW_BUILD)/synth/dufur_chip.v $(FLOW_BUILD)/stitch/scan_chains.txt
	mkdir -p $(FLOW_BUILD)/final && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_INPUT=$(FLOW_BUILD)/spare/spliced.def $(PNR_RUN) flow/finish.tcl \
		$(call flow_log,$(FLOW_BUILD)/final/finish.log)

$(FLOW_BUILD)/final/dufur_chip.def: $(FLOW_BUILD)/final/dufur_chip.odb

# ----------------------------------------------------------------------------
# Checks of the spare layout
# ----------------------------------------------------------------------------

# The start utilization is the grade's, and the clusters' keep-outs are
# judged on the final layout
check-floorplan: $(FLOW_BUILD)/final/dufur_chip.odb
	python3 scripts/check_floorplan.py --start $(SPARE_BASE)/pdn/dufur_chip.def --placed $(FLOW_BUILD)/final/dufur_chip.def

SPARE_LEF = $(GDS_PLATFORM)/lef/sg13g2_tech.lef $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef $(GDS_PLATFORM)/lef/sg13g2_io.lef \
            $(GDS_PLATFORM)/lef/bondpad_70x70.lef $(foreach macro,$(GDS_MACROS),$(GDS_SRAMS)/lef/$(macro).lef)

# Locked neighbours and the Metal1 keep-outs spread a cluster over the free
# gaps near its point, up to about 100 um, against a grid of 171 um
SPARE_SPAN = 120

spare-figures: $(FLOW_BUILD)/final/dufur_chip.odb
	python3 scripts/spare_figures.py $(FLOW_BUILD)/final/dufur_chip.def --start $(SPARE_BASE)/final/dufur_chip.def \
	    --max-cluster-span $(SPARE_SPAN) --lef $(SPARE_LEF)
