# ============================================================================
# dufur_shift.sdc
# Scan shift mode constraints of the Dufur-PM chip
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 50.000 [get_ports core_clk]

set_clock_uncertainty -setup 0.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Shift holds test_mode and scan_en high. The test clock muxes then put the
# ADC and host trees on core_clk, every clock gate is open, the reset
# synchronizers are bypassed and each scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# Core period of the speed grade, as in the function mode
set core_period 7.272
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

# rst_n stays asynchronous in test and reaches every flip-flop directly, so
# its paths get the same bound as in operation and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Tester ports (clk_scan)
# ----------------------------------------------------------------------------

# Scan inputs on adc_data and scan outputs on out_data, with the tester
# timing of the remaining data pins
set_input_delay  -clock clk_scan -max 15.0 [get_ports {adc_data* host_data* host_valid}]
set_input_delay  -clock clk_scan -min  0.0 [get_ports {adc_data* host_data* host_valid}]
set_output_delay -clock clk_scan -max 15.0 [get_ports {out_data* out_valid}]
set_output_delay -clock clk_scan -min  0.0 [get_ports {out_data* out_valid}]
