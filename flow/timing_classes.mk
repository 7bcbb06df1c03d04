# ============================================================================
# timing_classes.mk
# Endpoints under a slack threshold, by class and cause
# ============================================================================

# The layout is timed with the SPEF of a sign-off run that judged exactly
# its DEF, one OpenROAD session for each mode and corner. Each session
# fails unless its worst setup and hold slack lie within CLASSES_TOLERANCE
# of the run's and the same number of endpoints miss. The core period is
# the grade's (CORE_PERIOD, set by GRADE).
CLASSES_LAYOUT    ?= $(or $(FLOW_BUILD),build/flow)/final/dufur_chip.def
CLASSES_SIGNOFF   ?= $(or $(BUILD),build)/signoff/full
CLASSES_THRESHOLD ?= 0.0
CLASSES_OUT       ?= $(or $(BUILD),build)/endpoint_classes
CLASSES_TOLERANCE ?= 0.010
CLASSES_THREADS   ?= 1
CLASSES_RUN       ?= openroad -no_init -no_splash -threads $(CLASSES_THREADS) -exit
CLASSES_MODES     ?= func shift
CLASSES_CORNERS   ?= slow_1p08V_125C fast_1p32V_m40C

classes_pairs  = $(foreach mode,$(CLASSES_MODES),$(CLASSES_CORNERS:%=$(mode)_%))
classes_mode   = $(firstword $(subst _, ,$(1)))
classes_corner = $(patsubst $(call classes_mode,$(1))_%,%,$(1))
classes_def    = $(basename $(CLASSES_LAYOUT)).def

.PHONY: endpoint-classes classes-force

endpoint-classes: $(classes_pairs:%=$(CLASSES_OUT)/classes_%.txt)
	@cat $^

classes-force:

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

$(CLASSES_OUT)/classes_%.txt: classes-force
	@rm -f $@
	@mkdir -p $(CLASSES_OUT)
	@test -f $(CLASSES_LAYOUT) || { echo "endpoint-classes: no layout $(CLASSES_LAYOUT)"; exit 1; }
	@test -f $(CLASSES_SIGNOFF)/parasitics/$(call classes_corner,$*).spef || \
	    { echo "endpoint-classes: no SPEF $(CLASSES_SIGNOFF)/parasitics/$(call classes_corner,$*).spef"; exit 1; }
	@test -f $(CLASSES_SIGNOFF)/report.json || { echo "endpoint-classes: no sign-off report $(CLASSES_SIGNOFF)/report.json"; exit 1; }
	@sum=$$(sha256sum < $(classes_def) | cut -c1-64) && grep -q "$$sum" $(CLASSES_SIGNOFF)/report.json || \
	    { echo "endpoint-classes: $(CLASSES_SIGNOFF) did not judge $(classes_def)"; exit 1; }
	CLASSES_LAYOUT=$(CLASSES_LAYOUT) CLASSES_SPEF=$(CLASSES_SIGNOFF)/parasitics/$(call classes_corner,$*).spef \
	    CLASSES_MODE=$(call classes_mode,$*) CLASSES_CORNER=$(call classes_corner,$*) \
	    CLASSES_THRESHOLD=$(CLASSES_THRESHOLD) CLASSES_OUT=$(CLASSES_OUT) \
	    CLASSES_REPORT=$(CLASSES_SIGNOFF)/report.json CLASSES_TOLERANCE=$(CLASSES_TOLERANCE) \
	    $(CLASSES_RUN) scripts/endpoint_classes.tcl > $(CLASSES_OUT)/classes_$*.log 2>&1 || \
	    { grep -h -e '^FAIL' -e '^Error' -e '^\[ERROR' $(CLASSES_OUT)/classes_$*.log || tail -n 20 $(CLASSES_OUT)/classes_$*.log; exit 1; }
	@test -s $@ || { tail -n 20 $(CLASSES_OUT)/classes_$*.log; echo "endpoint-classes: the $* session did not finish"; exit 1; }
