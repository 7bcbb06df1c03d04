# ============================================================================
# place.tcl
# Timing-driven placement with repair
# ============================================================================

source flow/setup.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets left to later stages
# ----------------------------------------------------------------------------

# scan_en reaches every flip-flop. Its buffer tree is built once the chains
# are stitched, so placement neither buffers nor sizes it. Clock nets wait
# for the tree in the same way, which repairs leave alone anyway.
set scan_en [[[$block findInst pad_scan_en] findITerm p2c] getNet]
set_dont_touch [get_nets [$scan_en getName]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Logic and pin order stay as synthesis wrote them, so that the placed
# netlist stays close to the synthesized one for the equivalence check. The
# repair meets the period without them.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# Legal places, out of the macro halos, for the stitching that follows
detailed_placement
check_placement

unset_dont_touch [get_nets [$scan_en getName]]

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints

save_stage place
write_verilog $build/place/dufur_chip.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set reports $build/place
report_design_area
report_design_area > $reports/area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
