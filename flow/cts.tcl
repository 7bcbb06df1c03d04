# ============================================================================
# cts.tcl
# Clock trees, then timing and hold repair on them
# ============================================================================

source flow/setup.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

# The six root gates of the core clock and their enable registers sit at
# the core centre, where the trunk ends, so that each unit's branch starts
# from the middle of the die. They stand in a column, each register beside
# its gate, and are then legalized.
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The register behind a gate's enable, through buffers
proc enable_register {gate} {
    set net [[$gate findITerm GATE] getNet]
    while 1 {
        set inst [driver_inst $net]
        if {$inst eq "NULL"} {
            return NULL
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

set row 0
set root_gates {}
foreach unit {cap chn fft cnl tlp mbist} {
    set gate [$block findInst u_core/u_crg/u_gate_$unit/u_cell]
    set y [expr {$centre_y + ($row - 3) * 3.78}]
    $gate setLocation [expr {round($centre_x * $dbu)}] [expr {round($y * $dbu)}]
    set register [enable_register $gate]
    if {$register ne "NULL" && [string match sg13g2_sdf* [[$register getMaster] getName]]} {
        $register setLocation [expr {round(($centre_x - 18.0) * $dbu)}] [expr {round($y * $dbu)}]
    }
    puts [format "cts: root gate %-6s at (%.1f, %.1f), enable register %s" $unit $centre_x $y \
        [expr {$register eq "NULL" ? "none" : [$register getName]}]]
    lappend root_gates $gate
    incr row
}
detailed_placement

# Fixed from here on, so that later moves for timing leave the root in place
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so sink clusters hold 8
# at most. The skew bound keeps the builder from spending skew on timing.
# Gates are not copied, so that the netlist keeps the synthesized gates.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -no_gate_clones

report_cts -out_file $build/cts/cts.rpt

# ----------------------------------------------------------------------------
# Repair on the built trees
# ----------------------------------------------------------------------------

source flow/corners.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# Hold at 0.1 ns, which the SRAM inputs need at sign-off
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints

save_stage cts
write_verilog $build/cts/dufur_chip.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set reports $build/cts
report_design_area
report_design_area > $reports/area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_scenes
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_slow > $reports/latency.rpt
report_clock_skew -scenes func_slow
report_clock_skew -scenes func_slow > $reports/skew.rpt
report_clock_skew -hold -scenes func_fast >> $reports/skew.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
