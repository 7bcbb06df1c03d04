# ============================================================================
# dufur_spare.toml
# Sign-off configuration of release 1.0 with spare cells
# ============================================================================

include = ["signoff/dufur.limits.toml", "signoff/dufur_chip.toml"]
design  = "design.json"

# The spare layout's build folder, build/spare/flow unless -D flow=... names
# another, and release 1.0's final layout that it starts from
[vars]
flow = "build/spare/flow"
base = "build/flow"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dufur_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dufur_shift.sdc"]

# Spare cells are the only change. The fill cells that make way for them
# are not compared by the check, so naming them would fail its list item.
[frozen]
start  = "$base/final/dufur_chip.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare cells and their tie cells (instances spare_c<cluster>_*) are added by the ECO, with their own tie nets and clock pins tied low; every other cell keeps its place, size and connections"

# Targets of the ECO on the frozen figures
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Only the spares' own tie nets are routed
[[goal]]
figure = "nets_rerouted"
min    = 342
max    = 342

# Faults of this project, each planted in a copy and caught by an own check
[[fault]]
name    = "bist_reads_nothing"
patch   = "tests/own/faults/bist_no_read.patch"
command = "make bist-faults"
says    = "BIST did not name the macro with the stuck cell"

[[fault]]
name    = "fft_gate_open_on_direct_path"
patch   = "tests/own/faults/fft_gate_direct.patch"
command = "make bench-checks"
says    = "FFT gate enable is 1 with no frame on the FFT path"

[[fault]]
name    = "bist_gate_open"
patch   = "tests/own/faults/bist_gate_open.patch"
command = "make bench-checks"
says    = "clk_mbist runs with no BIST request"
