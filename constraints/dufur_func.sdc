# ============================================================================
# dufur_func.sdc
# Functional mode constraints of the Dufur-PM chip
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core period of the speed grade, 7.272 ns unless CORE_PERIOD names another.
# Every bound below that follows the core clock is derived from it.
set core_period 7.272
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

create_clock -name clk_core -period $core_period [get_ports core_clk]
create_clock -name clk_adc  -period 25.000 [get_ports adc_clk]
create_clock -name clk_host -period 20.000 [get_ports host_clk]

set_clock_uncertainty -setup 0.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode and scan_en are held low in operation. This selects the ADC and
# host clocks at the test clock muxes and the functional data input of every
# scan flip-flop, and keeps the packet resets and reset synchronizers active.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to every clock and is released through a synchronizer
# in each domain, so its paths get a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# ADC interface (clk_adc)
# ----------------------------------------------------------------------------

# The port budgets of pads count from the clock's edge at its pin, so the
# delays name the clock alone, with no reference register
set_input_delay -clock clk_adc -max 11.0 [get_ports adc_data*]
set_input_delay -clock clk_adc -min  0.0 [get_ports adc_data*]

# ----------------------------------------------------------------------------
# Host link (clk_host)
# ----------------------------------------------------------------------------

# Delays count from the host_clk edge at its pin
set_input_delay  -clock clk_host -max 9.0 [get_ports {host_data* host_valid}]
set_input_delay  -clock clk_host -min 2.0 [get_ports {host_data* host_valid}]
set_output_delay -clock clk_host -max 8.0 [get_ports {out_data* out_valid}]
set_output_delay -clock clk_host -min 0.0 [get_ports {out_data* out_valid}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing passes a synchronizer or a
# Gray-pointer FIFO, so each direction is bounded to one core period, without
# clock latency, to keep pointer bits and FIFO words within one sampling edge,
# and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_adc]  -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_adc]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
