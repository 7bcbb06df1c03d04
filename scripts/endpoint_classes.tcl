# ============================================================================
# endpoint_classes.tcl
# Endpoints under a slack threshold, by class and cause
# ============================================================================

set layout    $::env(CLASSES_LAYOUT)
set spef      $::env(CLASSES_SPEF)
set mode      $::env(CLASSES_MODE)
set corner    $::env(CLASSES_CORNER)
set threshold [expr {[info exists ::env(CLASSES_THRESHOLD)] ? double($::env(CLASSES_THRESHOLD)) : 0.0}]
set out       $::env(CLASSES_OUT)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pads      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set srams     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set name      ${mode}_$corner
file mkdir $out

foreach file [list $layout $spef constraints/dufur_$mode.sdc] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

set failed 0
proc fault {text} {
    puts "FAIL $text"
    set ::failed 1
}

# ----------------------------------------------------------------------------
# Views of the corner and layout
# ----------------------------------------------------------------------------

# Pad and SRAM views of each corner, as at sign-off. The kit has no SRAM
# view at -40 C, so the fast corner takes the one at -55 C.
set views {
    slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $views $corner] pad_view sram_view

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $pads/lib/sg13g2_io_$pad_view.lib
read_liberty views/bondpad_70x70.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_$sram_view.lib
}

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach macro $macros {
        read_lef $srams/lef/$macro.lef
    }
    read_def $layout
}

# ----------------------------------------------------------------------------
# Constraints and analysis
# ----------------------------------------------------------------------------

# The SDC takes the core period from CORE_PERIOD
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.272}]
read_sdc constraints/dufur_$mode.sdc

# The constraints leave the clocks ideal for the stages before the tree.
# The routed trees are propagated here, with the checks of the sign-off.
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Flat names hold slashes, so the SPEF's own divider is used while it is read
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Only the nets from the ports to the pads may lack parasitics. A SPEF of
# another layout leaves thousands of drivers bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
    set driver [string trim $line]
    if {[regexp {^\s+\S} $line] && [string first / $driver] >= 0 && ![string match pad_*/pad $driver]} {
        lappend bare $driver
    }
}
if {[llength $bare] > 0} {
    fault "$name: [llength $bare] drivers have no parasitics, such as [lrange $bare 0 4]"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Each endpoint takes the first class that fits, in this order
set classes {recovery crossing port root_gate leaf_gate sram_read sram_write
             cordic canceller fft channelizer other}
set units {
    cordic      {u_core/u_tlp/u_cordic/*}
    canceller   {u_core/u_cnl/*}
    fft         {u_core/u_fft/*}
    channelizer {u_core/u_chn/* u_core/u_direct/*}
}

proc master {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    get_property [$pin instance] ref_name
}

proc unit {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set instance [get_full_name [$pin instance]]
    dict for {unit patterns} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $instance]} {
                return $unit
            }
        }
    }
    return ""
}

proc classify {end start role launch capture} {
    set end_name [get_full_name $end]
    if {$role in {recovery removal} || [$end port_name] eq "RESET_B"} {
        return recovery
    }
    if {$launch ne "" && $capture ne "" && $launch ne $capture} {
        return crossing
    }
    if {[$end is_top_level_port] || [$start is_top_level_port]} {
        return port
    }
    if {[$end port_name] eq "GATE" && [string match sg13g2_*lgcp_* [master $end]]} {
        if {[string match u_core/u_crg/u_gate_*/u_cell/GATE $end_name]} {
            return root_gate
        }
        return leaf_gate
    }
    if {[string match RM_IHPSG13_* [master $start]]} {
        return sram_read
    }
    if {[string match RM_IHPSG13_* [master $end]]} {
        return sram_write
    }
    foreach pin [list $end $start] {
        set unit [unit $pin]
        if {$unit ne ""} {
            return $unit
        }
    }
    return other
}

# ----------------------------------------------------------------------------
# Cause of a path
# ----------------------------------------------------------------------------

