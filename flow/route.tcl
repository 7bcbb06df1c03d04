# ============================================================================
# route.tcl
# Global routing, antenna repair and detailed routing
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source $::env(PNR_HOOKS)
set block [ord::get_db_block]

set reports $build/route
file mkdir $reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Layers and their reserve are those of flow/setup.tcl: Metal1 to Metal5,
# with 0.65 kept back on Metal2, 0.5 on Metal3 and 0.15 above, because
# crowding Metal2 slows detailed routing most
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "route: global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# The route is judged here: global_route stops the stage on overflow,
# since detailed routing would not close on it.

# Setup reads worse on global routes than on the placement. Repair takes
# back what it can before the detailed route, then hold again.
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
puts "route: global route after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# The reset trees of flow/cts.tcl are freed again, so that antenna repair
# can reach their nets
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
        if {[string match reset_tree* [[$iterm getInst] getName]]} {
            $net setDoNotTouch 0
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/drc.rpt -droute_time_limit 5400 -verbose 1

# A ring of wire is no violation to the router but is one to the wiring
# check, so rings are opened
route_clean_up

detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [llength [regexp -all -inline {violation type} [read [open $reports/drc_check.rpt]]]]
puts "route: detailed route violations $violations"
check_antennas -report_file $reports/antenna.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints

save_stage route
write_verilog $build/route/dufur_chip.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_design_area
report_design_area > $reports/area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_scenes
report_clock_latency -scenes func_slow > $reports/latency.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
