# ============================================================================
# scan.mk
# Scan shift and unknown-output checks of the final netlist
# ============================================================================

ifndef SIM_RUN
include tools/tools.mk
endif

BUILD       ?= build
PYTHON      ?= python3

GL_BUILD    ?= $(BUILD)/gl
GL_NETLIST  ?= $(or $(FLOW_BUILD),$(BUILD)/flow)/final/dufur_chip.v
GL_CHAINS   ?= $(dir $(GL_NETLIST))../stitch/scan_chains.txt
GL_MODELS   := -f tests/kit_models.f views/bondpad_70x70.v
GL_OPTIONS  ?= $(SIM_NETLIST_OPTIONS)
GL_PERIOD   ?= $(or $(CORE_PERIOD),7.272)

.PHONY: scan-shift netlist-xcheck

# The structure check exits 2 when the netlist's chains differ from the
# chain list. The shift still runs then, so that its table shows the damage.
scan-shift:
	@mkdir -p $(GL_BUILD)/scan
	@start=$$SECONDS; structure=0; simulation=0; \
	$(PYTHON) scripts/scan_shift.py --chains $(GL_CHAINS) --netlist $(GL_NETLIST) --models tests/kit_models.f \
	    --out $(GL_BUILD)/scan/scan_vectors.txt || structure=$$?; \
	test $$structure = 0 || test $$structure = 2; \
	$(SIM_RUN) $(call sim_options,scan_shift_tb,,,1ns/1ps) $(GL_OPTIONS) $(GL_MODELS) $(GL_NETLIST) \
	    tests/scan/scan_shift_tb.sv +vectors=$(GL_BUILD)/scan/scan_vectors.txt \
	    > $(GL_BUILD)/scan/scan_shift.log 2>&1 || simulation=$$?; \
	sed -n '/^chain  flops  latches/,/^SCAN SHIFT/p' $(GL_BUILD)/scan/scan_shift.log; \
	echo "scan-shift: $(GL_NETLIST), $$((SECONDS - start)) s, log $(GL_BUILD)/scan/scan_shift.log"; \
	test $$structure = 0 && test $$simulation = 0 && grep -qx 'SCAN SHIFT PASS' $(GL_BUILD)/scan/scan_shift.log

netlist-xcheck:
	@mkdir -p $(GL_BUILD)/xcheck
	@start=$$SECONDS; simulation=0; \
	$(SIM_RUN) $(call sim_options,xcheck_tb,,CORE_PERIOD=$(GL_PERIOD),1ns/1ps) $(GL_OPTIONS) $(GL_MODELS) $(GL_NETLIST) \
	    tests/scan/xcheck_tb.sv > $(GL_BUILD)/xcheck/xcheck.log 2>&1 || simulation=$$?; \
	grep -m1 '^xcheck: core period' $(GL_BUILD)/xcheck/xcheck.log || true; \
	sed -n '/^xcheck: at\|^check  /,/^NETLIST XCHECK/p' $(GL_BUILD)/xcheck/xcheck.log; \
	echo "netlist-xcheck: $(GL_NETLIST), $$((SECONDS - start)) s, log $(GL_BUILD)/xcheck/xcheck.log"; \
	test $$simulation = 0 && grep -qx 'NETLIST XCHECK PASS' $(GL_BUILD)/xcheck/xcheck.log
