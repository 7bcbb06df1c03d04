# ============================================================================
# infra.mk
# Unit tests of clocks, resets, capture and memory BIST
# ============================================================================

ifndef SIM_RUN
include tools/tools.mk
endif

INFRA_RTL = \
	rtl/dufur_clock_gate.sv \
	rtl/dufur_clock_mux.sv \
	rtl/dufur_sync.sv \
	rtl/dufur_reset_sync.sv \
	rtl/dufur_sram_1p_256x64.sv \
	rtl/dufur_sram_2p_256x32.sv \
	rtl/dufur_sram_2p_256x16.sv \
	rtl/dufur_clock_reset.sv \
	rtl/dufur_capture.sv \
	rtl/dufur_mbist.sv

INFRA_BENCH = tests/unit/infra_tb.sv

.PHONY: unit-infra unit-infra-verilator

# Four-state simulation
unit-infra:
	$(SIM_RUN) $(call sim_options,infra_tb) -f tests/kit_models.f $(INFRA_RTL) $(INFRA_BENCH)

# Two-state simulation, as the sign-off bench runs
INFRA_VERILATOR_DIR = build/infra/verilator

unit-infra-verilator:
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--timescale 1ns/1ps -j $(SIM_THREADS) -Mdir $(INFRA_VERILATOR_DIR) -o infra_tb \
		-f tests/kit_models.f $(INFRA_RTL) $(INFRA_BENCH) --top-module infra_tb
	$(INFRA_VERILATOR_DIR)/infra_tb
