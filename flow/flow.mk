# ============================================================================
# flow.mk
# Synthesis, floorplan, scan, power grid and placement stages
# ============================================================================

FLOW_BUILD ?= $(or $(BUILD),build)/flow
FLOW_SDC   ?= constraints/dufur_func.sdc

# RTL in the order of design.json, else the package first
FLOW_RTL   ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/dufur_pkg.sv $(filter-out rtl/dufur_pkg.sv,$(sort $(wildcard rtl/*.sv))))

FLOW_TCL   := flow/setup.tcl $(FLOW_SDC)

.PHONY: synth floorplan scan pdn place picture check-floorplan flow-force

synth:     $(FLOW_BUILD)/synth/dufur_chip.v
floorplan: $(FLOW_BUILD)/floorplan/dufur_chip.odb
scan:      $(FLOW_BUILD)/scan/dufur_chip.odb
pdn:       $(FLOW_BUILD)/pdn/dufur_chip.odb
place:     $(FLOW_BUILD)/place/dufur_chip.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the checksums of its inputs and its command, and is
# rewritten only when they change. Stages depend on stamps, not on their
# inputs, so a stage is redone when an input's content changes, never for a
# new date alone.
flow_inputs_synth     = $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
flow_inputs_floorplan = $(FLOW_BUILD)/synth/dufur_chip.v flow/floorplan.tcl $(FLOW_TCL)
flow_inputs_scan      = $(FLOW_BUILD)/floorplan/dufur_chip.odb flow/scan.tcl $(FLOW_TCL)
flow_inputs_pdn       = $(FLOW_BUILD)/scan/dufur_chip.odb flow/pdn.tcl $(FLOW_TCL)
flow_inputs_place     = $(FLOW_BUILD)/pdn/dufur_chip.odb flow/place.tcl $(FLOW_TCL)

flow_command_synth    = $(SYNTH_RUN)
flow_command_layout   = $(PNR_RUN)

$(FLOW_BUILD)/stamps/%: flow-force
	@mkdir -p $(@D)
	@{ echo '$(if $(filter synth,$*),$(flow_command_synth),$(flow_command_layout))'; sha256sum $(flow_inputs_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stamps of the earlier stages must be current before a later one is judged
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/synth/dufur_chip.v
$(FLOW_BUILD)/stamps/scan:      $(FLOW_BUILD)/floorplan/dufur_chip.odb
$(FLOW_BUILD)/stamps/pdn:       $(FLOW_BUILD)/scan/dufur_chip.odb
$(FLOW_BUILD)/stamps/place:     $(FLOW_BUILD)/pdn/dufur_chip.odb

flow-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A failed stage shows the end of its log
flow_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

$(FLOW_BUILD)/synth/dufur_chip.v: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(FLOW_SDC) $(FLOW_RTL) $(call flow_log,$(@D)/synth.log)

# Each layout stage reads the database of the one before
flow_layout = mkdir -p $(FLOW_BUILD)/$(1) && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_INPUT=$(2) $(PNR_RUN) flow/$(1).tcl $(call flow_log,$(FLOW_BUILD)/$(1)/$(1).log)

$(FLOW_BUILD)/floorplan/dufur_chip.odb: $(FLOW_BUILD)/stamps/floorplan
	$(call flow_layout,floorplan,$(FLOW_BUILD)/synth/dufur_chip.v)

$(FLOW_BUILD)/scan/dufur_chip.odb: $(FLOW_BUILD)/stamps/scan
	$(call flow_layout,scan,$(FLOW_BUILD)/floorplan/dufur_chip.odb)

$(FLOW_BUILD)/pdn/dufur_chip.odb: $(FLOW_BUILD)/stamps/pdn
	$(call flow_layout,pdn,$(FLOW_BUILD)/scan/dufur_chip.odb)

$(FLOW_BUILD)/place/dufur_chip.odb: $(FLOW_BUILD)/stamps/place
	$(call flow_layout,place,$(FLOW_BUILD)/pdn/dufur_chip.odb)

$(FLOW_BUILD)/place/dufur_chip.def: $(FLOW_BUILD)/place/dufur_chip.odb

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_BUILD)/place/dufur_chip.odb
	python3 scripts/check_floorplan.py --start $(FLOW_BUILD)/pdn/dufur_chip.def --placed $(FLOW_BUILD)/place/dufur_chip.def

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The router writes no picture, so the open tool draws it from the DEF
PICTURE           ?= $(dir $(FLOW_BUILD))place.png
PICTURE_THUMBNAIL ?= runs/placed.png
PICTURE_RUN       ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

picture: $(FLOW_BUILD)/place/dufur_chip.def
	LAYOUT_DEF=$< LAYOUT_PICTURE=$(PICTURE) LAYOUT_THUMBNAIL=$(PICTURE_THUMBNAIL) \
		$(PICTURE_RUN) scripts/layout_picture.tcl $(call flow_log,$(FLOW_BUILD)/place/picture.log)
