# Dufur-PM phase meter chip, 150 MHz grade: the specification's sign-off targets

kind = "block"
kit  = "ihp-sg13g2"

# Planned 32,000 cells before synthesis, about 54,000 at LANES = 3 after the
# trial synthesis; the setting stays at twice the first estimate
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% at 1.25 times full-load power, so 1.6% at the full-load workload
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# Gray pointers and asynchronous inputs stay within one core period
max_delay_ns = 6.667

# Clocks by mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["clk_adc"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["clk_host"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.2]

# Functional ports, against the clock pin's edge at the pad
[[timing.port]]
name     = ["adc_data*"]
modes    = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name     = ["host_data*", "host_valid"]
modes    = ["func"]
input_ns = [2.0, 9.0]

[[timing.port]]
name      = ["out_data*", "out_valid"]
modes     = ["func"]
output_ns = [0.0, 8.0]

# Scan shift at 20 MHz, tester timing on every port that has a delay
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 15.0]
output_ns = [0.0, 15.0]

# Board drive and load on every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0

# Throughput of the full-load workload: every enabled tone updated every frame
[[goal]]
figure = "bench_tone_updates_per_frame"
min    = 8.0

# Outline of release 1.0, unchanged for this grade: a 2419 um square die
[[goal]]
figure = "die_area_um2"
max    = 5852000
