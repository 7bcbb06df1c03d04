# ============================================================================
# views.tcl
# Hand-off views of the finished chip
# ============================================================================

set views $::env(FLOW_BUILD)/views
set work  $::env(FLOW_BUILD)/views_work
file mkdir $views $work

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]

if {$corner eq ""} {

    # ------------------------------------------------------------------------
    # Layout views
    # ------------------------------------------------------------------------

    source flow/setup.tcl
    source flow/corners.tcl

    # The platform's rules, the kit's reference set, hold one model, so one
    # SPEF serves every corner. The kit's min and max sets come from another
    # extractor and are not used.
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $views/dufur_chip.spef

    write_abstract_lef -bloat_occupied_layers $views/dufur_chip.lef
    write_verilog $views/dufur_chip.v

    # Constraints with the built clock trees, as flow/corners.tcl reads them
    foreach mode {func shift} {
        write_sdc -mode $mode $views/dufur_chip_$mode.sdc
    }

} else {

    # ------------------------------------------------------------------------
    # Timing views of one corner
    # ------------------------------------------------------------------------

    # Only this corner's libraries (VIEWS_LIBERTY) are loaded. With several
    # corners loaded, a fast view can take the slow corner's clock-to-output
    # and hide hold misses.
    set libraries $::env(VIEWS_LIBERTY)
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(FLOW_INPUT)

    # The model would count the board's driving cell into every arc of its
    # port, so it is timed from a copy of the constraints without the
    # set_driving_cell lines that name a library cell
    set ::clock_tree_built 1
    file mkdir $work/$corner
    foreach mode {func shift} {
        set file [open constraints/dufur_$mode.sdc]
        set text [string map [list "\\\n" " "] [read $file]]
        close $file
        set kept [lmap line [split $text "\n"] {
            expr {[regexp {^\s*set_driving_cell\s.*-lib(_cell|rary)\s} $line] ? [continue] : $line}
        }]
        set copy $work/$corner/dufur_$mode.sdc
        set file [open $copy w]
        puts -nonewline $file [join $kept "\n"]
        close $file

        read_sdc -mode $mode $copy
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    foreach mode {func shift} {
        define_scene $mode -mode $mode -liberty $libraries
    }

    read_spef $views/dufur_chip.spef

    foreach mode {func shift} {
        write_timing_model -scene $mode -library_name dufur_chip_${mode}_$corner -cell_name dufur_chip \
            $views/dufur_chip_${mode}_$corner.lib
    }
}