# The path as the timer reports it in JSON: cell arcs and wires of the data
# path from the launching clock pin, clock latencies from the clock source
# to the launching and capturing pins, CRPR, and the check's margin (the
# library's setup or hold time, or a port's output delay).
# A set_max_delay with -ignore_clock_latency counts neither latency, which
# shows as an arrival below the data path's last point.
proc points {text section} {
    set start [string first "\"$section\": \[" $text]
    if {$start < 0} {
        return {}
    }
    set body [string range $text $start [string first "\n  \]" $text $start]]
    set points {}
    foreach item [regexp -all -inline {\{[^{}]*\}} $body] {
        regexp {"instance": "([^"]*)"} $item -> instance
        regexp {"arrival": ([-+0-9.eE]+)} $item -> arrival
        lappend points [list $instance [expr {$arrival * 1e9}]]
    }
    return $points
}

proc field {text key} {
    if {[regexp "\n  \"$key\": \"?(\[^\",\n\]*)" $text -> value]} {
        return $value
    }
    return ""
}

proc nanoseconds {text key} {
    set value [field $text $key]
    expr {$value eq "" ? 0.0 : $value * 1e9}
}

proc cause {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set clock   [points $text source_clock_path]
    set data    [points $text source_path]
    set capture [points $text target_clock_path]

    set cells 0.0
    set wires 0.0
    set stages 0
    set external 0.0
    set launch_ns 0.0
    set capture_ns 0.0
    if {[llength $clock] > 0} {
        set launch_ns [expr {[lindex $clock end 1] - [lindex $clock 0 1]}]
    }
    if {[llength $capture] > 0} {
        set capture_ns [expr {[lindex $capture end 1] - [lindex $capture 0 1]}]
    }

    # The launching arc (clock to output) is a cell of the path. A port's
    # start is external, an input delay.
    if {[llength $clock] > 0 && [llength $data] > 0} {
        lassign [lindex $clock end] clock_instance clock_arrival
        lassign [lindex $data 0] instance arrival
        set step [expr {$arrival - $clock_arrival}]
        if {$instance ne "" && $instance eq $clock_instance} {
            set cells $step
            incr stages
        } else {
            set external $step
        }
    }
    foreach previous [lrange $data 0 end-1] point [lrange $data 1 end] {
        set step [expr {[lindex $point 1] - [lindex $previous 1]}]
        if {[lindex $point 0] ne "" && [lindex $point 0] eq [lindex $previous 0]} {
            set cells [expr {$cells + $step}]
            incr stages
        } else {
            set wires [expr {$wires + $step}]
        }
    }

    if {[llength $data] > 0 && [lindex $data end 1] - [nanoseconds $text data_arrival_time] > 0.001} {
        set launch_ns 0.0
        set capture_ns 0.0
    }
    dict create group [field $text path_group] \
        launch_clock [field $text source_clock] capture_clock [field $text target_clock] \
        cells $cells stages $stages wires $wires external $external launch $launch_ns capture $capture_ns \
        crpr [nanoseconds $text crpr] margin [nanoseconds $text margin]
}

# ----------------------------------------------------------------------------
# Endpoints under the threshold
# ----------------------------------------------------------------------------

# One row for each endpoint, from the worst of its paths over the groups.
# The timer frees the path ends of one search at the next, so the worst
# path of each class is reported in full before the other side is searched.
set rows {max {} min {}}
set paths [open $out/paths_$name.rpt w]
foreach side {max min} {
    sta::set_report_path_format json
    set found {}
    set groups {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -slack_max $threshold] {
        set slack [expr {[$end slack] * 1e9}]
        if {$slack >= $threshold} {
            continue
        }
        set pin [get_full_name [$end pin]]
        dict incr groups $pin
        if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
            dict set found $pin [list $slack $end]
        }
    }
    set list {}
    set worst_ends {}
    dict for {pin entry} $found {
        lassign $entry slack end
        set start [get_property $end startpoint]
        set role [string map {" " _} [$end check_role]]
        set detail [cause $end]
        set class [classify [$end pin] $start $role [dict get $detail launch_clock] [dict get $detail capture_clock]]
        set skew [expr {[dict get $detail launch] - [dict get $detail capture]}]
        lappend list [list $slack $class $role $pin [get_full_name $start] [dict get $groups $pin] $detail $skew]
        if {![dict exists $worst_ends $class] || $slack < [lindex [dict get $worst_ends $class] 0]} {
            dict set worst_ends $class [list $slack $end]
        }
    }
    dict set rows $side [lsort -real -index 0 $list]

    sta::set_report_path_format full_clock_expanded
    sta::set_report_path_fields 0 0 0 1 1 1 0 0
    sta::set_report_path_digits 4
    foreach class $classes {
        if {[dict exists $worst_ends $class]} {
            sta::redirect_string_begin
            sta::report_path_end [lindex [dict get $worst_ends $class] 1]
            puts $paths "==== $side $class\n[sta::redirect_string_end]"
        }
    }
    sta::set_report_path_fields 0 0 0 0 0 0 0 0
}
close $paths

