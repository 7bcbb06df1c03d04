# ============================================================================
# views.mk
# Hand-off views of the finished chip
# ============================================================================

# The default layout is brought up to date by the flow first. Any other
# folder, for instance an absolute path to a finished run, is read as it
# stands.
VIEWS_LAYOUT  ?= $(FLOW_BUILD)/final
VIEWS_BUILD   ?= $(FLOW_BUILD)/views
VIEWS_WORK    ?= $(FLOW_BUILD)/views_work
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    = func shift

.PHONY: views views-check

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

# Capacitance of each corner against the nominal extraction, as the
# sign-off's timing scales it
views_scale_slow_1p08V_125C = 1.12
views_scale_typ_1p20V_25C   = 1
views_scale_fast_1p32V_m40C = 0.88

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views_layout = $(VIEWS_BUILD)/dufur_chip.lef $(VIEWS_BUILD)/dufur_chip.v \
               $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/dufur_chip_%.spef) $(VIEWS_MODES:%=$(VIEWS_BUILD)/dufur_chip_%.sdc)
views_timing = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_MODES:%=$(VIEWS_BUILD)/dufur_chip_%_$(corner).lib))

# A view that a session should have written and did not fails the target
views: $(VIEWS_BUILD)/dufur_chip.gds $(views_layout) $(views_timing)
	@for view in $^; do test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# As the stamps of flow/flow.mk, but kept with the views, so that a layout
# folder outside the flow is never written
views_inputs_layout = $(VIEWS_LAYOUT)/dufur_chip.odb flow/views.tcl flow/setup.tcl flow/corners.tcl \
                      $(VIEWS_MODES:%=constraints/dufur_%.sdc) $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
views_inputs_corner = $(VIEWS_LAYOUT)/dufur_chip.odb $(VIEWS_BUILD)/dufur_chip_$(1).spef flow/views.tcl \
                      $(VIEWS_MODES:%=constraints/dufur_%.sdc) $(views_liberty_$(1))

