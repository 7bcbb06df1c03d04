# ============================================================================
# views_agree.tcl
# Hand-off views timed afresh against the sign-off
# ============================================================================

set part   $::env(AGREE_PART)
set mode   $::env(AGREE_MODE)
set corner $::env(AGREE_CORNER)
set views  $::env(AGREE_VIEWS)
set out    $::env(AGREE_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# Worst setup and hold slack of the paths that start at each input port or
# end at each output port, with the period of the clock that checks them and
# the latest and earliest arrival at each output. Ports that are clocks, or
# whose paths are all held by case analysis, give none. A port whose worst
# path is bounded by set_max_delay is marked and also gets its worst setup
# slack under each clock, since a model carries such a bound as one arc for
# each clock pin.
proc port_slacks {} {
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] $port
    }
    set table {}
    foreach name [lsort [dict keys $ports]] {
        set port [dict get $ports $name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set row {}
        foreach {kind check} {max setup min hold} {
            set ends [find_timing_paths $side $port -path_delay $kind -group_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                continue
            }
            set end [lindex $ends 0]
            set clock [get_property $end endpoint_clock]
            dict set row $check [format %.4f [get_property $end slack]]
            if {$side eq "-to"} {
                set arrival [get_property [lindex [get_property $end points] end] arrival]
                dict set row [expr {$kind eq "max" ? "latest" : "earliest"}] [format %.4f $arrival]
            }
            dict set row period [expr {$clock in {"" NULL} ? 0 : [get_property $clock period]}]
            if {[$end is_path_delay]} {
                dict set row bound 1
                if {$kind eq "max" && $clock in {"" NULL}} {
                    dict set row open [format %.4f [get_property $end slack]]
                }
            }
        }
        if {[dict exists $row bound]} {
            set clocks {}
            foreach clock [all_clocks] {
                if {$side eq "-from"} {
                    set ends [find_timing_paths -from $port -to $clock -path_delay max -group_path_count 1]
                } else {
                    set ends [find_timing_paths -from $clock -to $port -path_delay max -group_path_count 1]
                }
                if {[llength $ends] > 0} {
                    dict set clocks [get_name $clock] [format %.4f [get_property [lindex $ends 0] slack]]
                }
            }
            dict set row clocks $clocks
        }
        if {[dict size $row] > 0} {
            dict set table $name $row
        }
    }
    return $table
}

set failed 0
proc fault {text} {
    puts "FAIL $text"
    set ::failed 1
}

