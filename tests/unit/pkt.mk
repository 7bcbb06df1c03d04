# ============================================================================
# pkt.mk
# Unit bench of the packet interface
# ============================================================================

PKT_BUILD   := $(BUILD)/pkt
PKT_SEED    ?= 1

PKT_RTL     := rtl/dufur_pkg.sv \
               rtl/dufur_sync.sv \
               rtl/dufur_clock_gate.sv \
               rtl/dufur_pkt_receiver.sv \
               rtl/dufur_pkt_fifo.sv \
               rtl/dufur_pkt_decoder.sv \
               rtl/dufur_pkt_config.sv \
               rtl/dufur_pkt_coef.sv \
               rtl/dufur_pkt_status.sv \
               rtl/dufur_pkt_framer.sv \
               rtl/dufur_pkt_link.sv \
               rtl/dufur_packet.sv

PKT_BENCH   := tests/unit/pkt_ofifo_model.sv \
               tests/unit/pkt_tb.sv

.PHONY: unit-pkt unit-pkt-verilator unit-pkt-case

# The bench's packet case, written by the model
unit-pkt-case:
	$(PYTHON) model/packets.py --case tests/cases

# Four-state simulation
unit-pkt:
	mkdir -p $(PKT_BUILD)
	$(SIM_RUN) $(call sim_options,pkt_tb,$(PKT_SEED),,1ps/1ps) \
	    -f tests/kit_models.f $(PKT_RTL) $(PKT_BENCH) +seed=$(PKT_SEED) +link_dump=$(PKT_BUILD)/link.txt 2>&1 | tee $(PKT_BUILD)/unit-pkt.log
	grep -q "^[0-9]* passed, 0 failed" $(PKT_BUILD)/unit-pkt.log
	$(PYTHON) model/packets.py
	$(PYTHON) model/packets.py --check-link $(PKT_BUILD)/link.txt

# Two-state simulation, as the sign-off bench runs
unit-pkt-verilator:
	mkdir -p $(PKT_BUILD)
	verilator --binary --timing --assert -Wno-fatal --timescale 1ps/1ps -j $(SIM_THREADS) \
	    -Wno-SPECIFYIGN -DFUNCTIONAL -Mdir $(PKT_BUILD)/verilator -o pkt_tb --top-module pkt_tb \
	    -f tests/kit_models.f $(PKT_RTL) $(PKT_BENCH) \
	    > $(PKT_BUILD)/verilator-build.log 2>&1
	$(PKT_BUILD)/verilator/pkt_tb +seed=$(PKT_SEED) 2>&1 | tee $(PKT_BUILD)/unit-pkt-verilator.log
	grep -q "^[0-9]* passed, 0 failed" $(PKT_BUILD)/unit-pkt-verilator.log
