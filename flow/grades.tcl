# ============================================================================
# grades.tcl
# Flow settings that differ between the speed grades
# ============================================================================

# The constraints take the core period from CORE_PERIOD. Release 1.0 keeps
# the settings that it was signed off with, so that its layout rebuilds
# unchanged. Only the stages that read a setting source this file.
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
array set grade_setting {
    lockup_place        launch
    eco_setup_margin    0.07
    eco_repair_options  {-skip_pin_swap}
}

if {$grade eq "150"} {
    # Lockup latch outputs have half a period in the function mode's timing,
    # so the latches stand beside the flip-flop that takes their bit. The ECO
    # sizes cells only, because the layout tool's buffering stops with an
    # internal error on this layout (tools/README.rst). Its margin covers the
    # grounded metal fill (0.143 ns in the sign-off's timing on the worst
    # path) and the sign-off's extraction, which reads that path 0.140 ns
    # slower than this flow's, with 0.05 ns to spare.
    array set grade_setting {
        lockup_place        capture
        eco_setup_margin    0.35
        eco_repair_options  {-skip_pin_swap -skip_buffering}
    }
} elseif {$grade ne ""} {
    error "no flow settings for speed grade $grade"
}
