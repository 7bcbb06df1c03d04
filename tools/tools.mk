# ============================================================================
# tools.mk
# Tool commands used by the project's make files
# ============================================================================

# Simulation
SIM            ?= poppy
SIM_RUN        ?= $(SIM) sim
SIM_THREADS    ?= 2

# Netlist runs leave the cells' specify blocks out, as the cells run at zero
# delay anyway (15 s against 58 s for the scan shift)
SIM_NETLIST_OPTIONS ?= -nospecify

# Options of one run: top, seed, parameters as NAME=VALUE words, time scale
sim_options     = --top $(1) --threads $(SIM_THREADS) $(if $(2),--seed $(2)) \
                  $(foreach parameter,$(3),-G $(parameter)) $(if $(4),--timescale $(4))

# Synthesis: the script takes its thread count, output folder, constraints
# and the RTL files in order
SYNTH          ?= gatesyn
SYNTH_THREADS  ?= 4
SYNTH_RUN      ?= $(SYNTH) tools/synth.tcl $(SYNTH_THREADS)

# Place and route: one Tcl script a stage
PNR            ?= laypnr
PNR_THREADS    ?= 4
PNR_RUN        ?= $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit

# Steps of the layout tool's own, behind neutral names for the flow scripts
export PNR_HOOKS ?= tools/pnr_hooks.tcl

# Equivalence
EQUIV          ?= eqcheck

# Equivalence step of the placed netlist
include tools/equiv.mk
