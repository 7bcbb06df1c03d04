# ============================================================================
# power_ratios.tcl
# Workload power of a placed or routed netlist against the budget
# ============================================================================

set design   $::env(POWER_DESIGN)
set stage    [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "place"}]
set activity $::env(POWER_ACTIVITY)
set report   $::env(POWER_REPORT)
set strict   [expr {[info exists ::env(POWER_STRICT)] && $::env(POWER_STRICT) eq "1"}]
set routed   [expr {$stage eq "final"}]
if {$stage ni {place final}} {
    error "POWER_STAGE is place or final, not $stage"
}

set workloads {workload two_tones idle}
set limits    {two_tones 70.0 idle 15.0}
set units     {u_chn u_direct u_fft u_cnl u_tlp u_pkt u_cap u_mbist u_crg}
set memories  {u_hist0 u_hist1 u_coef u_tone0 u_tone1 u_ofifo}

# ----------------------------------------------------------------------------
# Views (typical corner)
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# The routed database holds its own technology and cells
if {!$routed} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$routed} {
    read_db $design
} else {
    read_def $design
}
read_sdc constraints/dufur_func.sdc
source $platform/setRC.tcl

# Driver pins of every net, taken before the tree splits the clock nets
set drivers [dict create]
foreach net [get_nets *] {
    dict set drivers [get_full_name $net] [sta::net_driver_pins $net]
}
set placed [dict create]
foreach cell [get_cells *] {
    dict set placed [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Routed design: built tree and extracted wires
# ----------------------------------------------------------------------------

# A database without routed wires would be priced at pin loads alone, so it
# stops the run
if {$routed} {
    set_propagated_clock [all_clocks]
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$wired == 0} {
        error "$design holds no routed wires"
    }
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
    # An output on no net, as the spare cells' are, has no wire to annotate
    set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "unread annotation report: [string range $annotation 0 200]"
    }
    set open 0
    set missing {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+/\S+)$} $line -> pin]} continue
        if {[get_nets -quiet -of_objects [get_pins $pin]] in {"" NULL}} {
            incr open
        } else {
            lappend missing $pin
        }
    }
    if {[llength $missing] > 0 || $open + [llength $missing] != $unannotated} {
        error "extraction leaves drivers without parasitics: $unannotated, such as [lrange $missing 0 4]"
    }
    puts "extracted wires of $wired nets, every driver annotated but $open outputs on no net"

    # Tree cells are the buffers and inverters that drive a clock net. They
    # leave the placed set, so that each is counted with its root below.
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    foreach cell [get_cells *] {
        set library [$cell liberty_cell]
        if {$library eq "NULL" || !([$library is_buffer] || [$library is_inverter])} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$net ni {"" NULL} && [dict exists $clock_nets [get_full_name $net]]} {
            dict unset placed [get_full_name $cell]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock tree estimate
# ----------------------------------------------------------------------------

# The placed netlist has no tree yet. One is built here in memory, with at
# most eight sinks a buffer as the kit's fanout limit asks, so that its
# buffers and wires are counted. Each tree buffer switches with the net at
# the root of its tree, and a clock gate that the tree builder clones
# switches with its original.
if {!$routed} {
    clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
        -sink_clustering_enable -sink_clustering_size 8
    detailed_placement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

proc original {name} {
    global placed
    if {[regexp {^clone_[0-9]+_(.*)$} $name -> source] && [dict exists $placed $source]} {
        return $source
    }
    return ""
}

proc output_pin {cell} {
    return [get_pins -of_objects $cell -filter "direction==output"]
}

# Root pin of a tree buffer: up through other tree buffers to the first
# driver that was placed before
proc tree_root {cell} {
    global placed
    while 1 {
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set driver [lindex [sta::net_driver_pins [get_nets -of_objects $input]] 0]
        if {[$driver is_top_level_port]} {
            return $driver
        }
        set owner [$driver instance]
        set name [get_full_name $owner]
        if {[dict exists $placed $name]} {
            return $driver
        }
        set source [original $name]
        if {$source ne ""} {
            return [output_pin [get_cells $source]]
        }
        set cell $owner
    }
}

set tree_roots   [dict create]
set tree_outputs [dict create]
set clones       [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $placed $name]} {
        continue
    }
    set source [original $name]
    if {$source ne ""} {
        dict set clones $name $source
        dict set tree_roots $name [output_pin [get_cells $source]]
    } else {
        dict set tree_roots $name [tree_root $cell]
    }
    dict set tree_outputs $name [output_pin $cell]
}
puts "clock tree: [dict size $tree_roots] cells, [dict size $clones] of them cloned clock gates"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc prefix_group {name} {
    global units memories
    if {[regexp {^u_core/([^/]+)/} $name -> block]} {
        if {$block in $units} {
            return $block
        }
        if {$block in $memories} {
            return memory_wrappers
        }
    }
    return ""
}

