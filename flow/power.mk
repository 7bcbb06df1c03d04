# ============================================================================
# power.mk
# Workload power, budget ratios and IR drop map
# ============================================================================

ifndef bench_verdict
include tests/bench.mk
endif

# The placed design is measured by default. POWER_STAGE=final measures the
# routed one, with its built clock tree and extracted wires, in a build
# folder of its own.
POWER_STAGE    ?= place
POWER_PLACED   ?= $(or $(FLOW_BUILD),build/flow)/place
POWER_FINAL    ?= $(or $(FLOW_BUILD),build/flow)/final
POWER_BUILD    ?= $(or $(BUILD),build)/power$(if $(filter final,$(POWER_STAGE)),_final)
POWER_RUNS     := workload two_tones idle
POWER_THREADS  ?= 3
POWER_RUN      ?=

ifeq ($(POWER_STAGE),place)
POWER_SOURCE   := $(POWER_PLACED)
POWER_LAYOUT   := def
POWER_LABEL    := placed
else ifeq ($(POWER_STAGE),final)
POWER_SOURCE   := $(POWER_FINAL)
POWER_LAYOUT   := odb
POWER_LABEL    := routed
else
$(error POWER_STAGE is place or final, not $(POWER_STAGE))
endif

# On the placed design the layout tool builds the estimated clock tree as
# the flow's will be built. OpenROAD runs the same script (openroad -exit)
# there with its own tree builder, but gives a flip-flop twice the
# clock-pin power of the kit's Liberty tables (2.2 uW against 1.1 uW for
# one that holds its value at 50 MHz), so its ratios are only a
# cross-check. It cannot read the routed database.
POWER_ANALYZE  ?= $(PNR_RUN)
POWER_LIBERTY  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_STRICT   ?= 0

# The netlist simulation is built like the sign-off bench, with the cells
# from their Liberty functions and a dump of every net of the chip. Its C++
# is compiled without optimization, since the build takes longer than the
# runs even so.
POWER_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                         -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                         -Wno-ASSIGNIN -Wno-MULTITOP -DFUNCTIONAL -DUNIT_DELAY= \
                         --x-initial unique --x-assign unique --trace-saif --trace-underscore \
                         -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
POWER_TB              := tb/dufur_tb_scoreboard.sv tb/dufur_tb_host_driver.sv tb/dufur_tb_adc_driver.sv \
                         tb/dufur_tb_link_monitor.sv tb/dufur_tb.sv scripts/dufur_power_window.sv

.PHONY: power power-force ir-map
.SECONDARY: $(POWER_RUNS:%=$(POWER_BUILD)/runs/%.window)

# The trial netlist may miss the budget, so a miss fails the target only
# with POWER_STRICT=1
power: $(POWER_BUILD)/power.rpt
	@cat $<
	@if [ "$(POWER_STRICT)" = 1 ] && grep -q '^RATIO.*FAIL' $<; then echo "power budget missed"; exit 1; fi

power-force:

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A copy, renewed only when the layout's content changes, so that a new
# layout written during a measurement does not mix with the old one. The
# routed design is read from its database, which holds the wires.
$(POWER_BUILD)/design/dufur_chip.%: power-force
	@mkdir -p $(@D)
	@test -f $(POWER_SOURCE)/dufur_chip.$* || { echo "no $(POWER_LABEL) design in $(POWER_SOURCE)"; exit 1; }
	@cmp -s $(POWER_SOURCE)/dufur_chip.$* $@ || { cp $(POWER_SOURCE)/dufur_chip.$* $@; echo "$(POWER_LABEL) design from $(POWER_SOURCE)"; }

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