set file [open $out/classes_$name.tsv w]
puts $file "# [join {side check class slack_ns endpoint startpoint group groups launch_clock capture_clock
                    cells_ns stages wires_ns external_ns launch_ns capture_ns skew_ns crpr_ns margin_ns} \t]"
foreach side {max min} {
    foreach row [dict get $rows $side] {
        lassign $row slack class role pin start groups detail skew
        puts $file [join [list $side $role $class [format %.4f $slack] $pin $start \
                              [string map {" " _} [dict get $detail group]] $groups \
                              [dict get $detail launch_clock] [dict get $detail capture_clock] \
                              [format %.3f [dict get $detail cells]] [dict get $detail stages] \
                              [format %.3f [dict get $detail wires]] [format %.3f [dict get $detail external]] \
                              [format %.3f [dict get $detail launch]] [format %.3f [dict get $detail capture]] \
                              [format %+.3f $skew] [format %.3f [dict get $detail crpr]] \
                              [format %.3f [dict get $detail margin]]] \t]
    }
}
close $file

# ----------------------------------------------------------------------------
# Agreement with the sign-off run
# ----------------------------------------------------------------------------

# Setup misses are counted as the sign-off counts them: setup and latch
# setup checks on pins inside the chip. Hold misses likewise on hold checks.
proc misses {side roles} {
    set pins {}
    set total 0.0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -slack_max 0.0] {
        set slack [expr {[$end slack] * 1e9}]
        if {$slack >= 0 || [[$end pin] is_top_level_port] || [$end check_role] ni $roles} {
            continue
        }
        set pin [get_full_name [$end pin]]
        if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
            dict set pins $pin $slack
        }
    }
    dict for {pin slack} $pins {
        set total [expr {$total + $slack}]
    }
    list [dict size $pins] $total
}

