# ============================================================================
# eco.tcl
# Timing repair on extracted wires of the routed design
# ============================================================================

source flow/setup.tcl
source flow/grades.tcl
source flow/corners.tcl
source $::env(PNR_HOOKS)

set reports $build/eco
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The route stage repairs on global-route estimates. The last misses show
# only on extracted wires, as the sign-off command reads them, so they are
# judged and mended here.
set rules $platform/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
sta::redirect_file_begin $reports/scenes_before.rpt
report_scenes
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is aimed beyond zero by the grade's margin, 70 ps for release 1.0,
# because the metal fill that the GDS stage adds costs up to 62 ps on its
# worst path and this extraction does not see it (fill timing record). Hold
# is aimed 50 ps beyond zero, which covers the difference between this
# extraction and the sign-off command's. Logic and pins are kept, as in the
# earlier repairs, and the grade's options apply.
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_extracted_timing $rules $grade_setting(eco_setup_margin) 0.05 $grade_setting(eco_repair_options)
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"

route_clean_up
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [llength [regexp -all -inline {violation type} [read [open $reports/drc_check.rpt]]]]
puts "eco: detailed route violations $violations"
check_antennas -report_file $reports/antenna.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_placement
check_macros
check_supplies
check_constraints

save_stage eco
write_verilog $build/eco/dufur_chip.v

extract_parasitics -ext_model_file $rules -for_timing
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
sta::redirect_file_begin $reports/scenes.rpt
report_scenes
sta::redirect_file_end
report_checks -path_delay min -scenes $scenes -group_path_count 3 -format full_clock_expanded > $reports/hold.rpt
report_checks -path_delay max -scenes $scenes -group_path_count 3 -format full_clock_expanded > $reports/setup.rpt
