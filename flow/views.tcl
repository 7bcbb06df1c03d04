# ============================================================================
# views.tcl
# Hand-off views of the finished chip
# ============================================================================

set views $::env(VIEWS_BUILD)
set work  $::env(VIEWS_WORK)
file mkdir $views $work

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]

if {$corner eq ""} {

    # ------------------------------------------------------------------------
    # Layout views
    # ------------------------------------------------------------------------

    source flow/setup.tcl
    source flow/corners.tcl

    write_abstract_lef -bloat_occupied_layers $views/dufur_chip.lef
    write_verilog $views/dufur_chip.v

    # Constraints with the built clock trees, as flow/corners.tcl reads them.
    # write_sdc names the slow library in set_driving_cell, which a timer of
    # another corner does not have, so the name is taken out.
    foreach mode {func shift} {
        write_sdc -mode $mode $work/dufur_chip_$mode.sdc
        set file [open $work/dufur_chip_$mode.sdc]
        set text [read $file]
        close $file
        regsub -all {(set_driving_cell\s+)-library\s+\S+\s+} $text {\1} text
        set file [open $views/dufur_chip_$mode.sdc w]
        puts -nonewline $file $text
        close $file
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    # flow/setup.tcl sources the platform's setRC.tcl, which puts the vias at
    # a tenth of the kit's resistance for the estimates. The extraction takes
    # the technology LEF's values, as the sign-off's does.
    set file [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    foreach line [split [read $file] "\n"] {
        regsub {#.*} $line {} line
        regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut($layer) 1
        }
        if {[info exists cut($layer)] && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $file

    # The platform's rules, the kit's reference set, hold one model
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

    # A pad's net joins the pad cell, its bond pad and the port by abutment
    # and has no wire. The extraction would put the pins' own metal on it
    # (1.62 pF), which the pads' Liberty already holds and the sign-off's
    # extraction leaves out, so nets without a wire are not written.
    set routed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            lappend routed [$net getName]
        }
    }
    write_spef -nets $routed $work/dufur_chip_nominal.spef

    # Each corner's file holds the nominal values under its own capacitance
    # unit, the scale that the sign-off's timing gives that corner
    set nominal [open $work/dufur_chip_nominal.spef]
    foreach {spef_corner scale} $::env(VIEWS_SPEF_SCALES) {
        seek $nominal 0
        set spef [open $views/dufur_chip_$spef_corner.spef.new w]
        while {[gets $nominal line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                if {![regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                    error "unexpected capacitance unit in the extraction: $line"
                }
                puts $spef "*C_UNIT $scale PF"
                break
            }
            puts $spef $line
        }
        fcopy $nominal $spef
        close $spef
        file rename -force $views/dufur_chip_$spef_corner.spef.new $views/dufur_chip_$spef_corner.spef
    }
    close $nominal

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

    read_spef $views/dufur_chip_$corner.spef

    foreach mode {func shift} {
        write_timing_model -scene $mode -library_name dufur_chip_${mode}_$corner -cell_name dufur_chip \
            $views/dufur_chip_${mode}_$corner.lib
    }
}
