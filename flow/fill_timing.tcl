# ============================================================================
# fill_timing.tcl
# Slack of the final layout with its metal fill
# ============================================================================

set corner   $::env(FILL_TIMING_CORNER)
set design   $::env(FILL_TIMING_DESIGN)
set squares  $::env(FILL_TIMING_SQUARES)
set work     $::env(FILL_TIMING_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set rules    $platform/IHP_rcx_patterns.rules
file mkdir $work

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# Only this corner's libraries are loaded, as at sign-off, so that no
# clock latency of the other corner mixes in
switch $corner {
    slow {
        set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
        set sram_corner slow_1p08V_125C
    }
    fast {
        set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
        set sram_corner fast_1p32V_m55C
    }
    default {
        error "fill_timing: no corner $corner (slow or fast)"
    }
}
foreach macro $macros {
    lappend libraries $srams/lib/${macro}_$sram_corner.lib
}
foreach library $libraries {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Design and modes
# ----------------------------------------------------------------------------

if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode constraints/dufur_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set scenes {}
foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
    lappend scenes ${mode}_$corner
}

# ----------------------------------------------------------------------------
# Fill squares
# ----------------------------------------------------------------------------

# One square a line: layer and corners in microns
set file [open $squares]
set lines [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
if {[llength $lines] == 0} {
    error "fill_timing: no fill square in $squares"
}

set die    [$block getDieArea]
set dbu    [$block getDbUnitsPerMicron]
set fill   {}
set counts {}
foreach line $lines {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $counts $name]} {
        set layer($name) [$tech findLayer $name]
        if {$layer($name) eq "NULL"} {
            error "fill_timing: $squares names layer $name, which the technology lacks"
        }
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    lassign $box x1 y1 x2 y2
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax] || $x1 >= $x2 || $y1 >= $y2} {
        error "fill_timing: fill square $line lies off the die"
    }
    lappend fill [list $name {*}$box]
    dict incr counts $name
}
unset lines
puts "fill_timing: [llength $fill] fill squares, $counts"

# ----------------------------------------------------------------------------
# Extraction and figures
# ----------------------------------------------------------------------------

# The extraction reaches the timer through a SPEF, which both OpenROAD and
# the layout tool read. OpenROAD's reader splits the flat names at the
# divider that they hold, so there the file is read with a divider that no
# name holds.
#
# The nets between a port, its bond pad and its pad are left out of the
# file. The sign-off command's extraction gives them no parasitics, only the
# pad's pin capacitance, while this extraction puts about 1.6 pF of bond pad
# and pad metal on each. That slowed rst_n by 2 ns, and with it the shift
# mode's bound from rst_n to the packet interface's clock gates.
proc port_nets_out {text} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ports [$net getName] 1
        }
    }
    set ids {}
    foreach {line id name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        if {[dict exists $ports [string map {\\ {}} $name]]} {
            dict set ids $id 1
        }
    }
    set kept {}
    set skip 0
    set dropped 0
    foreach line [split $text "\n"] {
        if {[regexp {^\*D_NET \*(\d+) } $line -> id] && [dict exists $ids $id]} {
            set skip 1
            incr dropped
        }
        if {!$skip} {
            lappend kept $line
        } elseif {$line eq "*END"} {
            set skip 0
        }
    }
    puts "fill_timing: parasitics of $dropped of [dict size $ports] port nets left out"
    if {[dict size $ports] == 0 || $dropped == 0} {
        error "fill_timing: no port net found in the extraction"
    }
    return [join $kept "\n"]
}

proc extract {} {
    set spef $::work/$::corner.spef
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    set file [open $spef]
    set text [port_nets_out [read $file]]
    close $file
    set divider [expr {[info commands sta::set_path_divider] ne ""}]
    if {$divider} {
        regsub -line {^\*DIVIDER .*$} $text {*DIVIDER |} text
    }
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    if {!$divider} {
        read_spef $spef
        return
    }
    sta::set_path_divider |
    read_spef $spef
    sta::set_path_divider /
}

# Wire capacitance of every net in pF
proc wire_caps {} {
    set scene [sta::find_scene [lindex $::scenes 0]]
    set caps {}
    foreach net [get_nets *] {
        dict set caps [get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e12}]
    }
    return $caps
}

