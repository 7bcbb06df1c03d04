# ============================================================================
# pnr_hooks.tcl
# Layout tool steps outside OpenROAD's command set
# ============================================================================

# Rings of wire and the router's last markers
proc route_clean_up {} {
    finish_route
}

# Opens, dead ends, rings and joints of the wiring, as a count
proc wiring_faults {} {
    check_wiring
}

# Repair on extracted wires. Each round routes and extracts again, and a
# round that makes timing worse is taken back. The options are those of
# OpenROAD's repair_timing, for setup and hold alike. The round of design
# repair is left out: its buffering stopped with an internal error (index
# out of bounds in buf/sites.rs) on the output pads' nets, whose 10 pF load
# lies above the pad's stated limit by intent.
proc repair_extracted_timing {rules setup_margin hold_margin options} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -repair_args $options -hold_args $options -skip_design
}
