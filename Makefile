# ============================================================================
# Makefile
# Builds, tests and signs off the Dufur-PM chip
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
BUILD       ?= build

include tools/tools.mk
include flow/flow.mk
include tests/bench.mk
include tests/scan/scan.mk
include flow/power.mk
include flow/views.mk
include flow/fill_timing.mk
include tests/own/own.mk
include $(wildcard tests/unit/*.mk)

.PHONY: all model-test units ci signoff lock function-signoff early gated-share clean

all: place

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) model/test_channelizer.py
	$(PYTHON) model/test_fft.py
	$(PYTHON) model/test_tone_loop.py
	$(PYTHON) model/test_equal_offsets.py
	$(PYTHON) model/packets.py

units: unit-infra unit-chn unit-fft unit-loop unit-pkt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
lock:
	signoff lock

function-signoff:
	signoff run signoff/dufur.toml -j 12 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	signoff run signoff/dufur.toml -j 4 --early $(FLOW_BUILD)/place/dufur_chip.def --out $(BUILD)/signoff/early

gated-share: synth
	$(PYTHON) scripts/gated_share.py $(FLOW_BUILD)/synth/dufur_chip.v

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/sim $(BUILD)/signoff
