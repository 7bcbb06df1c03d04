# ============================================================================
# dufur_150.toml
# Sign-off configuration of the 150 MHz speed grade
# ============================================================================

include = ["signoff/dufur_150.limits.toml", "signoff/dufur_chip.toml"]
design  = "design_150.json"

# The flow's build folder, build/grade_150/flow unless -D flow=... names another
[vars]
flow = "build/grade_150/flow"

# Modes, with the core period of the grade
[[mode]]
name = "func"
sdc  = ["constraints/dufur_func.sdc"]
vars = { CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc  = ["constraints/dufur_shift.sdc"]
vars = { CORE_PERIOD = "6.667" }

# Faults of this project, each planted in a copy and caught by an own check
[[fault]]
name    = "bist_reads_nothing"
patch   = "tests/own/faults/bist_no_read.patch"
command = "make bist-faults GRADE=150"
says    = "BIST did not name the macro with the stuck cell"

[[fault]]
name    = "fft_gate_open_on_direct_path"
patch   = "tests/own/faults/fft_gate_direct.patch"
command = "make bench-checks GRADE=150"
says    = "FFT gate enable is 1 with no frame on the FFT path"

[[fault]]
name    = "bist_gate_open"
patch   = "tests/own/faults/bist_gate_open.patch"
command = "make bench-checks GRADE=150"
says    = "clk_mbist runs with no BIST request"