$(VIEWS_WORK)/stamps/%: flow-force
	@mkdir -p $(@D)
	@{ echo '$(PNR_RUN) $(foreach corner,$(VIEWS_CORNERS),$(views_scale_$(corner)))'; \
	   sha256sum $(if $(filter layout,$*),$(views_inputs_layout),$(call views_inputs_corner,$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_WORK)/stamps/layout: $(VIEWS_LAYOUT)/dufur_chip.odb
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/stamps/%): $(VIEWS_WORK)/stamps/%: $(VIEWS_BUILD)/dufur_chip_%.spef

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session for the layout views, then one for each corner
views_session = mkdir -p $(VIEWS_BUILD) $(VIEWS_WORK) && \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_INPUT=$(VIEWS_LAYOUT)/dufur_chip.odb VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_CORNER=$(1) VIEWS_LIBERTY="$(views_liberty_$(1))" \
	VIEWS_SPEF_SCALES="$(foreach corner,$(VIEWS_CORNERS),$(corner) $(views_scale_$(corner)))" \
	$(PNR_RUN) flow/views.tcl $(call flow_log,$(VIEWS_WORK)/views$(1:%=_%).log)

$(views_layout) &: $(VIEWS_WORK)/stamps/layout
	$(call views_session,)

$(VIEWS_BUILD)/dufur_chip_func_%.lib $(VIEWS_BUILD)/dufur_chip_shift_%.lib: $(VIEWS_WORK)/stamps/%
	$(call views_session,$*)

# The GDS is copied only when its content changes
$(VIEWS_BUILD)/dufur_chip.gds: $(VIEWS_LAYOUT)/dufur_chip.gds
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
	@touch $@

# ----------------------------------------------------------------------------
# Agreement with the sign-off
# ----------------------------------------------------------------------------

# The views as they stand in VIEWS_BUILD are timed afresh in one session for
# each mode and corner: the netlist with its SPEF, SDC and the kit's Liberty
# against the sign-off run of the same layout (the newest report whose inputs
# hold the layout's DEF), then the timing model on a board of its own
# against the netlist, port by port.
VIEWS_CHECK_RUN       ?= sta -no_init -no_splash -exit
VIEWS_SIGNOFF         ?= $(firstword $(shell sum=$$(sha256sum < $(VIEWS_LAYOUT)/dufur_chip.def | cut -c1-64) && \
                         ls -t $(or $(BUILD),build)/signoff/*/report.json 2>/dev/null | \
                         xargs -r grep -l -e '"setup_slack_func_' | xargs -r grep -l -e "$$sum"))
# Setup agrees within 2% of the grade's core period
VIEWS_SETUP_TOLERANCE ?= $(shell awk 'BEGIN { printf "%.3f", 0.02 * $(or $(CORE_PERIOD),7.272) }')
VIEWS_HOLD_TOLERANCE  ?= 0.020
VIEWS_ARC_SHARE       ?= 0.02

views_check  = $(VIEWS_WORK)/check
views_pairs  = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(mode)_%))
views_mode   = $(firstword $(subst _, ,$(1)))
views_corner = $(patsubst $(call views_mode,$(1))_%,%,$(1))

views_agree = mkdir -p $(views_check) && \
	AGREE_PART=$(1) AGREE_MODE=$(call views_mode,$(2)) AGREE_CORNER=$(call views_corner,$(2)) \
	AGREE_LIBERTY="$(views_liberty_$(call views_corner,$(2)))" AGREE_VIEWS=$(VIEWS_BUILD) AGREE_OUT=$(views_check) \
	AGREE_SIGNOFF=$(VIEWS_SIGNOFF) AGREE_SETUP_NS=$(VIEWS_SETUP_TOLERANCE) AGREE_HOLD_NS=$(VIEWS_HOLD_TOLERANCE) \
	AGREE_ARC_SHARE=$(VIEWS_ARC_SHARE) $(VIEWS_CHECK_RUN) scripts/views_agree.tcl > $(views_check)/$(1)_$(2).log 2>&1 || \
	{ grep -h -e '^FAIL' -e '^Error' $(views_check)/$(1)_$(2).log || tail -n 20 $(views_check)/$(1)_$(2).log; exit 1; }

# The flat results feed the model sessions and the summary
.SECONDARY: $(views_pairs:%=$(views_check)/flat_%.txt)

# With views among the goals, the checks wait for it
ifneq ($(filter views,$(MAKECMDGOALS)),)
$(views_pairs:%=$(views_check)/flat_%.txt): | views
endif

$(views_check)/flat_%.txt: flow-force
	@test -n "$(VIEWS_SIGNOFF)" || { echo "views-check: no sign-off report of $(VIEWS_LAYOUT)/dufur_chip.def"; exit 1; }
	@rm -f $@
	$(call views_agree,flat,$*)

$(views_check)/model_%.txt: $(views_check)/flat_%.txt
	@rm -f $@
	$(call views_agree,model,$*)

views-check: $(views_pairs:%=$(views_check)/model_%.txt)
	@echo "views-check: $(VIEWS_BUILD) against $(VIEWS_SIGNOFF)"
	@cat $(views_pairs:%=$(views_check)/margins_%.txt)
	@cat $(views_pairs:%=$(views_check)/flat_%.txt)
	@awk '{ key = $$1 " of " $$2; if (!(key in views) || $$5 < views[key]) views[key] = $$5; \
	        if (!(key in signoff) || $$7 < signoff[key]) signoff[key] = $$7 } \
	      END { for (key in views) printf "worst %s: views %+.4f ns, sign-off %+.4f ns\n", key, views[key], signoff[key] }' \
	    $(views_pairs:%=$(views_check)/flat_%.txt) | sort
	@awk '$$11 == "limit" { share = ($$10 < 0 ? -$$10 : $$10) / $$12; if (share >= most) { most = share; line = $$0 } } \
	      END { printf "closest to its limit (%.0f%%): %s\n", 100 * most, line }' \
	    $(views_pairs:%=$(views_check)/model_%.txt)

# ----------------------------------------------------------------------------
# Pinout
# ----------------------------------------------------------------------------

# The pinout document, pad by pad, against the layout's DEF
PINOUT_DOC ?= doc/pinout.rst
PINOUT_DEF ?= $(VIEWS_LAYOUT)/dufur_chip.def
PINOUT_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

.PHONY: pinout-check

pinout-check:
	$(PYTHON) scripts/check_pinout.py --doc $(PINOUT_DOC) --def $(PINOUT_DEF) $(PINOUT_LEF:%=--lef %)

# ----------------------------------------------------------------------------
# Clear of the output link by a reset
# ----------------------------------------------------------------------------

# Clock-to-output of out_valid and out_data when an output link or datapath
# reset clears them, on the views of each corner, which the other checks
# leave out with every preset and clear arc. Each run first times the fast
# corner against an external delay of 19.5 ns, which leaves 0.5 ns of the
# host_clk period that no path from a clock edge through a pad can meet,
# and requires the script to fail there with a negative slack, so that its
# failing branch is seen to judge. make signoff runs it on every level.
LINK_CLEAR_RUN   ?= sta -no_init -no_splash -exit
LINK_CLEAR_PROBE ?= 19.5

.PHONY: link-clear

link-clear:
	@test -f $(VIEWS_BUILD)/dufur_chip.v || { echo "link-clear: no views in $(VIEWS_BUILD)"; exit 1; }
	@status=0; \
	LINK_VIEWS=$(VIEWS_BUILD) LINK_CORNER=fast LINK_OUTPUT_DELAY=$(LINK_CLEAR_PROBE) $(LINK_CLEAR_RUN) \
	    scripts/link_clear_timing.tcl > $(VIEWS_BUILD)/link_clear_probe.log 2>&1 || status=$$?; \
	line=$$(grep '^link-clear fast:' $(VIEWS_BUILD)/link_clear_probe.log || true); \
	if [ $$status = 1 ] && grep -q '^link-clear: FAIL' $(VIEWS_BUILD)/link_clear_probe.log \
	        && echo "$$line" | grep -q 'slack -[0-9]'; then \
	    echo "link-clear probe, $(LINK_CLEAR_PROBE) ns external delay, fails as it must: $${line#link-clear }"; \
	else \
	    echo "link-clear probe: the script did not fail against a $(LINK_CLEAR_PROBE) ns external delay (exit $$status)"; \
	    tail -n 5 $(VIEWS_BUILD)/link_clear_probe.log; \
	    exit 1; \
	fi
	@for corner in slow typ fast; do \
	    LINK_VIEWS=$(VIEWS_BUILD) LINK_CORNER=$$corner LINK_OUTPUT_DELAY= $(LINK_CLEAR_RUN) scripts/link_clear_timing.tcl \
	        > $(VIEWS_BUILD)/link_clear_$$corner.log 2>&1 || { tail -n 5 $(VIEWS_BUILD)/link_clear_$$corner.log; exit 1; }; \
	    grep '^link-clear' $(VIEWS_BUILD)/link_clear_$$corner.log; \
	done
