# ============================================================================
# own.mk
# Own checks of clocks, memories, resets and BIST
# ============================================================================

ifndef bench_verdict
include tests/bench.mk
endif

FLOW_BUILD  ?= $(or $(BUILD),build)/flow
OWN_BUILD   ?= $(or $(BUILD),build)/own
OWN_THREADS ?= 2

.PHONY: clock-insertion idle-memories bench-checks reset-states bist-faults bist-netlist tm2-space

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

# ----------------------------------------------------------------------------
# Testbench with internal assertions
# ----------------------------------------------------------------------------

# Every run of the testbench on the RTL, with assertions bound into the clock
# unit, the core and the SRAM wrappers. Their lines begin with OWN and are
# left out when the verdict is read. The RTL list can be replaced to show a
# check failing.
BENCH_CHECKS_RTL   ?= $(BENCH_RTL)
BENCH_CHECKS_BUILD ?= $(OWN_BUILD)/bench_checks
BENCH_CHECKS_OWN   := tests/own/dufur_own_checks.sv tests/own/dufur_own_checks_bind.sv
BENCH_CHECKS_RUNS  := $(BENCH_RUNS) bist_faults

# Runs from a random power-up, and the starts: all ones and four seeds
RESET_STATE_RUNS   := $(filter-out test_mode,$(BENCH_RUNS))
RESET_STATE_STARTS := ones 1 2 3 4
RESET_STATE_CYCLES := 50

# One run, its verdict and the assertions it must have armed: run_checked
# LOG, ARGUMENTS, NAME, ARMED
run_checked = $(BENCH_CHECKS_BUILD)/bench +verilator+seed+1 $(2) +period_ns=$(BENCH_PERIOD) > $(1) 2>&1 || true; \
              grep -v '^OWN ' $(1) > $(1:.log=.bench.log) || true; \
              if $(call bench_verdict,$(1:.log=.bench.log)) && test $$(grep -c '^OWN CHECK' $(1)) -ge $(4); then \
                  printf 'PASS  %s\n' "$(3)"; \
              else \
                  printf 'FAIL  %s  %s\n' "$(3)" "$$(grep -m1 'BENCH FAIL\|%Error\|ERROR:' $(1) || echo 'assertions not armed')"; \
                  failed=1; \
              fi

$(BENCH_CHECKS_BUILD)/bench: $(BENCH_CHECKS_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_CHECKS_OWN)
	@mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) -j $(OWN_THREADS) --top-module dufur_tb -Mdir $(@D)/obj -o ../bench \
	    -f $(BENCH_MODELS) $(BENCH_CHECKS_RTL) $(BENCH_TB) $(BENCH_CHECKS_OWN) \
	    > $(@D)/build.log 2>&1 || { grep '%Error' $(@D)/build.log; exit 1; }

bench-checks: $(BENCH_CHECKS_BUILD)/bench
	@failed=0; \
	for run in $(BENCH_CHECKS_RUNS); do \
	    faults=; if [ $$run = bist_faults ]; then faults=+bist_faults; fi; \
	    $(call run_checked,$(BENCH_CHECKS_BUILD)/$$run.log,+test=$$run $$faults,$$run,2); \
	done; \
	grep -h '^OWN RESULT' $(BENCH_CHECKS_BUILD)/idle.log $(BENCH_CHECKS_BUILD)/workload.log || true; \
	test $$failed = 0

# rst_n stays high for RESET_STATE_CYCLES host cycles from the simulator's
# starting state before the schedule begins with its reset
reset-states: $(BENCH_CHECKS_BUILD)/bench
	@failed=0; \
	for start in $(RESET_STATE_STARTS); do \
	    if [ $$start = ones ]; then state='+verilator+rand+reset+1'; \
	    else state="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	    for run in $(RESET_STATE_RUNS); do \
	        $(call run_checked,$(BENCH_CHECKS_BUILD)/power_up_$$start.$$run.log,+test=$$run +power_up=$(RESET_STATE_CYCLES) $$state,$$run from start $$start,2); \
	    done; \
	done; \
	test $$failed = 0

# ----------------------------------------------------------------------------
# BIST fault detection
# ----------------------------------------------------------------------------

# The SRAM models hold a stuck cell in macro k during BIST run k
# (+bist_faults), and the bist_faults run expects BIST_PASS to name exactly
# that macro each time, then all six passing
bist-faults: $(BENCH_CHECKS_BUILD)/bench
	@failed=0; \
	$(call run_checked,$(BENCH_CHECKS_BUILD)/bist_faults.log,+test=bist_faults +bist_faults,bist_faults on the RTL,2); \
	if [ $$failed = 1 ]; then echo "bist-faults: BIST did not name the macro with the stuck cell"; fi; \
	test $$failed = 0

# The bist run and the bist_faults run on a gate-level netlist, in the
# four-state simulator from unknown flip-flops
BIST_NETLIST       ?= $(or $(FLOW_BUILD),$(BUILD)/flow)/final/dufur_chip.v
BIST_NETLIST_BUILD ?= $(OWN_BUILD)/bist_netlist
BIST_NETLIST_FILES  = -f $(BENCH_MODELS) views/bondpad_70x70.v $(BIST_NETLIST) $(BENCH_TB)

bist-netlist: $(BENCH_MODELS)
	@test -f $(BIST_NETLIST) || { echo "bist-netlist: no netlist $(BIST_NETLIST)"; exit 1; }
	@mkdir -p $(BIST_NETLIST_BUILD)
	@failed=0; \
	for run in bist bist_faults; do \
	    log=$(BIST_NETLIST_BUILD)/$$run.log; \
	    faults=; if [ $$run = bist_faults ]; then faults=+bist_faults; fi; \
	    $(SIM_RUN) $(call sim_options,dufur_tb,,,1ns/1ps) $(SIM_NETLIST_OPTIONS) $(BIST_NETLIST_FILES) \
	        +test=$$run $$faults +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	    if $(call bench_verdict,$$log); then \
	        echo "PASS  $$run on $(BIST_NETLIST)"; \
	    else \
	        echo "FAIL  $$run on $(BIST_NETLIST)  $$(grep -m1 'BENCH FAIL\|%Error\|ERROR:\|rror' $$log)"; \
	        failed=1; \
	    fi; \
	done; \
	grep -h 'status frames' $(BIST_NETLIST_BUILD)/bist.log $(BIST_NETLIST_BUILD)/bist_faults.log || true; \
	test $$failed = 0

# ----------------------------------------------------------------------------
# Space beside wide TopMetal2 lines
# ----------------------------------------------------------------------------

# The kit's recommended rule TM2.bR, which the sign-off's DRC leaves out
TM2_SPACE_GDS ?= $(FLOW_BUILD)/final/dufur_chip.gds

tm2-space:
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/tm2_wide_space.py --gds $(TM2_SPACE_GDS)
