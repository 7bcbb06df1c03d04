# ============================================================================
# corners.tcl
# Function and shift modes at slow and fast corners
# ============================================================================

# Sourced after flow/setup.tcl once the clock trees are built. The
# constraints are read again with the trees in place, as at sign-off, and
# the shift mode stands beside the function mode, so that hold is repaired
# on the scan paths too. The slow corner binds setup and the fast corner
# hold.
set ::clock_tree_built 1
read_sdc -mode func  constraints/dufur_func.sdc
read_sdc -mode shift constraints/dufur_shift.sdc
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $macros {
    lappend slow_libs $srams/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs $srams/lib/${macro}_fast_1p32V_m55C.lib
}
foreach lib $fast_libs {
    read_liberty $lib
}
define_scene func_slow  -mode func  -liberty $slow_libs
define_scene func_fast  -mode func  -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

set scenes {func_slow func_fast shift_slow shift_fast}

# Worst setup and hold path of each scene and group
proc report_scenes {} {
    foreach scene $::scenes {
        puts "scene $scene"
        report_checks -path_delay max -scenes $scene -format end -group_path_count 1
        report_checks -path_delay min -scenes $scene -format end -group_path_count 1
    }
}
