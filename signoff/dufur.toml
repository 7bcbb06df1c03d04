# ============================================================================
# dufur.toml
# Sign-off configuration of release 1.0 at 137.5 MHz
# ============================================================================

include = ["signoff/dufur.limits.toml", "signoff/dufur_chip.toml"]
design  = "design.json"

# The flow's build folder, build/flow unless -D flow=... names another
[vars]
flow = "build/flow"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dufur_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dufur_shift.sdc"]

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