# Nets of the worst path of one scene, launch clock included
proc path_nets {scene side} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return {}
    }
    set nets {}
    foreach pin [[[lindex $ends 0] path] pins] {
        set net [$pin net]
        if {$net ne "NULL" && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    return $nets
}

proc measure {state} {
    extract
    foreach scene $::scenes {
        lappend ::slacks [list $state $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                              [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        foreach side {max min} {
            foreach net [path_nets $scene $side] {
                if {$net ni $::watched} {
                    lappend ::watched $net
                }
            }
        }
    }
    dict set ::caps $state [wire_caps]
    report_checks -path_delay max -scenes $::scenes -group_path_count 1 -format full_clock_expanded \
        > $::work/${::corner}_${state}_setup.rpt
    report_checks -path_delay min -scenes $::scenes -group_path_count 1 -format full_clock_expanded \
        > $::work/${::corner}_${state}_hold.rpt
}

# Nets of the design alone, without the ground net of the fill
proc total {state {pattern *}} {
    set sum 0.0
    foreach net [dict keys [dict get $::caps without] $pattern] {
        set sum [expr {$sum + [dict get $::caps $state $net]}]
    }
    return $sum
}

set slacks  {}
set watched {}
set caps    {}

# Objects for the database's own fill, grounded for shapes of a ground net
set models $::env(FILL_TIMING_MODELS)
foreach model $models {
    if {$model ni {objects grounded}} {
        error "fill_timing: no fill model $model (objects or grounded)"
    }
}
if {[llength $models] == 0} {
    error "fill_timing: no fill model asked for"
}

# ----------------------------------------------------------------------------
# Without fill
# ----------------------------------------------------------------------------

measure without

# ----------------------------------------------------------------------------
# Fill objects of the database
# ----------------------------------------------------------------------------

# Not every extractor reads them: OpenROAD's leaves them out
if {"objects" in $models} {
    foreach square $fill {
        lassign $square name x1 y1 x2 y2
        odb::dbFill_create $block 0 0 $layer($name) $x1 $y1 $x2 $y2
    }
    measure objects
    foreach object [$block getFills] {
        odb::dbFill_destroy $object
    }
}

# ----------------------------------------------------------------------------
# Grounded fill
# ----------------------------------------------------------------------------

# Each square becomes a shape of a special ground net, which the extraction
# takes as a fixed potential. This bounds the capacitance that the floating
# fill of the GDS can add.
if {"grounded" in $models} {
    set ground [odb::dbNet_create $block fill_ground]
    if {$ground eq "NULL"} {
        error "fill_timing: the design already has a net fill_ground"
    }
    $ground setSpecial
    $ground setSigType GROUND
    set shapes [odb::dbSWire_create $ground ROUTED]
    foreach square $fill {
        lassign $square name x1 y1 x2 y2
        odb::dbSBox_create $shapes $layer($name) $x1 $y1 $x2 $y2 FILLWIRE
    }
    measure grounded

    # The layout with its grounded fill, for the sign-off command's timing
    if {[info exists ::env(FILL_TIMING_DEF)] && $::env(FILL_TIMING_DEF) ne ""} {
        write_def $::env(FILL_TIMING_DEF)
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set states [list without {*}$models]
set report [open $::env(FILL_TIMING_REPORT) w]
puts $report "corner $corner, design $design"
puts $report "fill [llength $fill] squares: $counts"
puts $report ""
puts $report [format "%-9s %-11s %10s %10s %10s %10s" state scene setup_wns setup_tns hold_wns hold_tns]
foreach row $slacks {
    puts $report [format "%-9s %-11s %10.3f %10.3f %10.3f %10.3f" {*}$row]
}

# The extraction must have seen the fill, or the slacks above say nothing
puts $report ""
puts $report [format "%-9s %12s %8s %12s %8s" state nets_pF change tree_pF change]
set base_nets [total without]
set base_tree [total without clknet_*]
set unseen {}
foreach state $states {
    set nets [total $state]
    set tree [total $state clknet_*]
    puts $report [format "%-9s %12.2f %7.2f%% %12.2f %7.2f%%" $state $nets [expr {100.0 * ($nets / $base_nets - 1)}] \
                      $tree [expr {100.0 * ($tree / $base_tree - 1)}]]
    if {$state ne "without" && $nets < 1.001 * $base_nets} {
        lappend unseen $state
    }
}

# Wire capacitance of one net in fF in every state, and its change
proc net_line {net} {
    set before [dict get $::caps without $net]
    set line [format "%-60s" $net]
    foreach state $::states {
        append line [format " %9.2f" [expr {[dict get $::caps $state $net] * 1e3}]]
    }
    foreach state [lrange $::states 1 end] {
        append line [format " %7.1f%%" [expr {$before > 0 ? 100.0 * ([dict get $::caps $state $net] / $before - 1) : 0.0}]]
    }
    return $line
}
set header [format "%-60s" net]
foreach state $states {
    append header [format " %9s" $state]
}
foreach state [lrange $states 1 end] {
    append header [format " %8s" +$state]
}

# Nets of the worst paths, and the largest increases over the chip
puts $report ""
puts $report "nets of the worst setup and hold paths, wire capacitance in fF"
puts $report $header
foreach net $watched {
    puts $report [net_line $net]
}
set last [lindex $states end]
set increases {}
dict for {net cap} [dict get $caps without] {
    lappend increases [list $net [expr {[dict get $caps $last $net] - $cap}]]
}
puts $report ""
puts $report "largest increases with the $last fill, wire capacitance in fF"
puts $report $header
foreach pair [lrange [lsort -real -decreasing -index 1 $increases] 0 9] {
    puts $report [net_line [lindex $pair 0]]
}

# Margin with each fill model
puts $report ""
foreach state $models {
    set setup [tcl::mathfunc::min {*}[lmap row $slacks { expr {[lindex $row 0] eq $state ? [lindex $row 2] : [continue]} }]]
    set hold  [tcl::mathfunc::min {*}[lmap row $slacks { expr {[lindex $row 0] eq $state ? [lindex $row 4] : [continue]} }]]
    set verdict [expr {$setup < 0 || $hold < 0 ? "lost" : "kept"}]
    puts $report [format "margin %-8s setup %7.3f hold %7.3f %s" $state $setup $hold $verdict]
}
close $report

if {[llength $unseen] > 0} {
    error "fill_timing: the extraction did not see the fill ($unseen): the wire capacitance rose by under 0.1%"
}
puts "fill_timing: report $::env(FILL_TIMING_REPORT)"