if {$part eq "flat"} {

    # ------------------------------------------------------------------------
    # Flat netlist against the sign-off run
    # ------------------------------------------------------------------------

    foreach library $::env(AGREE_LIBERTY) {
        read_liberty $library
    }
    read_verilog $views/dufur_chip.v
    link_design dufur_chip
    read_sdc $views/dufur_chip_$mode.sdc

    # Analysis as at sign-off
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    read_spef $views/dufur_chip_$corner.spef

    # Only the pads' nets, which have no wire, and outputs on no net, as the
    # spare cells' are, may lack parasitics. A SPEF whose names miss the
    # netlist leaves thousands of drivers bare.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        error "cannot read the parasitic annotation report"
    }
    set stray {}
    set open 0
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set driver [string trim $line]
        if {$driver eq "" || [regexp {^Found } $driver]} {
            continue
        }
        if {[llength [get_ports -quiet $driver]] > 0} {
            continue
        }
        set pin [get_pins -quiet $driver]
        if {[llength $pin] > 0 && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr open
            continue
        }
        if {[llength $pin] == 0 || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] == 0} {
            lappend stray $driver
        }
    }
    puts "parasitics: $bare drivers without parasitics, $open of them on no net, [llength $stray] off the pads' nets"
    if {[llength $stray] > 0} {
        fault "$mode $corner: [llength $stray] drivers have no parasitics, such as [lrange $stray 0 4]"
    }

    # Figures of the sign-off run
    set file [open $::env(AGREE_SIGNOFF)]
    set report [read $file]
    close $file
    set worst [dict create setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]]
    set tolerance [dict create setup $::env(AGREE_SETUP_NS) hold $::env(AGREE_HOLD_NS)]
    set result [open $out/flat_${mode}_$corner.txt w]
    foreach check {setup hold} {
        set views_ns [expr {[dict get $worst $check] * 1e9}]
        if {![regexp "\"${check}_slack_${mode}_${corner}_ns\":\\s*(\[-0-9.eE+\]+)" $report -> signoff_ns]} {
            error "$::env(AGREE_SIGNOFF) has no ${check}_slack_${mode}_${corner}_ns"
        }
        set difference [expr {$views_ns - $signoff_ns}]
        set line [format "%-5s %-5s %-16s views %+.4f  sign-off %+.4f  difference %+.4f  tolerance %.3f" \
                      $check $mode $corner $views_ns $signoff_ns $difference [dict get $tolerance $check]]
        puts $line
        puts $result $line
        if {abs($difference) > [dict get $tolerance $check]} {
            fault "$check slack of $mode at $corner differs from the sign-off by [format %.4f $difference] ns"
        }
    }
    close $result

    set ports [port_slacks]
    set file [open $out/ports_${mode}_$corner.txt w]
    puts $file $ports
    close $file

    # Margins and output times of each port group, for the integration notes
    set groups {}
    dict for {port row} $ports {
        regsub {\[\d+\]$} $port {} group
        dict for {key value} $row {
            if {$key ni {setup hold latest earliest}} {
                continue
            }
            if {[dict exists $groups $group $key]} {
                set other [dict get $groups $group $key]
                set value [expr {$key eq "latest" ? max($value, $other) : min($value, $other)}]
            }
            dict set groups $group $key $value
        }
    }
    set file [open $out/margins_${mode}_$corner.txt w]
    dict for {group row} $groups {
        puts $file [format "%-5s %-16s %-10s %s" $mode $corner $group \
                        [join [lmap {key value} $row { format "%s %+.3f" $key $value }] "  "]]
    }
    close $file

    # Pins over their Liberty limits, for the integration notes
    report_check_types -max_capacitance -max_slew -violators -digits 3 > $out/limits_${mode}_$corner.txt

} else {

    # ------------------------------------------------------------------------
    # Timing model against the flat netlist
    # ------------------------------------------------------------------------

    # The cells' library gives the board's driving cell of the constraints
    read_liberty [lindex $::env(AGREE_LIBERTY) 0]
    read_liberty $views/dufur_chip_${mode}_$corner.lib

    # A board that holds the chip alone, with the chip's ports
    set file [open $views/dufur_chip.v]
    set names {}
    set declarations {}
    while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend names $name
            lappend declarations "$direction $range$name;"
        }
    }
    close $file
    if {[llength $names] == 0} {
        error "no ports found in $views/dufur_chip.v"
    }
    set board [open $out/dufur_board.v w]
    puts $board "module dufur_board ([join $names {, }]);"
    foreach declaration $declarations {
        puts $board "  $declaration"
    }
    puts $board "  dufur_chip chip ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $board "endmodule"
    close $board
    read_verilog $out/dufur_board.v
    link_design dufur_board
    read_sdc $views/dufur_chip_$mode.sdc
    set_operating_conditions -analysis_type on_chip_variation

    set file [open $out/ports_${mode}_$corner.txt]
    set flat [read $file]
    close $file
    set model [port_slacks]

    # Each port's slack is its arc seen from the board, so the two must agree
    # within a share of the period of the clock that checks the port
    set share $::env(AGREE_ARC_SHARE)

    # A port bounded by set_max_delay is judged clock by clock, and the model
    # may be pessimistic but never optimistic beyond rounding
    set optimism 0.001

    set result [open $out/model_${mode}_$corner.txt w]
    dict for {port row} $flat {
        foreach check {setup hold} {
            if {![dict exists $row $check]} {
                continue
            }
            set period [dict get $row period]
            if {[dict exists $row bound] && $check eq "hold"} {
                set line [format "%-5s %-5s %-16s %-13s flat %+.4f  (path delay bound on hold)" \
                              $check $mode $corner $port [dict get $row $check]]
                puts $line
                puts $result $line
                fault "$port has a hold path under a path delay bound in the flat netlist of $mode at $corner,\
                       which the model cannot be judged on"
                continue
            }
            if {[dict exists $row bound]} {
                set clocks [expr {[dict exists $model $port clocks] ? [dict get $model $port clocks] : {}}]
                dict for {clock flat_ns} [dict get $row clocks] {
                    if {![dict exists $clocks $clock]} {
                        set line [format "%-5s %-5s %-16s %-13s %-9s flat %+.4f  model none" \
                                      $check $mode $corner $port $clock $flat_ns]
                        puts $line
                        puts $result $line
                        fault "$port has a $check path under $clock in the flat netlist and no arc of that clock\
                               in the model of $mode at $corner"
                        continue
                    }
                    set model_ns [dict get $clocks $clock]
                    set line [format "%-5s %-5s %-16s %-13s %-9s flat %+.4f  model %+.4f  pessimism %+.4f" \
                                  $check $mode $corner $port $clock $flat_ns $model_ns [expr {$flat_ns - $model_ns}]]
                    puts $line
                    puts $result $line
                    if {$model_ns - $flat_ns > $optimism} {
                        fault "$check arc of $port to $clock in the model of $mode at $corner is\
                               [format %.4f [expr {$model_ns - $flat_ns}]] ns optimistic against flat timing"
                    }
                }
                dict for {clock model_ns} $clocks {
                    if {![dict exists $row clocks $clock]} {
                        set line [format "%-5s %-5s %-16s %-13s %-9s flat none  model %+.4f  (no flat path, not judged)" \
                                      $check $mode $corner $port $clock $model_ns]
                        puts $line
                        puts $result $line
                    }
                }
                if {[dict exists $row open]} {
                    set line [format "%-5s %-5s %-16s %-13s %-9s flat %+.4f  (ends where no clock checks it, not judged)" \
                                  $check $mode $corner $port none [dict get $row open]]
                    puts $line
                    puts $result $line
                }
                if {[dict size [dict get $row clocks]] == 0} {
                    fault "$port is bounded in the flat netlist of $mode at $corner but reaches no register\
                           that a clock checks, so its model arcs cannot be judged"
                }
                continue
            }
            if {![dict exists $model $port $check]} {
                set line [format "%-5s %-5s %-16s %-13s flat %+.4f  model none" $check $mode $corner $port [dict get $row $check]]
                puts $line
                puts $result $line
                fault "$port has a $check path in the flat netlist and none in the model of $mode at $corner"
                continue
            }
            set difference [expr {[dict get $model $port $check] - [dict get $row $check]}]
            set line [format "%-5s %-5s %-16s %-13s flat %+.4f  model %+.4f  difference %+.4f  limit %.3f" \
                          $check $mode $corner $port [dict get $row $check] [dict get $model $port $check] \
                          $difference [expr {$share * $period}]]
            puts $line
            puts $result $line
            if {abs($difference) > $share * $period} {
                fault "$check arc of $port in the model of $mode at $corner is [format %.4f $difference] ns off flat timing"
            }
        }
    }
    close $result
}

exit $failed