# Macros and pads are reported apart and left out of the standard-cell
# total. A cell outside every unit, such as a repair buffer, joins the unit
# of its first load inside one, else the glue.
set group_of [dict create]
foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $clones $name]} {
        set name [dict get $clones $name]
    }
    if {[dict exists $tree_roots $name]} {
        set group clock_tree
    } elseif {[string match RM_IHPSG13_* $master]} {
        set group macros
    } elseif {[regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)} $master]} {
        set group pads
    } else {
        set group [prefix_group $name]
        if {$group eq ""} {
            set group glue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                set net [get_nets -quiet -of_objects $output]
                if {$net in {"" NULL}} continue
                foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    set found [prefix_group [get_full_name [get_cells -of_objects $load]]]
                    if {$found ne ""} {
                        set group $found
                        break
                    }
                }
                if {$group ne "glue"} {
                    break
                }
            }
        }
    }
    dict set group_of [get_full_name $cell] $group
}

# Tree buffers also counted by the unit of their root: a unit's root gate,
# a clock gate inside it, or else the trunk. The ADC tree belongs to the
# capture.
proc root_unit {pin} {
    if {[$pin is_top_level_port]} {
        return trunk
    }
    set name [get_full_name [$pin instance]]
    if {[regexp {^u_core/u_crg/u_gate_([a-z]+)/} $name -> gate]} {
        return [expr {$gate eq "adc" ? "u_cap" : "u_$gate"}]
    }
    set group [prefix_group $name]
    return [expr {$group eq "" ? "trunk" : $group}]
}

set groups     [concat $units memory_wrappers glue clock_tree]
set apart      {macros pads}
set tree_units [concat $units memory_wrappers trunk]

source [file join [file dirname [info script]] power_breakdown.tcl]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Table rows: net, toggles per second, duty. The libraries count time in
# nanoseconds, so densities are given per nanosecond.
proc annotate {file} {
    global drivers tree_roots tree_outputs sources routed
    set root_activity [dict create]
    set annotated 0
    set missing {}
    set seen [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line]} {
            lappend sources [string trim [string range $line 1 end]]
            continue
        }
        lassign $line name toggles duty
        set density [expr {$toggles * 1e-9}]
        if {![dict exists $drivers $name]} {
            lappend missing $name
            continue
        }
        foreach pin [dict get $drivers $name] {
            set_power_activity -pins $pin -density $density -duty $duty
            dict set root_activity [get_full_name $pin] [list $density $duty]
        }
        dict set seen $name 1
        incr annotated
    }
    close $handle

    # Estimated tree buffers take the activity of their root. Built ones
    # were simulated with the rest.
    set unrooted 0
    if {!$routed} {
        dict for {buffer root} $tree_roots {
            set key [get_full_name $root]
            if {![dict exists $root_activity $key]} {
                incr unrooted
                continue
            }
            lassign [dict get $root_activity $key] density duty
            set_power_activity -pins [dict get $tree_outputs $buffer] -density $density -duty $duty
        }
    }

    # Driven nets of the netlist that the dump does not name
    set unseen {}
    dict for {name pins} $drivers {
        if {[llength $pins] > 0 && ![dict exists $seen $name]} {
            lappend unseen $name
        }
    }
    puts "$file: $annotated nets annotated, [llength $missing] not in the netlist, [llength $unseen] driven nets\
          without activity, $unrooted tree buffers without a root activity"
    if {[llength $missing] > 0} {
        puts "  not in the netlist, such as [lrange $missing 0 4]"
    }
    if {[llength $unseen] > 0} {
        puts "  without activity, such as [lrange $unseen 0 4]"
    }

    # Every net of the routed netlist is simulated, so a gap means that the
    # dump and the netlist disagree
    if {$routed && [llength $unseen] > 0} {
        error "$file misses [llength $unseen] driven nets of the routed netlist"
    }
    return [list $annotated [llength $unseen]]
}

