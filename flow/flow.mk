# ============================================================================
# flow.mk
# Synthesis, floorplan, scan, power grid and placement stages
# ============================================================================

FLOW_BUILD ?= $(or $(BUILD),build)/flow
FLOW_SDC   ?= constraints/dufur_func.sdc

# RTL in the order of design.json, else the package first
FLOW_RTL   ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/dufur_pkg.sv $(filter-out rtl/dufur_pkg.sv,$(sort $(wildcard rtl/*.sv))))

FLOW_TCL   := flow/setup.tcl $(FLOW_SDC)

.PHONY: synth floorplan scan pdn place picture picture-routed check-floorplan flow-force

synth:     $(FLOW_BUILD)/synth/dufur_chip.v
floorplan: $(FLOW_BUILD)/floorplan/dufur_chip.odb
scan:      $(FLOW_BUILD)/scan/dufur_chip.odb
pdn:       $(FLOW_BUILD)/pdn/dufur_chip.odb
place:     $(FLOW_BUILD)/place/dufur_chip.odb

# A failed stage shows the end of its log
flow_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

flow-force:

ifeq ($(SPARE),)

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

flow_command_synth    = CORE_PERIOD=$(CORE_PERIOD) $(SYNTH_RUN)
flow_command_layout   = CORE_PERIOD=$(CORE_PERIOD) FLOW_GRADE=$(GRADE) $(PNR_RUN)

$(FLOW_BUILD)/stamps/%: flow-force
	@mkdir -p $(@D)
	@{ echo '$(if $(filter synth,$*),$(flow_command_synth),$(flow_command_layout))'; sha256sum $(flow_inputs_$*); } > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Stamps of the earlier stages must be current before a later one is judged
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/synth/dufur_chip.v
$(FLOW_BUILD)/stamps/scan:      $(FLOW_BUILD)/floorplan/dufur_chip.odb
$(FLOW_BUILD)/stamps/pdn:       $(FLOW_BUILD)/scan/dufur_chip.odb
$(FLOW_BUILD)/stamps/place:     $(FLOW_BUILD)/pdn/dufur_chip.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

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

endif

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The router writes no picture, so the open tool draws it from the DEF
PICTURE           ?= $(dir $(FLOW_BUILD))place.png
PICTURE_THUMBNAIL ?= runs/placed$(if $(GRADE),_$(GRADE)).png
PICTURE_RUN       ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

picture: $(FLOW_BUILD)/place/dufur_chip.def
	LAYOUT_DEF=$< LAYOUT_PICTURE=$(PICTURE) LAYOUT_THUMBNAIL=$(PICTURE_THUMBNAIL) \
		$(PICTURE_RUN) scripts/layout_picture.tcl $(call flow_log,$(FLOW_BUILD)/place/picture.log)

# The routed chip, for the README
PICTURE_ROUTED ?= runs/routed$(if $(GRADE),_$(GRADE))$(if $(SPARE),_spare).png

picture-routed: $(FLOW_BUILD)/final/dufur_chip.def
	LAYOUT_DEF=$< LAYOUT_ROUTED=$(PICTURE_ROUTED) $(if $(SPARE),LAYOUT_CLUSTERS='spare_c[0-9]+') \
		$(PICTURE_RUN) scripts/layout_picture.tcl $(call flow_log,$(FLOW_BUILD)/final/picture.log)

ifeq ($(SPARE),)

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

.PHONY: stitch cts route eco finish gds

stitch: $(FLOW_BUILD)/stitch/dufur_chip.odb
cts:    $(FLOW_BUILD)/cts/dufur_chip.odb
route:  $(FLOW_BUILD)/route/dufur_chip.odb
eco:    $(FLOW_BUILD)/eco/dufur_chip.odb
finish: $(FLOW_BUILD)/final/dufur_chip.odb
gds:    $(FLOW_BUILD)/final/dufur_chip.gds

flow_inputs_stitch = $(FLOW_BUILD)/place/dufur_chip.odb flow/stitch.tcl flow/grades.tcl $(FLOW_TCL)
flow_inputs_cts    = $(FLOW_BUILD)/stitch/dufur_chip.odb flow/cts.tcl flow/corners.tcl $(FLOW_TCL)
flow_inputs_route  = $(FLOW_BUILD)/cts/dufur_chip.odb flow/route.tcl flow/corners.tcl $(PNR_HOOKS) $(FLOW_TCL)
flow_inputs_eco    = $(FLOW_BUILD)/route/dufur_chip.odb flow/eco.tcl flow/grades.tcl flow/corners.tcl $(PNR_HOOKS) $(FLOW_TCL)
flow_inputs_finish = $(FLOW_BUILD)/eco/dufur_chip.odb flow/finish.tcl flow/corners.tcl $(PNR_HOOKS) $(FLOW_TCL)

$(FLOW_BUILD)/stamps/stitch: $(FLOW_BUILD)/place/dufur_chip.odb
$(FLOW_BUILD)/stamps/cts:    $(FLOW_BUILD)/stitch/dufur_chip.odb
$(FLOW_BUILD)/stamps/route:  $(FLOW_BUILD)/cts/dufur_chip.odb
$(FLOW_BUILD)/stamps/eco:    $(FLOW_BUILD)/route/dufur_chip.odb
$(FLOW_BUILD)/stamps/finish: $(FLOW_BUILD)/eco/dufur_chip.odb

$(FLOW_BUILD)/stitch/dufur_chip.odb: $(FLOW_BUILD)/stamps/stitch
	$(call flow_layout,stitch,$(FLOW_BUILD)/place/dufur_chip.odb)

$(FLOW_BUILD)/cts/dufur_chip.odb: $(FLOW_BUILD)/stamps/cts
	$(call flow_layout,cts,$(FLOW_BUILD)/stitch/dufur_chip.odb)

$(FLOW_BUILD)/route/dufur_chip.odb: $(FLOW_BUILD)/stamps/route
	$(call flow_layout,route,$(FLOW_BUILD)/cts/dufur_chip.odb)

# Last timing repair on extracted wires, on the routed database
$(FLOW_BUILD)/eco/dufur_chip.odb: $(FLOW_BUILD)/stamps/eco
	$(call flow_layout,eco,$(FLOW_BUILD)/route/dufur_chip.odb)

# The final stage writes into final/, where the sign-off configuration looks
$(FLOW_BUILD)/final/dufur_chip.odb: $(FLOW_BUILD)/stamps/finish
	mkdir -p $(FLOW_BUILD)/final && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_INPUT=$(FLOW_BUILD)/eco/dufur_chip.odb $(PNR_RUN) flow/finish.tcl \
		$(call flow_log,$(FLOW_BUILD)/final/finish.log)

else
include flow/spare.mk
endif

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The open layout tool merges the final DEF with the kit's cell, pad, bond
# pad and SRAM layouts, then adds the seal ring with the kit's script. Metal
# fill comes from flow/fill_metal.py, which aims every layer at a density
# between the kit's limits, since the kit's metal fill left the core windows
# of Metal2 to Metal5 short. Activ and GatPoly fill comes from
# flow/fill_activ.py, since the kit's step for them runs for over half an
# hour on a die of this size.
GDS_RUN      ?= klayout -zz
GDS_KIT_RUN  ?= PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GDS_SCRIPTS   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
GDS_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_SRAMS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_MACROS    = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
GDS_LEF       = $(GDS_PLATFORM)/lef/sg13g2_tech.lef $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef $(GDS_PLATFORM)/lef/sg13g2_io.lef \
                $(GDS_PLATFORM)/lef/bondpad_70x70.lef $(foreach macro,$(GDS_MACROS),$(GDS_SRAMS)/lef/$(macro).lef)
GDS_CELLS     = $(GDS_PLATFORM)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
                $(GDS_PLATFORM)/gds/bondpad_70x70.gds $(foreach macro,$(GDS_MACROS),$(GDS_SRAMS)/gds/$(macro).gds)
gds_comma     = ,
gds_list      = $(subst $() ,$(gds_comma),$(strip $(1)))

flow_inputs_gds  = $(FLOW_BUILD)/final/dufur_chip.def $(GDS_PLATFORM)/sg13g2.map flow/gds_merge.py flow/fill_metal.py flow/fill_activ.py
flow_command_gds = $(GDS_RUN) $(GDS_KIT_RUN) $(GDS_CELLS)

$(FLOW_BUILD)/stamps/gds: $(FLOW_BUILD)/final/dufur_chip.odb flow-force
	@mkdir -p $(@D)
	@{ echo '$(flow_command_gds)'; sha256sum $(flow_inputs_gds); } > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW_BUILD)/final/dufur_chip.def: $(FLOW_BUILD)/final/dufur_chip.odb

# The die side is read from the DEF, for the seal ring
$(FLOW_BUILD)/final/dufur_chip.gds: $(FLOW_BUILD)/stamps/gds
	$(GDS_RUN) -r flow/gds_merge.py -rd def_file=$(FLOW_BUILD)/final/dufur_chip.def \
		-rd lef_files=$(call gds_list,$(GDS_LEF)) -rd gds_files=$(call gds_list,$(GDS_CELLS)) \
		-rd map_file=$(GDS_PLATFORM)/sg13g2.map -rd top=dufur_chip -rd output=$(@D)/dufur_chip_merged.gds \
		$(call flow_log,$(@D)/gds_merge.log)
	side=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(FLOW_BUILD)/final/dufur_chip.def) && \
	$(GDS_KIT_RUN) -r $(GDS_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
		-rd input=$(@D)/dufur_chip_merged.gds -rd output=$(@D)/dufur_chip_sealed.gds \
		$(call flow_log,$(@D)/gds_seal.log)
	$(GDS_RUN) -r flow/fill_metal.py -rd input=$(@D)/dufur_chip_sealed.gds -rd output=$(@D)/dufur_chip_metal.gds -rd top=dufur_chip \
		$(call flow_log,$(@D)/gds_fill_metal.log)
	$(GDS_RUN) -r flow/fill_activ.py -rd input=$(@D)/dufur_chip_metal.gds -rd output=$@ -rd top=dufur_chip \
		$(call flow_log,$(@D)/gds_fill_activ.log)
