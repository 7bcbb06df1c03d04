# ============================================================================
# loop.mk
# Unit bench of the canceller and tone loop
# ============================================================================

LOOP_BUILD  := $(BUILD)/loop
LOOP_SEED   ?= 1

LOOP_RTL    := rtl/dufur_pkg.sv \
               rtl/dufur_cnl_issue.sv \
               rtl/dufur_cnl_weights.sv \
               rtl/dufur_canceller.sv \
               rtl/dufur_tlp_cordic.sv \
               rtl/dufur_tlp_latency_check.sv \
               rtl/dufur_tone_loop.sv

LOOP_BENCH  := tests/unit/loop_tone_ram.sv \
               tests/unit/loop_tb.sv

LOOP_CASES  := tests/cases/unit_loop/stimulus.hex \
               tests/cases/unit_loop/expected.hex

.PHONY: unit-loop loop-vectors

unit-loop:
	mkdir -p $(LOOP_BUILD)
	$(SIM_RUN) $(call sim_options,loop_tb,$(LOOP_SEED),,1ps/1ps) \
	    $(LOOP_RTL) $(LOOP_BENCH) 2>&1 | tee $(LOOP_BUILD)/unit-loop.log
	grep -q "^[0-9]* passed, 0 failed" $(LOOP_BUILD)/unit-loop.log

loop-vectors:
	$(PYTHON) model/gen_loop_vectors.py
