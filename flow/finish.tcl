# ============================================================================
# finish.tcl
# Filler cells, final database and sign-off views
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source $::env(PNR_HOOKS)

set reports $build/final
file mkdir $reports

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Fill cells alone, as released, though decap cells pass DRC too (run D1)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Spare cells come in through a DEF, which holds no dont_touch, so they and
# their nets get it again here and no later repair uses them unasked
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
if {$spares > 0} {
    puts "finish: $spares spare cells kept untouched"
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/drc.rpt
set violations [llength [regexp -all -inline {violation type} [read [open $reports/drc.rpt]]]]
puts "finish: routing violations $violations"
set opens [wiring_faults]
puts "finish: wiring faults $opens"

# Timing on extracted wires, with the platform's extraction rules
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing

check_macros
check_supplies
check_constraints

save_stage final
write_verilog $build/final/dufur_chip.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_design_area > $reports/area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
sta::redirect_file_begin $reports/scenes.rpt
report_scenes
sta::redirect_file_end
report_clock_latency -scenes func_slow > $reports/latency.rpt
report_clock_skew -scenes func_slow > $reports/skew.rpt

# Paths of every scene, since the worst recovery path (rst_n through the
# synchronizers' bypass) is timed in shift mode alone
report_checks -path_delay max -scenes $scenes -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -scenes $scenes -group_path_count 3 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
