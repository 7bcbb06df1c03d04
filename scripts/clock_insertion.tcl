# ============================================================================
# clock_insertion.tcl
# Core clock insertion delay from the pad, and tree skews
# ============================================================================

set layout   $::env(CLOCK_LAYOUT)
set reports  $::env(CLOCK_REPORTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
file mkdir $reports

# ----------------------------------------------------------------------------
# Views (slow corner) and layout
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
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
set block [ord::get_db_block]

read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The sign-off command's slow-corner SPEF is used where one of its runs
# exported exactly this layout. Otherwise the routed wires are extracted
# here with the platform's rules, and a layout without wires is estimated
# from placement.
set layout_def [file rootname $layout].def
set spef ""
set source_text ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef $::env(CLOCK_SPEF)
    set source_text "SPEF given, $spef"
}
if {$spef eq "" && [info exists ::env(CLOCK_SIGNOFF)]} {
    foreach folder $::env(CLOCK_SIGNOFF) {
        set candidate $folder/parasitics/slow_1p08V_125C.spef
        set exported  $folder/layout/final.def
        if {![file exists $candidate] || ![file exists $exported] || ![file exists $layout_def]} {
            continue
        }
        if {[file size $exported] == [file size $layout_def] && ![catch {exec cmp -s $exported $layout_def}]} {
            set spef $candidate
            set source_text "sign-off run's SPEF, $candidate"
            break
        }
    }
}

# Routed when nearly every net has wires; port nets to the pads have none
proc routed {block} {
    set nets 0
    set wired 0
    foreach net [$block getNets] {
        incr nets
        incr wired [expr {[$net getWire] ne "NULL"}]
    }
    expr {$nets > 0 && $wired > 0.9 * $nets}
}

if {$spef eq "" && [routed $block]} {
    # The rules are nominal. The sign-off command takes max RC at the slow
    # corner as their capacitance times 1.12, so the SPEF's capacitance unit
    # is scaled by that before it is read back. Its divider becomes one that
    # no flat name holds, or the names' slashes would be read as hierarchy.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef $reports/slow_extracted.spef
    write_spef $spef.nominal
    exec sed -e {0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/} -e {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef.nominal > $spef
    file delete $spef.nominal
    set source_text "extracted here from the routed wires ($platform/IHP_rcx_patterns.rules, capacitance times 1.12)"
}

if {$spef ne ""} {
    # Flat names hold slashes, so the SPEF's own divider is used while it is read
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    set dividers [expr {[info commands sta::set_path_divider] ne ""}]
    if {$dividers} {
        sta::set_path_divider $divider
    }
    read_spef $spef
    if {$dividers} {
        sta::set_path_divider /
    }

    # Only the nets from the ports to the pads, and outputs on no net, as
    # the spare cells' are, may lack parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {[regexp {^\s+\S} $line] && [string first / $name] >= 0 && ![string match pad_*/pad $name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] > 0 && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
                continue
            }
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        puts "clock-insertion: [llength $missing] drivers have no parasitics, such as [lrange $missing 0 4]"
        exit 1
    }
} else {
    estimate_parasitics -placement
    set source_text "estimated from placement (no routed wires, no SPEF)"
}
puts "clock-insertion: layout $layout"
puts "clock-insertion: parasitics $source_text"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Clock pins of flip-flops, latches, macros and clock gates, with kind and cell
proc master_of {pin} {
    [sta::sta_to_db_inst [$pin instance]] getMaster
}
set kinds [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [master_of $pin]
    dict set kinds [get_full_name $pin] [list [expr {[$master isBlock] ? "macro" : "flip-flop"}] [$master getName]]
}
foreach pin [all_registers -clock_pins -level_sensitive] {
    dict set kinds [get_full_name $pin] [list latch [[master_of $pin] getName]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                dict set kinds [get_full_name [get_pins [$iterm getName]]] [list macro [$master getName]]
            }
        }
    } elseif {[string match sg13g2_*lgcp_* [$master getName]]} {
        dict set kinds [get_full_name [get_pins [$inst getName]/CLK]] [list "clock gate" [$master getName]]
    }
}

