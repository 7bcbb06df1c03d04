# ============================================================================
# equiv.mk
# Equivalence of the placed netlist with the RTL
# ============================================================================

EQUIV_THREADS  ?= 4
EQUIV_WALL     ?= 600
EQUIV_NETLIST  ?= $(FLOW_BUILD)/place/dufur_chip.v
EQUIV_HINTS    ?= $(FLOW_BUILD)/synth/hints
EQUIV_BUILD    ?= $(FLOW_BUILD)/equiv
EQUIV_RTL      ?= $(FLOW_RTL)
EQUIV_TOP      ?= dufur_chip

# Functional mode only: the scan path and the test clock muxes stay out
EQUIV_CONSTANTS ?= scan_en=0 test_mode=0

# Slow-corner views, as synthesis reads them
equiv_platform  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
equiv_srams     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
equiv_macros    = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
equiv_cell_lib  = $(equiv_platform)/sg13g2_stdcell_slow_1p08V_125C.lib
equiv_pad_lib   = $(equiv_platform)/sg13g2_io_slow_1p08V_3p0V_125C.lib
equiv_macro_lib = $(foreach macro,$(equiv_macros),$(equiv_srams)/$(macro)_slow_1p08V_125C.lib)

# eqcheck refuses a path through a symbolic link, and inputs in the folder
# it runs in, so it runs in the real folder with its inputs in in/
equiv_work = $(shell readlink -m $(EQUIV_BUILD))

.PHONY: equiv

equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: FAIL, no placed netlist $(EQUIV_NETLIST) (make place first)"; exit 1; }
	@rm -rf $(equiv_work)/in $(equiv_work)/job.yaml $(equiv_work)/*.log $(equiv_work)/report.json
	@mkdir -p $(equiv_work)/in

# Reference
	$(SYNTH) ref --top $(EQUIV_TOP) --lib $(equiv_cell_lib) --lib $(equiv_pad_lib) \
	    $(foreach lib,$(equiv_macro_lib),--lib $(lib)) \
	    -o $(equiv_work)/in/ref.v --findings $(equiv_work)/in/findings.txt $(EQUIV_RTL) \
	    > $(equiv_work)/ref.log 2>&1 || { tail -n 20 $(equiv_work)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }

# Candidate and job
	python3 tools/equiv_prepare.py --netlist $(EQUIV_NETLIST) --work $(equiv_work) \
	    --lib $(equiv_cell_lib) --pad-lib $(equiv_pad_lib) $(foreach lib,$(equiv_macro_lib),--lib $(lib)) \
	    --hints $(EQUIV_HINTS) $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
	    --scan-cell 'sg13g2_sdf*' --drop 'bondpad_*' --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)

# Proof
# Only exit 0 passes. A real fault can also end as 2 (no answer) when the
# budget runs out.
	@cd $(equiv_work) && start=$$SECONDS && status=0 && \
	{ $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	{ grep -h 'Verdict:' run.log | tail -n 1 | sed 's/^.*Verdict: /equiv: /' | cut -c1-600 || true; } && \
	if [ $$status -eq 0 ]; then \
	    echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL ($$((SECONDS - start)) s)"; \
	else \
	    { grep -h 'Found difference\|diagnosis:' run.log | head -n 12 || true; } && \
	    echo "equiv: FAIL, $(EQUIV) exit $$status on $(EQUIV_NETLIST) ($$((SECONDS - start)) s, see $(equiv_work)/run.log)" && \
	    exit 1; \
	fi
