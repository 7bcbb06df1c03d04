# ============================================================================
# views.mk
# Hand-off views of the finished chip
# ============================================================================

VIEWS_BUILD   = $(FLOW_BUILD)/views
VIEWS_WORK    = $(FLOW_BUILD)/views_work
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   = func shift

.PHONY: views

# ----------------------------------------------------------------------------
# Libraries of each corner
# ----------------------------------------------------------------------------

# Cells as in the flow, pads and SRAMs as at sign-off. The kit has no SRAM
# view at -40 C, so the fast corner takes the one at -55 C.
views_cells  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
views_pads   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
views_srams  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
views_macros = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

views_liberty = $(views_cells)/sg13g2_stdcell_$(1).lib $(views_pads)/sg13g2_io_$(2).lib views/bondpad_70x70.lib \
                $(foreach macro,$(views_macros),$(views_srams)/$(macro)_$(3).lib)

views_liberty_slow_1p08V_125C = $(call views_liberty,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
views_liberty_typ_1p20V_25C   = $(call views_liberty,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
views_liberty_fast_1p32V_m40C = $(call views_liberty,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views_layout = $(VIEWS_BUILD)/dufur_chip.spef $(VIEWS_BUILD)/dufur_chip.lef $(VIEWS_BUILD)/dufur_chip.v \
               $(VIEWS_MODES:%=$(VIEWS_BUILD)/dufur_chip_%.sdc)
views_timing = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_MODES:%=$(VIEWS_BUILD)/dufur_chip_%_$(corner).lib))

# A view that a session should have written and did not fails the target
views: $(VIEWS_BUILD)/dufur_chip.gds $(views_layout) $(views_timing)
	@for view in $^; do test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# The stamp rule of flow/flow.mk, with the inputs of each session
views_inputs_timing = $(FLOW_BUILD)/final/dufur_chip.odb $(VIEWS_BUILD)/dufur_chip.spef flow/views.tcl \
                      $(VIEWS_MODES:%=constraints/dufur_%.sdc)

flow_inputs_views                 = $(FLOW_BUILD)/final/dufur_chip.odb flow/views.tcl flow/corners.tcl $(FLOW_TCL) \
                                    constraints/dufur_shift.sdc $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
flow_inputs_views_slow_1p08V_125C = $(views_inputs_timing) $(views_liberty_slow_1p08V_125C)
flow_inputs_views_typ_1p20V_25C   = $(views_inputs_timing) $(views_liberty_typ_1p20V_25C)
flow_inputs_views_fast_1p32V_m40C = $(views_inputs_timing) $(views_liberty_fast_1p32V_m40C)

$(FLOW_BUILD)/stamps/views: $(FLOW_BUILD)/final/dufur_chip.odb
$(VIEWS_CORNERS:%=$(FLOW_BUILD)/stamps/views_%): $(VIEWS_BUILD)/dufur_chip.spef

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session for the layout views, then one for each corner
views_session = mkdir -p $(VIEWS_BUILD) $(VIEWS_WORK) && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_INPUT=$(FLOW_BUILD)/final/dufur_chip.odb VIEWS_CORNER=$(1) \
	VIEWS_LIBERTY="$(views_liberty_$(1))" $(PNR_RUN) flow/views.tcl $(call flow_log,$(VIEWS_WORK)/views$(1:%=_%).log)

$(views_layout) &: $(FLOW_BUILD)/stamps/views
	$(call views_session,)

$(VIEWS_BUILD)/dufur_chip_func_%.lib $(VIEWS_BUILD)/dufur_chip_shift_%.lib: $(FLOW_BUILD)/stamps/views_%
	$(call views_session,$*)

# The GDS is copied only when its content changes
$(VIEWS_BUILD)/dufur_chip.gds: $(FLOW_BUILD)/final/dufur_chip.gds
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
	@touch $@