set worst [dict create setup [expr {[sta::worst_slack_cmd max] * 1e9}] hold [expr {[sta::worst_slack_cmd min] * 1e9}]]
set missed [dict create setup [misses max {setup {latch setup}}] hold [misses min {hold {latch hold}}]]
set agreement {}
if {[info exists ::env(CLASSES_REPORT)] && $::env(CLASSES_REPORT) ne ""} {
    set file [open $::env(CLASSES_REPORT)]
    set report [read $file]
    close $file
    set tolerance $::env(CLASSES_TOLERANCE)
    if {[regexp {"period_ns":\s*([-0-9.eE+]+)} $report -> period] && abs($period - $core_period) > 1e-6} {
        fault "CORE_PERIOD is $core_period ns, and the sign-off run timed $period ns"
    }
    foreach check {setup hold} {
        if {![regexp "\"${check}_slack_${name}_ns\":\\s*(\[-0-9.eE+\]+)" $report -> signoff_ns]} {
            fault "$::env(CLASSES_REPORT) has no ${check}_slack_${name}_ns"
            continue
        }
        if {![regexp "\"name\": \"$check/$mode/$corner\",\\s*\"status\": \"(\\w+)\",\\s*\"text\": \"(\[^\"\]*)\"" \
                  $report -> status text]} {
            fault "$::env(CLASSES_REPORT) has no item $check/$mode/$corner"
            continue
        }
        set signoff_count [expr {[regexp {(\d+) of \d+ endpoints miss} $text -> count] ? $count : 0}]
        set here_ns [dict get $worst $check]
        set here_count [lindex [dict get $missed $check] 0]
        lappend agreement [format "  %-5s  %+9.4f  %+9.4f  %+9.4f  %8d  %8d" \
                               $check $here_ns $signoff_ns [expr {$here_ns - $signoff_ns}] $here_count $signoff_count]
        if {abs($here_ns - $signoff_ns) > $tolerance} {
            fault "$name: worst $check slack [format %+.4f $here_ns] ns, sign-off [format %+.4f $signoff_ns] ns"
        }
        if {$here_count != $signoff_count} {
            fault "$name: $here_count $check endpoints miss, $signoff_count at sign-off"
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set clock_periods [join [lmap clock [all_clocks] { format "%s %.3f" [get_name $clock] [get_property $clock period] }] ", "]
set lines {}
lappend lines "endpoint-classes: $mode at $corner, threshold [format %.3f $threshold] ns"
lappend lines "endpoint-classes: layout $layout"
lappend lines "endpoint-classes: parasitics $spef"
lappend lines "endpoint-classes: clocks (ns) $clock_periods"
lappend lines ""
lappend lines "Worst slack and missing endpoints (ns)"
if {[llength $agreement] > 0} {
    lappend lines [format "  %-5s  %9s  %9s  %9s  %8s  %8s" check here sign-off difference misses sign-off]
    lappend lines {*}$agreement
} else {
    foreach check {setup hold} {
        lassign [dict get $missed $check] count total
        lappend lines [format "  %-5s  %+9.4f  %d endpoints miss, TNS %.4f" $check [dict get $worst $check] $count $total]
    }
}

foreach side {max min} title {"Setup and recovery (max)" "Hold and removal (min)"} {
    lappend lines ""
    lappend lines "$title endpoints under [format %.3f $threshold] ns"
    lappend lines [format "  %-12s %9s %9s %10s %10s" class endpoints worst TNS below]
    set count_all 0
    set tns_all 0.0
    set below_all 0.0
    foreach class $classes {
        set count 0
        set worst_slack ""
        set tns 0.0
        set below 0.0
        foreach row [dict get $rows $side] {
            lassign $row slack row_class
            if {$row_class ne $class} {
                continue
            }
            incr count
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
            }
            set tns [expr {$tns + min($slack, 0.0)}]
            set below [expr {$below + $slack - $threshold}]
        }
        if {$count == 0} {
            continue
        }
        lappend lines [format "  %-12s %9d %+9.4f %10.4f %10.4f" $class $count $worst_slack $tns $below]
        incr count_all $count
        set tns_all [expr {$tns_all + $tns}]
        set below_all [expr {$below_all + $below}]
    }
    lappend lines [format "  %-12s %9d %9s %10.4f %10.4f" total $count_all "" $tns_all $below_all]
    if {$count_all == 0} {
        continue
    }

    lappend lines ""
    lappend lines "Worst path of each class, $side (ns)"
    lappend lines [format "  %-12s %8s %8s %6s %7s %8s %7s %7s %7s %7s %7s  %s" \
                       class slack cells stages wires external launch capture skew crpr margin "endpoint, startpoint"]
    foreach class $classes {
        foreach row [dict get $rows $side] {
            lassign $row slack row_class role pin start groups detail skew
            if {$row_class ne $class} {
                continue
            }
            lappend lines [format "  %-12s %+8.4f %8.3f %6d %7.3f %8.3f %7.3f %7.3f %+7.3f %7.3f %7.3f  %s, %s" \
                               $class $slack [dict get $detail cells] [dict get $detail stages] [dict get $detail wires] \
                               [dict get $detail external] [dict get $detail launch] [dict get $detail capture] $skew \
                               [dict get $detail crpr] [dict get $detail margin] $pin $start]
            break
        }
    }
}

set file [open $out/classes_$name.txt.new w]
puts $file [join $lines "\n"]
close $file
file rename -force $out/classes_$name.txt.new $out/classes_$name.txt
puts [join $lines "\n"]
puts "endpoint-classes: every endpoint in $out/classes_$name.tsv, worst paths in $out/paths_$name.rpt"
exit $failed