# Inputs left open, the scan inputs of the chains that are not stitched yet
# among them, hold still. They would otherwise take the default activity,
# which costs every flip-flop a quarter of a microwatt.
set open_inputs 0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        set_power_activity -pins $pin -density 0 -duty 0
        incr open_inputs
    }
}
puts "$open_inputs open inputs held still"

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set sources {}
set results [dict create]
set block_count [dict create]
set coverage [dict create]
foreach workload $workloads {
    dict set coverage $workload [annotate $activity/$workload.tsv]
    set instances {}
    foreach group [concat $groups $apart] {
        dict set results $workload $group {0.0 0.0 0.0 0.0}
    }
    foreach unit $tree_units {
        dict set results $workload tree:$unit 0.0
    }
    foreach cell [get_cells *] {
        set name  [get_full_name $cell]
        set group [dict get $group_of $name]
        set power [sta::instance_power $cell $scene]
        lappend instances $name [lindex $power 3]
        breakdown_add $workload $name $power
        set sum   [lmap old [dict get $results $workload $group] new $power {expr {$old + $new}}]
        dict set results $workload $group $sum
        if {$group eq "clock_tree"} {
            set unit tree:[root_unit [dict get $tree_roots $name]]
            dict set results $workload $unit [expr {[dict get $results $workload $unit] + [lindex $power 3]}]
        } elseif {$group in $apart} {
            set key [expr {$group eq "macros" ? "sram:$name" : "pad:[get_property $cell ref_name]"}]
            set old [expr {[dict exists $results $workload $key] ? [dict get $results $workload $key] : 0.0}]
            dict set results $workload $key [expr {$old + [lindex $power 3]}]
        } elseif {$group in $units} {
            if {![regexp {^u_core/([^/]+/[^/]+)/} $name -> block]} {
                set block $group/(own)
            }
            dict incr block_count $block 0
            set key block:$block
            set old [expr {[dict exists $results $workload $key] ? [dict get $results $workload $key] : 0.0}]
            dict set results $workload $key [expr {$old + [lindex $power 3]}]
        }
    }
    puts "\n$workload, whole design by the timer's groups"
    report_power

    # Every instance at full load, pads and macros too, in watts
    if {$workload eq "workload" && [info exists ::env(POWER_INSTANCES)]} {
        set handle [open $::env(POWER_INSTANCES) w]
        puts $handle "# $design, $activity/$workload.tsv: instance, total power (W)"
        foreach {name power} $instances {
            puts $handle "$name $power"
        }
        close $handle
    }
    breakdown_gates $workload
    breakdown_clock_pins $workload
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc total {workload {leave {}}} {
    global results groups
    set sum 0.0
    foreach group $groups {
        if {$group ni $leave} {
            set sum [expr {$sum + [lindex [dict get $results $workload $group] 3]}]
        }
    }
    return $sum
}

# Corners of each SRAM and pad master in the kit. A master with a typical
# view alone is marked as an estimate.
proc kit_views {master} {
    global kit
    set views {}
    foreach file [glob -nocomplain $kit/sg13g2_sram/lib/*.lib $kit/sg13g2_io/lib/*.lib] {
        if {[string match RM_* $master]} {
            set found [string match $master* [file tail $file]]
        } else {
            set handle [open $file]
            set found [regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" [read $handle]]
            close $handle
        }
        if {$found && [regexp {_(typ|slow|fast)_} [file tail $file] -> corner]} {
            lappend views $corner
        }
    }
    set views [lmap corner {typ slow fast} {expr {$corner in $views ? $corner : [continue]}}]
    if {$views eq ""} {
        return "no Liberty view, not counted"
    }
    if {$views eq "typ"} {
        return "typical view only, estimate"
    }
    return "views [join $views {, }]"
}

set origin [expr {[info exists ::env(POWER_SOURCE)] ? "$::env(POWER_SOURCE), copied to $design" : $design}]
set out [open $report w]
if {$routed} {
    puts $out "Workload power with the built clock tree and extracted wires, typical corner (1.2 V, 25 C)"
    puts $out "Routed design: $origin"
} else {
    puts $out "Workload power with the estimated clock tree, typical corner (1.2 V, 25 C)"
    puts $out "Placed design: $origin"
}
if {[info exists ::env(POWER_RUN)] && $::env(POWER_RUN) ne ""} {
    puts $out "Run: $::env(POWER_RUN)"
}
puts $out "Activity windows: [join $sources "\n                  "]"
puts $out "Nets with activity: [join [lmap workload $workloads {
    lassign [dict get $coverage $workload] annotated unseen
    format "%s %d (%d driven nets without)" $workload $annotated $unseen
}] ", "]"
puts $out ""
set full [total workload]
foreach workload $workloads {
    set sum [total $workload]
    puts $out [format "%-16s %10s %10s %10s %10s %8s" $workload internal switching leakage total "of load"]
    foreach group [concat $groups $apart] {
        lassign [dict get $results $workload $group] internal switching leakage power
        set label [expr {$group in $apart ? "($group)" : $group}]
        puts $out [format "%-16s %10.3f %10.3f %10.4f %10.3f %7.1f%%" $label \
            [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$power * 1e3}] \
            [expr {100.0 * $power / $full}]]
    }
    puts $out [format "%-16s %43.3f %7.1f%%" "standard cells" [expr {$sum * 1e3}] [expr {100.0 * $sum / $full}]]
    puts $out [format "%-16s %s" "tree by root" [join [lmap unit $tree_units {
        format "%s %.3f" $unit [expr {[dict get $results $workload tree:$unit] * 1e3}]
    }] ", "]]
    puts $out "(mW; macros and pads are not in the standard-cell total)"
    puts $out ""
}

set missed 0
foreach {workload limit} $limits {
    set ratio [expr {100.0 * [total $workload] / $full}]
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set missed 1
    }
    puts $out [format "RATIO %-10s %6.1f%% of full load, limit %4.1f%%  %s" $workload $ratio $limit $verdict]
}

# The tree is the least certain part, so the ratios without it are given too
foreach {workload limit} $limits {
    set ratio [expr {100.0 * [total $workload clock_tree] / [total workload clock_tree]}]
    puts $out [format "without the clock tree: %-10s %6.1f%%" $workload $ratio]
}

# SRAMs and pads, apart from the ratios
puts $out ""
puts $out [format "%-40s %10s %10s %10s  %s" "SRAMs and pads" {*}$workloads Liberty]
foreach key [lsort [dict keys [dict get $results workload] sram:*]] {
    set name   [string range $key 5 end]
    set master [get_property [get_cells $name] ref_name]
    set values [lmap workload $workloads {expr {[dict get $results $workload $key] * 1e3}}]
    regsub {^u_core/} [file dirname $name] {} wrapper
    puts $out [format "%-40s %10.3f %10.3f %10.3f  %s" "$wrapper $master" {*}$values [kit_views $master]]
}
foreach key [lsort [dict keys [dict get $results workload] pad:*]] {
    set master [string range $key 4 end]
    set count  [llength [get_cells -quiet -filter "ref_name==$master" *]]
    set values [lmap workload $workloads {expr {[dict get $results $workload $key] * 1e3}}]
    if {[tcl::mathfunc::max {*}$values] >= 0.0005} {
        puts $out [format "%-40s %10.3f %10.3f %10.3f  %s" "$count x $master" {*}$values [kit_views $master]]
    }
}
puts $out [format "%-40s %10.3f %10.3f %10.3f" "chip: standard cells, SRAMs and pads" {*}[lmap workload $workloads {
    expr {([total $workload] + [lindex [dict get $results $workload macros] 3] + [lindex [dict get $results $workload pads] 3]) * 1e3}
}]]
puts $out "(mW; pads include their 3.3 V side and the board load of the constraints)"

# Blocks inside the units, clock tree apart
puts $out ""
puts $out [format "%-34s %10s %10s %10s" block {*}$workloads]
foreach block [lsort [dict keys $block_count]] {
    set values [lmap workload $workloads {expr {[dict get $results $workload block:$block] * 1e3}}]
    if {[lindex $values 0] >= 0.05} {
        puts $out [format "%-34s %10.3f %10.3f %10.3f" $block {*}$values]
    }
}
puts $out "(mW; blocks under 0.05 mW at full load are left out)"
close $out

write_breakdown

puts ""
foreach file [list $report $breakdown_file] {
    set handle [open $file]
    puts [read $handle]
    close $handle
}

if {$missed && $strict} {
    puts "power budget missed"
    exit 1
}
