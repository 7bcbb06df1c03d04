# ============================================================================
# own.mk
# Own checks of clock insertion and idle memory selection
# ============================================================================

ifndef bench_verdict
include tests/bench.mk
endif

FLOW_BUILD  ?= $(or $(BUILD),build)/flow
OWN_BUILD   ?= $(or $(BUILD),build)/own
OWN_THREADS ?= 2

.PHONY: clock-insertion idle-memories

# ----------------------------------------------------------------------------
# Core clock insertion
# ----------------------------------------------------------------------------

# OpenROAD's timer, which the sign-off command uses too, reads the final DEF.
# The slow-corner SPEF of a sign-off run is taken where that run exported
# this very layout, else the script extracts the routed wires itself.
CLOCK_INSERTION_RUN     ?= openroad -no_init -no_splash -threads $(OWN_THREADS) -exit
CLOCK_INSERTION_LAYOUT  ?= $(FLOW_BUILD)/final/dufur_chip.def
CLOCK_INSERTION_SIGNOFF ?= $(or $(BUILD),build)/signoff/full
CLOCK_INSERTION_SPEF    ?=
CLOCK_INSERTION_REPORTS ?= $(OWN_BUILD)/clock_insertion
CLOCK_INSERTION_LIMIT   := 3.5

clock-insertion:
	@test -f $(CLOCK_INSERTION_LAYOUT) || { echo "clock-insertion: no layout $(CLOCK_INSERTION_LAYOUT)"; exit 1; }
	@mkdir -p $(CLOCK_INSERTION_REPORTS)
	@status=0; \
	CLOCK_LAYOUT=$(CLOCK_INSERTION_LAYOUT) CLOCK_REPORTS=$(CLOCK_INSERTION_REPORTS) \
	    CLOCK_SIGNOFF="$(CLOCK_INSERTION_SIGNOFF)" CLOCK_SPEF="$(CLOCK_INSERTION_SPEF)" \
	    CLOCK_LIMIT_NS=$(CLOCK_INSERTION_LIMIT) CLOCK_SDC=$(or $(FLOW_SDC),constraints/dufur_func.sdc) \
	    $(CLOCK_INSERTION_RUN) scripts/clock_insertion.tcl > $(CLOCK_INSERTION_REPORTS)/clock_insertion.log 2>&1 \
	    || status=$$?; \
	grep -v '^\[INFO' $(CLOCK_INSERTION_REPORTS)/clock_insertion.log || true; \
	test $$status = 0

# ----------------------------------------------------------------------------
# Idle memory selection
# ----------------------------------------------------------------------------

# The bench's idle run on the RTL, with a monitor bound into every SRAM
# wrapper. The monitors print after the bench's verdict, so their lines are
# left out when the verdict is read. The RTL list can be replaced to show
# the check failing.
IDLE_MEMORIES_RTL   ?= $(BENCH_RTL)
IDLE_MEMORIES_BUILD ?= $(OWN_BUILD)/idle_memories
IDLE_MEMORIES_OWN   := tests/own/dufur_own_sram_monitor.sv tests/own/dufur_own_sram_bind.sv

$(IDLE_MEMORIES_BUILD)/bench: $(IDLE_MEMORIES_RTL) $(BENCH_TB) $(IDLE_MEMORIES_OWN) tests/kit_models.f
	@mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) -j $(OWN_THREADS) --top-module dufur_tb -Mdir $(@D)/obj -o ../bench \
	    -f tests/kit_models.f $(IDLE_MEMORIES_RTL) $(BENCH_TB) $(IDLE_MEMORIES_OWN) \
	    > $(@D)/build.log 2>&1 || { grep '%Error' $(@D)/build.log; exit 1; }

idle-memories: $(IDLE_MEMORIES_BUILD)/bench scripts/idle_memories.py
	@$< +verilator+seed+1 +test=idle +period_ns=$(BENCH_PERIOD) +frames > $(IDLE_MEMORIES_BUILD)/idle.log 2>&1 || true
	@grep -v '^SRAM ' $(IDLE_MEMORIES_BUILD)/idle.log > $(IDLE_MEMORIES_BUILD)/idle_bench.log || true
	@failed=0; \
	if $(call bench_verdict,$(IDLE_MEMORIES_BUILD)/idle_bench.log); then \
	    echo "idle-memories: the idle run passes on the RTL"; \
	else \
	    echo "idle-memories: the idle run fails: $$(grep -m1 'BENCH FAIL\|%Error\|ERROR:' $(IDLE_MEMORIES_BUILD)/idle.log)"; \
	    failed=1; \
	fi; \
	$(PYTHON) scripts/idle_memories.py --log $(IDLE_MEMORIES_BUILD)/idle.log --cases tests/cases/idle \
	    --period $(BENCH_PERIOD) || failed=1; \
	test $$failed = 0
