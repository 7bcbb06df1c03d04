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

    # The models are written to the work folder and reach the views only once
    # their reset arcs are raised, so that a failed session leaves no
    # optimistic model behind that make would take as current
    foreach mode {func shift} {
        write_timing_model -scene $mode -library_name dufur_chip_${mode}_$corner -cell_name dufur_chip \
            $work/$corner/dufur_chip_${mode}_$corner.lib
    }

    # ------------------------------------------------------------------------
    # Reset arcs
    # ------------------------------------------------------------------------

    # rst_n is bounded by set_max_delay -ignore_clock_latency, but a model's
    # check arc counts from its clock pin, so the written rst_n arcs take off
    # the capture clock's insertion delay and are optimistic by it. Each row
    # of such an arc is raised by the latest capture clock arrival at that
    # row's clock transition, over the registers that rst_n reaches under the
    # clock. No register's bound can then be looser in the model than flat.

    # Check tables of one pin, with the lines that hold their values
    proc pin_tables {lines pin} {
        set stack {}
        set templates {}
        set tables {}
        for {set number 0} {$number < [llength $lines]} {incr number} {
            set line [lindex $lines $number]
            if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
                lappend stack [dict create group $group name $name tables {}]
                continue
            }
            if {[regexp {^\s*\}\s*$} $line]} {
                set top [lindex $stack end]
                set stack [lrange $stack 0 end-1]
                set parent [lindex $stack end]
                set owner [lindex $stack end-1]
                switch -glob -- [dict get $top group] {
                    lu_table_template {
                        dict set templates [dict get $top name] $top
                    }
                    *_constraint {
                        if {[dict get $parent group] eq "timing" && [dict get $owner group] eq "pin" &&
                            [dict get $owner name] eq $pin} {
                            dict lappend parent tables $top
                            lset stack end $parent
                        }
                    }
                    timing {
                        foreach table [dict get $top tables] {
                            set template [dict get $templates [dict get $table name]]
                            foreach key {variable_1 variable_2 index_1 index_2} {
                                if {![dict exists $table $key]} {
                                    dict set table $key [dict get $template $key]
                                }
                            }
                            foreach key {related_pin timing_type} {
                                dict set table $key [dict get $top $key]
                            }
                            lappend tables $table
                        }
                    }
                }
                continue
            }
            if {[llength $stack] == 0} {
                continue
            }
            set top [lindex $stack end]
            if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
                dict set top $key $value
            } elseif {[regexp {^\s*(index_[12])\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> key value]} {
                dict set top $key [split [string map {" " ""} $value] ","]
            } elseif {[regexp {^\s*values\s*\(} $line]} {
                dict set top first $number
                while {![regexp {\)\s*;\s*$} [lindex $lines $number]]} {
                    incr number
                }
                dict set top last $number
            }
            lset stack end $top
        }
        return $tables
    }

    # Latest capture clock arrival and latest bound (arrival and setup) of the
    # registers that rst_n reaches, by clock port, clock edge, rst_n edge and
    # the clock ports' transition
    proc reset_figures {mode slews} {
        set_mode $mode
        set ports {}
        foreach clock [all_clocks] {
            set sources [get_property $clock sources]
            if {[llength $sources] != 1 || [llength [get_ports -quiet [get_full_name $sources]]] != 1} {
                error "clock [get_name $clock] of $mode has no port of its own, as a model's arc needs"
            }
            dict set ports [get_name $clock] [get_full_name $sources]
        }
        set figures {}
        foreach slew $slews {
            set_input_transition $slew [get_ports [dict values $ports]]
            foreach {edge from} {rise -rise_from fall -fall_from} {
                set ends [find_timing_paths $from [get_ports rst_n] -path_delay max -scenes $mode \
                              -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    set clock [get_property $end endpoint_clock]
                    if {$clock in {"" NULL}} {
                        continue
                    }
                    set clock_edge [$end target_clk_edge]
                    set capture [$end target_clk_path]
                    if {$capture eq "NULL"} {
                        error "rst_n to [get_full_name [$end pin]] in $mode has no capture clock path"
                    }
                    set key [list [dict get $ports [get_name $clock]] [$clock_edge transition] $edge $slew]
                    set insertion [expr {[get_property $capture arrival] - [$clock_edge time] * 1e9}]
                    set bound [expr {([$end data_arrival_time] + [$end margin]) * 1e9}]
                    foreach {name value} [list insertion $insertion bound $bound] {
                        if {![dict exists $figures $key $name] || $value > [dict get $figures $key $name]} {
                            dict set figures $key $name $value
                        }
                    }
                }
            }
        }
        set_input_transition 0 [get_ports [dict values $ports]]
        return $figures
    }

    foreach mode {func shift} {
        set model $work/$corner/dufur_chip_${mode}_$corner.lib
        set file [open $model]
        set lines [split [read $file] "\n"]
        close $file

        # Setup and recovery tables of rst_n
        set tables {}
        foreach table [pin_tables $lines rst_n] {
            switch -- [dict get $table timing_type] {
                setup_rising - recovery_rising { dict set table clock_edge ^ }
                setup_falling - recovery_falling { dict set table clock_edge v }
                default { continue }
            }
            dict set table edge [string map {_constraint ""} [dict get $table group]]
            foreach {variable index} {variable_1 index_1 variable_2 index_2} {
                dict set table axis [dict get $table $variable] [list [string index $variable end] [dict get $table $index]]
            }
            if {![dict exists $table axis related_pin_transition] || ![dict exists $table axis constrained_pin_transition]} {
                error "$model: rst_n table [dict get $table group] of [dict get $table related_pin] has axes\
                       [dict keys [dict get $table axis]]"
            }
            lappend tables $table
        }

        set slews {}
        foreach table $tables {
            lappend slews {*}[lindex [dict get $table axis related_pin_transition] 1]
        }
        set figures [reset_figures $mode [lsort -unique -real $slews]]

        # Every register that rst_n reaches under a clock needs an arc
        set arcs {}
        foreach table $tables {
            dict set arcs [list [dict get $table related_pin] [dict get $table clock_edge] [dict get $table edge]] 1
        }
        dict for {key value} $figures {
            if {![dict exists $arcs [lrange $key 0 2]]} {
                error "$model: rst_n has no arc to [lindex $key 0] at clock edge [lindex $key 1] for its\
                       [lindex $key 2] edge, where the netlist has a path"
            }
        }

        foreach table $tables {
            lassign [dict get $table axis related_pin_transition] related_axis related_index
            lassign [dict get $table axis constrained_pin_transition] constrained_axis constrained_index
            set base [list [dict get $table related_pin] [dict get $table clock_edge] [dict get $table edge]]
            set text [join [lrange $lines [dict get $table first] [dict get $table last]] "\n"]
            set rows [lmap row [regexp -all -inline {"[^"]*"} $text] { split [string trim $row {"}] "," }]

            # Raised values, rounded up to the file's last digit. The
            # insertion grows with the clock transition, more slowly at the
            # larger ones, so a value interpolated between two rows would
            # fall short of it (1.7 ps on one arc). Each row therefore takes
            # the largest insertion of its own and its neighbouring rows. At
            # the session's own rst_n transition (0) the raised value must
            # cover the netlist's bound, or the arc was not what this assumes.
            set raised {}
            set added {}
            for {set i 0} {$i < [llength $rows]} {incr i} {
                set row {}
                for {set j 0} {$j < [llength [lindex $rows $i]]} {incr j} {
                    set position [expr {$related_axis == 1 ? $i : $j}]
                    set slew [lindex $related_index $position]
                    set key [concat $base [list $slew]]
                    set largest {}
                    foreach neighbour [list [expr {$position - 1}] $position [expr {$position + 1}]] {
                        if {$neighbour < 0 || $neighbour >= [llength $related_index]} continue
                        set near [concat $base [list [lindex $related_index $neighbour]]]
                        if {![dict exists $figures $near]} {
                            error "$model: rst_n arc to [lindex $base 0] ([dict get $table timing_type],\
                                   [dict get $table group]) has no insertion figure at clock transition\
                                   [lindex $related_index $neighbour]"
                        }
                        lappend largest [dict get $figures $near insertion]
                    }
                    set insertion [expr {ceil([tcl::mathfunc::max {*}$largest] * 1e5) / 1e5}]
                    dict set added $slew $insertion
                    set value [expr {[lindex $rows $i $j] + $insertion}]
                    set constrained [lindex $constrained_index [expr {$related_axis == 1 ? $j : $i}]]
                    if {$constrained == 0 && $value < [dict get $figures $key bound] - 1e-4} {
                        error "$model: rst_n arc to [lindex $base 0] at clock transition $slew stays below\
                               the netlist's bound, [format %.5f $value] against\
                               [format %.5f [dict get $figures $key bound]] ns"
                    }
                    lappend row [string trimright [string trimright [format %.5f $value] 0] .]
                }
                lappend raised $row
            }

            set next 0
            for {set number [dict get $table first]} {$number <= [dict get $table last]} {incr number} {
                set line [lindex $lines $number]
                set text ""
                set start 0
                foreach match [regexp -all -inline -indices {"[^"]*"} $line] {
                    lassign $match from to
                    append text [string range $line $start [expr {$from - 1}]] \"[join [lindex $raised $next] ,]\"
                    incr next
                    set start [expr {$to + 1}]
                }
                lset lines $number [append text [string range $line $start end]]
            }
            puts "views: rst_n [dict get $table timing_type] [dict get $table group] to [lindex $base 0] in $mode\
                  raised by [join [lmap {slew insertion} $added { format %s:%.5f $slew $insertion }] { }] ns"
        }

        set file [open $views/dufur_chip_${mode}_$corner.lib.new w]
        puts -nonewline $file [join $lines "\n"]
        close $file
        file rename -force $views/dufur_chip_${mode}_$corner.lib.new $views/dufur_chip_${mode}_$corner.lib
    }
}
