# ============================================================================
# Makefile
# Builds, tests and signs off the Dufur-PM chip
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3

# Speed grades. Release 1.0 runs the core clock at 7.272 ns; GRADE=150
# selects the 150 MHz grade, whose builds go to a folder of their own. The
# constraints take the period from CORE_PERIOD.
GRADE            ?=
grade_period     := 7.272
grade_period_150 := 6.667

# SPARE=1 selects a grade's layout with spare cells, which an ECO makes from
# that grade's final layout in a folder of its own
SPARE            ?=
LEVEL            := dufur$(if $(GRADE),_$(GRADE))$(if $(SPARE),_spare)
CORE_PERIOD      := $(grade_period$(if $(GRADE),_$(GRADE)))
ifeq ($(CORE_PERIOD),)
$(error GRADE is empty or 150, not $(GRADE))
endif
export CORE_PERIOD
export FLOW_GRADE := $(GRADE)

BUILD       ?= build$(if $(GRADE),/grade_$(GRADE)$(if $(SPARE),_spare),$(if $(SPARE),/spare))
export SPARE

include tools/tools.mk
include flow/flow.mk
include tests/bench.mk
include tests/scan/scan.mk
include flow/power.mk
include flow/views.mk
include flow/fill_timing.mk
include flow/timing_classes.mk
include tests/own/own.mk
include $(wildcard tests/unit/*.mk)

.PHONY: all model-test units ci signoff lock function-signoff early gated-share clean design-files design-files-check \
        spare-configs spare-script-tests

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
# Design file of the 150 MHz grade
# ----------------------------------------------------------------------------

# design_150.json is generated from design.json, so that the grade's bench
# runs at its own period and nothing else differs
design-files:
	$(PYTHON) scripts/grade_design.py --period $(grade_period_150) --output design_150.json

design-files-check:
	$(PYTHON) scripts/grade_design.py --period $(grade_period_150) --output design_150.json --check

# ----------------------------------------------------------------------------
# Spare levels
# ----------------------------------------------------------------------------

# The spare levels' configurations, and the ECO's scripts on small layouts
# with good and bad inputs
spare-configs:
	signoff validate signoff/dufur_spare.toml
	signoff validate signoff/dufur_150_spare.toml

spare-script-tests:
	$(PYTHON) tests/own/spare_scripts.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
lock:
	signoff lock

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-signoff:
	signoff run signoff/$(LEVEL).toml -j 12 --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

early: place
	signoff run signoff/$(LEVEL).toml -D flow=$(FLOW_BUILD) -j 4 --early $(FLOW_BUILD)/place/dufur_chip.def --out $(BUILD)/signoff/early

gated-share: synth
	$(PYTHON) scripts/gated_share.py $(FLOW_BUILD)/synth/dufur_chip.v

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/sim $(BUILD)/signoff
