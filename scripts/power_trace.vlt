// ============================================================================
// power_trace.vlt
// Activity dump limited to the chip's own nets
// ============================================================================

`verilator_config

// Cell, pad and macro models stay out of the dump, which would otherwise
// hold eight times as many signals and slow the run tenfold. The testbench
// stays in, since a scope left out takes the chip below it along.
tracing_off -file "*/cells.v"
tracing_off -file "*/power_cells.v"
tracing_off -file "*/sg13g2_io.v"
tracing_off -file "*/RM_IHPSG13_*"
