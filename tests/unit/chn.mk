# ============================================================================
# chn.mk
# Unit bench of the channelizer
# ============================================================================

CHN_BUILD   := $(BUILD)/chn
CHN_SEED    ?= 1
CHN_LANES   ?= 3 4

CHN_RTL     := rtl/dufur_pkg.sv \
               rtl/dufur_chn_sample_write.sv \
               rtl/dufur_chn_sequencer.sv \
               rtl/dufur_chn_lane.sv \
               rtl/dufur_chn_forward.sv \
               rtl/dufur_chn_branch_sum.sv \
               rtl/dufur_channelizer.sv

CHN_BENCH   := tests/unit/chn_sram_1p_model.sv \
               tests/unit/chn_sram_2p_model.sv \
               tests/unit/chn_tb.sv

.PHONY: unit-chn unit-chn-vectors

# One run per lane count, each comparing every branch sum with the model
unit-chn:
	mkdir -p $(CHN_BUILD)
	for lanes in $(CHN_LANES); do \
	    $(SIM_RUN) $(call sim_options,chn_tb,$(CHN_SEED),LANES=$$lanes,1ps/1ps) \
	        $(CHN_RTL) $(CHN_BENCH) \
	        2>&1 | tee $(CHN_BUILD)/unit-chn-lanes$$lanes.log; \
	    grep -q "^[0-9]* passed, 0 failed" $(CHN_BUILD)/unit-chn-lanes$$lanes.log; \
	done

unit-chn-vectors:
	$(PYTHON) model/gen_chn_vectors.py