$(POWER_BUILD)/cells.v: $(POWER_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

# Kit pad and macro models, with the standard cells from Liberty instead
$(POWER_BUILD)/models.f: tests/kit_models.f $(POWER_BUILD)/cells.v
	{ echo "-v $(POWER_BUILD)/cells.v"; echo "-v scripts/power_cells.v"; grep -v 'sg13g2_stdcell/' $<; } > $@

$(POWER_BUILD)/gls: $(POWER_BUILD)/design/dufur_chip.v $(POWER_BUILD)/models.f scripts/power_cells.v \
                    scripts/power_trace.vlt $(POWER_TB)
	rm -rf $(@D)/obj
	verilator $(POWER_VERILATOR_FLAGS) -j $(POWER_THREADS) -Mdir $(@D)/obj -o ../gls scripts/power_trace.vlt \
	    -f $(POWER_BUILD)/models.f $< $(POWER_TB) > $(@D)/gls_build.log 2>&1 || { grep '%Error' $(@D)/gls_build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A whole run first, which must pass, gives the frame times and the window.
# A second run dumps the activity over that window alone and stops at its end.
$(POWER_BUILD)/runs/%.window: $(POWER_BUILD)/gls scripts/power_activity.py
	@mkdir -p $(@D)
	$< +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD) +frames > $(@D)/$*.log 2>&1 || true
	$(call bench_verdict,$(@D)/$*.log) || { echo "$* fails on the $(POWER_LABEL) netlist"; grep -m1 'BENCH FAIL\|%Error' $(@D)/$*.log; exit 1; }
	python3 scripts/power_activity.py window --log $(@D)/$*.log --cases tests/cases/$* > $@

$(POWER_BUILD)/runs/%.tsv: $(POWER_BUILD)/runs/%.window
	read start end < $<; \
	$(POWER_BUILD)/gls +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD) +power_saif=$(@D)/$*.saif \
	    +power_from_ns=$$start +power_to_ns=$$end > $(@D)/$*_window.log 2>&1; \
	grep -q 'POWER WINDOW closed' $(@D)/$*_window.log || { echo "$*: the window did not close"; exit 1; }; \
	if grep -m1 'BENCH FAIL\|%Error' $(@D)/$*_window.log; then exit 1; fi; \
	python3 scripts/power_activity.py convert --saif $(@D)/$*.saif --from-ns $$start --to-ns $$end --output $@

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each instance's power at full load is kept for the IR drop map. The
# breakdown by unit, branch and class is written beside the report.
$(POWER_BUILD)/power.rpt: $(POWER_BUILD)/design/dufur_chip.$(POWER_LAYOUT) $(POWER_RUNS:%=$(POWER_BUILD)/runs/%.tsv) \
                          scripts/power_ratios.tcl scripts/power_breakdown.tcl constraints/dufur_func.sdc
	POWER_DESIGN=$< POWER_STAGE=$(POWER_STAGE) POWER_SOURCE=$(POWER_SOURCE) POWER_ACTIVITY=$(POWER_BUILD)/runs \
	    POWER_REPORT=$@.new POWER_BREAKDOWN=$(POWER_BUILD)/power_breakdown.rpt.new POWER_RUN="$(POWER_RUN)" \
	    POWER_INSTANCES=$(POWER_BUILD)/instances.tsv POWER_STRICT=0 \
	    $(POWER_ANALYZE) scripts/power_ratios.tcl > $(POWER_BUILD)/power.log 2>&1 \
	    || { tail -n 20 $(POWER_BUILD)/power.log; rm -f $@.new $(POWER_BUILD)/power_breakdown.rpt.new; exit 1; }
	mv $(POWER_BUILD)/power_breakdown.rpt.new $(POWER_BUILD)/power_breakdown.rpt
	mv $@.new $@

# ----------------------------------------------------------------------------
# IR drop map
# ----------------------------------------------------------------------------

# Static drop on the core supplies of the routed design, fed at the bond
# pads of the five VDD and five VSS pads alone. The limit is 2% of the
# supply on each rail at 1.25 times the full load's instance powers. Pads
# draw nothing here.
IR_MAP        ?= runs/ir_map$(if $(GRADE),_$(GRADE))$(if $(SPARE),_spare).png
IR_BUILD      := $(POWER_BUILD)/ir
IR_PICTURE    ?= klayout -zz
IR_SCALE      ?= 1.25
IR_LIMIT      ?= 2.0

# The picture is drawn on a miss too, and the target fails after it
ifeq ($(POWER_STAGE),final)
ir-map: $(IR_MAP)
	@cat $(IR_BUILD)/ir.rpt
	@test $$(grep -c '^RAIL .* PASS$$' $(IR_BUILD)/ir.rpt) = 2 || { echo "static drop above the limit"; exit 1; }
else
ir-map:
	@$(MAKE) --no-print-directory ir-map POWER_STAGE=final
endif

# The scale and limit, renewed only when they change
$(IR_BUILD)/settings: power-force
	@mkdir -p $(@D)
	@echo "$(IR_SCALE) $(IR_LIMIT)" | cmp -s - $@ || echo "$(IR_SCALE) $(IR_LIMIT)" > $@

$(IR_BUILD)/ir.rpt: $(POWER_BUILD)/design/dufur_chip.odb $(POWER_BUILD)/power.rpt $(IR_BUILD)/settings scripts/ir_drop.tcl
	@mkdir -p $(@D)
	IR_DESIGN=$< IR_SOURCE=$(POWER_SOURCE) IR_INSTANCES=$(POWER_BUILD)/instances.tsv IR_FOLDER=$(@D) IR_REPORT=$@.new \
	    IR_SCALE=$(IR_SCALE) IR_LIMIT=$(IR_LIMIT) $(PNR_RUN) scripts/ir_drop.tcl > $(@D)/ir_drop.log 2>&1 \
	    || { tail -n 20 $(@D)/ir_drop.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(IR_MAP): $(IR_BUILD)/ir.rpt scripts/ir_map.py
	@mkdir -p $(@D)
	$(IR_PICTURE) -r scripts/ir_map.py -rd folder=$(IR_BUILD) -rd output=$@ > $(IR_BUILD)/ir_map.log 2>&1 \
	    || { tail -n 20 $(IR_BUILD)/ir_map.log; exit 1; }