# The reference of each tree is the input pin of the clock's pad cell, so
# that the pad's own delay counts and the board's driver does not. The bond
# pad on the same net has no timing view and is passed over.
proc pad_pin {clock} {
    set port [get_full_name [lindex [sta::Clock_sources [get_clocks $clock]] 0]]
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set pin [get_pins [$iterm getName]]
        if {[$iterm isInputSignal] && [$pin liberty_port] ne "NULL"} {
            lappend loads $pin
        }
    }
    if {[llength $loads] != 1} {
        error "clock $clock: [llength $loads] pins on the net of port $port, one pad pin expected"
    }
    return [lindex $loads 0]
}

set clocks {clk_core clk_adc clk_host}
foreach clock $clocks {
    set reference($clock) [pad_pin $clock]
}

# Clock of each sink; a sink that two clocks reach can't be measured by pin
set sinks {}
set mixed {}
dict for {name sink} $kinds {
    lassign $sink kind cell
    set pin [get_pins $name]
    set reached [lmap clock [get_property $pin clocks] { get_name $clock }]
    set ours [lmap clock $reached { expr {$clock in $clocks ? $clock : [continue]} }]
    if {[llength $ours] > 1} {
        lappend mixed "$name ([join $ours {, }])"
    } elseif {[llength $ours] == 1} {
        lappend sinks [list $name $kind [lindex $ours 0] $cell]
    }
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

# Rising edge at the pad to the rising edge at the sink, first with the
# SDC's late derate (5% OCV), then with nominal delays
proc latencies {sinks} {
    global reference
    set result {}
    foreach sink $sinks {
        lassign $sink name kind clock cell
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set start   [get_property $reference($clock) arrival_max_rise]
        lappend result [expr {$arrival - $start}]
    }
    return $result
}

# Pad cell delay, which counts, and the board driver's, which does not
proc pad_delays {} {
    global clocks reference
    set result {}
    foreach clock $clocks {
        set pin $reference($clock)
        set output [lindex [lmap other [get_pins [get_full_name [$pin instance]]/*] {
            expr {[sta::pin_direction $other] eq "output" ? $other : [continue]}
        }] 0]
        set start [get_property $pin arrival_max_rise]
        lappend result $clock [list $start [expr {[get_property $output arrival_max_rise] - $start}]]
    }
    return $result
}

set late [latencies $sinks]
set late_pads [pad_delays]
unset_timing_derate
set nominal [latencies $sinks]
set nominal_pads [pad_delays]

set table {}
foreach sink $sinks late_ns $late nominal_ns $nominal {
    lassign $sink name kind clock cell
    lappend table [list $name $kind $clock $cell $late_ns $nominal_ns]
}
set table [lsort -real -decreasing -index 4 $table]

set file [open $reports/clock_insertion_sinks.tsv w]
puts $file "# clock\tkind\tcell\tpin\tlate_ns\tnominal_ns"
foreach row $table {
    lassign $row name kind clock cell late_ns nominal_ns
    puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $clock $kind $cell $name $late_ns $nominal_ns]
}
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc rows {table clock {kind ""}} {
    lmap row $table {
        expr {[lindex $row 2] eq $clock && ($kind eq "" || [lindex $row 1] eq $kind) ? $row : [continue]}
    }
}

proc spread {rows column} {
    set values [lmap row $rows { lindex $row $column }]
    set values [lsort -real $values]
    list [lindex $values 0] [lindex $values end]
}

set core_rows [rows $table clk_core]
puts ""
puts "Clock pads, rising edge (ns)"
puts [format "  %-9s %-22s %17s %17s" clock "pad pin" "board driver" "pad cell"]
puts [format "  %-9s %-22s %8s %8s %8s %8s" "" "" late nominal late nominal]
foreach clock $clocks {
    lassign [dict get $late_pads $clock] late_driver late_pad
    lassign [dict get $nominal_pads $clock] nominal_driver nominal_pad
    puts [format "  %-9s %-22s %8.3f %8.3f %8.3f %8.3f" $clock [get_full_name $reference($clock)] \
        $late_driver $nominal_driver $late_pad $nominal_pad]
}
puts "  The board driver (the SDC's driving cell) sets the pad's input slew and is not counted."
puts ""
puts "Insertion delay of clk_core at 1.08 V, 125 C, from [get_full_name $reference(clk_core)] (rising edges)"
puts [format "  %-12s %6s  %-17s %-17s" kind sinks "late 5% (ns)" "nominal (ns)"]
puts [format "  %-12s %6s  %8s %8s  %8s %8s" "" "" min max min max]
foreach kind {flip-flop latch macro "clock gate"} {
    set part [rows $table clk_core $kind]
    if {[llength $part] == 0} continue
    lassign [spread $part 4] late_min late_max
    lassign [spread $part 5] nominal_min nominal_max
    puts [format "  %-12s %6d  %8.3f %8.3f  %8.3f %8.3f" $kind [llength $part] $late_min $late_max $nominal_min $nominal_max]
}
lassign [spread $core_rows 4] late_min late_max
lassign [spread $core_rows 5] nominal_min nominal_max
puts [format "  %-12s %6d  %8.3f %8.3f  %8.3f %8.3f" all [llength $core_rows] $late_min $late_max $nominal_min $nominal_max]

puts ""
puts "Ten latest clk_core sinks"
puts [format "  %8s %8s  %-11s %-32s %s" "late" "nominal" kind cell pin]
foreach row [lrange $core_rows 0 9] {
    lassign $row name kind clock cell late_ns nominal_ns
    puts [format "  %8.3f %8.3f  %-11s %-32s %s" $late_ns $nominal_ns $kind $cell $name]
}

puts ""
puts "Skew among flip-flops, nominal delays (no OCV)"
puts [format "  %-9s %6s %8s %8s %8s" clock flops min max skew]
foreach clock $clocks {
    set part [rows $table $clock flip-flop]
    if {[llength $part] == 0} {
        puts [format "  %-9s %6d" $clock 0]
        continue
    }
    lassign [spread $part 5] low high
    puts [format "  %-9s %6d %8.3f %8.3f %8.3f" $clock [llength $part] $low $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

# The clock unit's gates that clk_core reaches are the root gates. Each must
# stand within ROOT_RADIUS (Manhattan) of the core centre, where the trunk
# ends, so that a closed gate stops its whole branch.
set root_radius 30.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [$block getCoreArea]
set centre_x [expr {([$core_area xMin] + [$core_area xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core_area yMin] + [$core_area yMax]) / 2.0 / $dbu}]
set root_gates {}
foreach inst [$block getInsts] {
    if {![string match u_core/u_crg/* [$inst getName]]} continue
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set reached [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    if {"clk_core" ni $reached} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend root_gates [list [$inst getName] $x $y [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
}
puts ""
puts [format "Root gates of clk_core, distance from the core centre (%.1f, %.1f) um" $centre_x $centre_y]
foreach gate [lsort -index 0 $root_gates] {
    lassign $gate name x y distance
    puts [format "  %-34s (%7.1f, %7.1f) %7.1f um" $name $x $y $distance]
}

puts ""
set limit $::env(CLOCK_LIMIT_NS)
set failed 0
set far [lmap gate $root_gates { expr {[lindex $gate 3] > $root_radius ? [lindex $gate 0] : [continue]} }]
if {[llength $root_gates] == 0} {
    puts "clock-insertion: no root gate of clk_core found in the clock unit"
    set failed 1
} elseif {[llength $far] > 0} {
    puts "clock-insertion: FAIL, [llength $far] of [llength $root_gates] root gates farther than $root_radius um from the core centre: [join $far {, }]"
    set failed 1
} else {
    puts "clock-insertion: [llength $root_gates] root gates within $root_radius um of the core centre"
}
if {[llength $mixed] > 0} {
    puts "clock-insertion: [llength $mixed] sinks are reached by two clocks: [join [lrange $mixed 0 4] {; }]"
    set failed 1
}
if {[llength $core_rows] == 0} {
    puts "clock-insertion: no clk_core sink found"
    set failed 1
} else {
    set worst [lindex $core_rows 0]
    set verdict [expr {[lindex $worst 4] <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    set over [llength [lmap row $core_rows { expr {[lindex $row 4] > $limit ? 1 : [continue]} }]]
    puts [format "FIGURE clock_insertion_ns %.3f" [lindex $worst 4]]
    puts [format "FIGURE clock_insertion_nominal_ns %.3f" $nominal_max]
    puts [format "clock-insertion: %s, %.3f ns to %s (limit %.2f ns), %d of %d sinks over" \
        $verdict [lindex $worst 4] [lindex $worst 0] $limit $over [llength $core_rows]]
}
puts "clock-insertion: every sink in $reports/clock_insertion_sinks.tsv"
exit $failed
