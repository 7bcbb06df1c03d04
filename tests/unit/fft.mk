# ============================================================================
# fft.mk
# FFT and direct-bin unit bench against the reference model
# ============================================================================

FFT_RTL := \
	rtl/dufur_pkg.sv \
	rtl/dufur_fft_twiddle.sv \
	rtl/dufur_fft_multiplier.sv \
	rtl/dufur_fft_output.sv \
	rtl/dufur_direct_store.sv \
	rtl/dufur_direct_control.sv \
	rtl/dufur_direct_accumulator.sv \
	rtl/dufur_direct_slots.sv \
	rtl/dufur_direct_bins.sv \
	rtl/dufur_fft_program.sv \
	rtl/dufur_fft_control.sv \
	rtl/dufur_fft_bank.sv \
	rtl/dufur_fft_butterfly.sv \
	rtl/dufur_fft_combine.sv \
	rtl/dufur_fft.sv

FFT_CASES := tests/cases/unit_fft
FFT_BUILD := $(BUILD)/unit_fft

.PHONY: unit-fft unit-fft-vectors

# Frames of 1, 2, 3 and 8 tones, fill frames and a reset, back to back at the
# full rate, each bin compared with the model, both units behind gate models
unit-fft:
	mkdir -p $(FFT_BUILD)
	$(SIM_RUN) $(call sim_options,fft_tb,,,1ns/1ps) \
	    $(FFT_RTL) tests/unit/fft_tb.sv +cases=$(FFT_CASES) \
	    2>&1 | tee $(FFT_BUILD)/unit-fft.log
	grep -q "^unit-fft: [0-9]* passed, 0 failed" $(FFT_BUILD)/unit-fft.log

# Regenerate the committed cases from the model
unit-fft-vectors:
	$(PYTHON) model/gen_fft_vectors.py $(FFT_CASES)
