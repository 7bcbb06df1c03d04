# ============================================================================
# bench.mk
# Top-level testbench runs and their case files
# ============================================================================

ifndef SIM_RUN
include tools/tools.mk
endif

BUILD         ?= build
PYTHON        ?= python3

BENCH_BUILD   := $(BUILD)/bench
BENCH_RUNS    := workload two_tones idle bist cold_start resets enables traffic bist_refused saturation test_mode \
                 direct_bin link_resets bist_resets reset_status coef_reset
BENCH_PERIOD  := $(or $(CORE_PERIOD),7.272)
BENCH_RTL     ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/dufur_pkg.sv $(filter-out rtl/dufur_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_TB      := tb/dufur_tb_scoreboard.sv tb/dufur_tb_host_driver.sv tb/dufur_tb_adc_driver.sv \
                 tb/dufur_tb_link_monitor.sv tb/dufur_tb.sv
BENCH_THREADS ?= 2

# The kit's SRAM wrappers give way to the bench's own, which check the macro
# pins and can hold a stuck cell for BIST
BENCH_SRAM    := tb/dufur_tb_sram.sv
BENCH_MODELS  := $(BENCH_BUILD)/models.f

# The sign-off build of the bench. The kit's pad models drive an inout from the
# chip's input ports, which Verilator only accepts with ASSIGNIN waived.
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                         -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                         -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

# A run passes when its last line, simulator warnings aside, is BENCH PASS and
# nothing failed on the way
bench_verdict = grep -v '^- \|^FIGURE \|warning:' $(1) | grep -v '^\s*$$' | tail -1 | grep -qx 'BENCH PASS' \
                && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|ERROR:\|Assertion failed\|assertion failed' $(1)

.PHONY: bench bench-verilator bench-sim cases

bench: bench-verilator bench-sim

$(BENCH_MODELS): tests/kit_models.f $(BENCH_SRAM)
	@mkdir -p $(@D)
	{ grep -v '/RM_IHPSG13_[12]P_256x[0-9]*_c2_bm_bist\.v$$' $<; echo $(BENCH_SRAM); } > $@

bench-verilator: $(BENCH_BUILD)/verilator/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s%N); \
	    $< +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/verilator/$$run.log 2>&1 || true; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if $(call bench_verdict,$(BENCH_BUILD)/verilator/$$run.log); then \
	        printf 'PASS  %-14s %6d ms\n' $$run $$milliseconds; \
	    else \
	        printf 'FAIL  %-14s %6d ms  %s\n' $$run $$milliseconds "$$(grep -m1 'BENCH FAIL\|%Error\|ERROR:' $(BENCH_BUILD)/verilator/$$run.log)"; \
	        failed=1; \
	    fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_BUILD)/verilator/*.log || true; \
	test $$failed = 0

$(BENCH_BUILD)/verilator/bench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) -j $(BENCH_THREADS) --top-module dufur_tb -Mdir $(@D)/obj -o ../bench \
	    -f $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(@D)/build.log 2>&1 || (grep '%Error' $(@D)/build.log; false)

bench-sim: $(BENCH_MODELS)
	@mkdir -p $(BENCH_BUILD)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    $(SIM_RUN) $(call sim_options,dufur_tb,,,1ns/1ps) -f $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	        +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/sim/$$run.log 2>&1 || true; \
	    if $(call bench_verdict,$(BENCH_BUILD)/sim/$$run.log); then \
	        echo "PASS  $$run (four-state)"; \
	    else \
	        echo "FAIL  $$run (four-state)  $$(grep -m1 'BENCH FAIL\|%Error\|ERROR:' $(BENCH_BUILD)/sim/$$run.log)"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed = 0

# Case files, regenerated from the reference model, then the bench's own
# runs and the reset runs from the same model. CASES_OUT writes them
# elsewhere, for a comparison with tests/cases.
CASES_OUT ?= tests/cases

cases:
	$(PYTHON) -m model.dufur --out $(CASES_OUT) --processes $(BENCH_THREADS)
	$(PYTHON) tb/dufur_tb_runs.py --out $(CASES_OUT) --processes $(BENCH_THREADS)
	$(PYTHON) tests/own/own_runs.py --out $(CASES_OUT) --processes $(BENCH_THREADS)
