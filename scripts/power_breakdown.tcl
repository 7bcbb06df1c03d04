# ============================================================================
# power_breakdown.tcl
# Workload power by unit, clock branch and class
# ============================================================================

# Sourced by power_ratios.tcl once its groups and tree cells are known. Each
# class holds internal and switching power, and leakage is a class of its own.

set breakdown_file $::env(POWER_BREAKDOWN)
set classes        {tree gates clock_pins registers logic leakage}
set branches       {trunk chn direct fft cnl tlp cap mbist adc adc_root host}
set branch_names   {trunk "clk_core (trunk)" chn clk_chn direct clk_direct fft clk_fft cnl clk_cnl tlp clk_tlp cap clk_cap
                    mbist clk_mbist adc clk_adc adc_root "clk_adc (root)" host clk_host other other}
set branch_units   {trunk trunk chn u_chn direct u_direct fft u_fft cnl u_cnl tlp u_tlp cap u_cap mbist u_mbist
                    adc u_cap adc_root u_cap host u_pkt other glue}
set source_branches {
    pad_core_clk                 trunk
    pad_adc_clk                  adc_root
    pad_host_clk                 host
    u_core/u_crg/u_mux_adc/u_cell  adc_root
    u_core/u_crg/u_mux_host/u_cell host
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

set clock_net_names [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_net_names [get_full_name $net] 1
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [dict exists $::clock_net_names [get_full_name $net]]} {
            return $pin
        }
    }
    return ""
}

# Branch of a clock net, and the clock gate nearest above it. Each root
# gate opens a branch of its own, the pads and test muxes start the others.
set net_branches [dict create]
proc net_branch {net} {
    global net_branches source_branches
    set key [get_full_name $net]
    if {[dict exists $net_branches $key]} {
        return [dict get $net_branches $key]
    }
    set result {other ""}
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver ne "" && ![$driver is_top_level_port]} {
        set cell   [$driver instance]
        set name   [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[regexp {^u_core/u_crg/u_gate_([a-z]+)/} $name -> gate]} {
            set result [list $gate $name]
        } elseif {[dict exists $source_branches $name]} {
            set result [list [dict get $source_branches $name] ""]
        } else {
            set input [clock_input $cell]
            if {$input ne ""} {
                lassign [net_branch [get_nets -of_objects $input]] branch gate
                if {[string match sg13g2_slgcp* $master]} {
                    set gate $name
                }
                set result [list $branch $gate]
            }
        }
    }
    dict set net_branches $key $result
    return $result
}

# ----------------------------------------------------------------------------
# Class, unit, block and branch of every cell
# ----------------------------------------------------------------------------

proc block_of {name} {
    global units memories
    if {[regexp {^u_core/([^/]+)/(.*)$} $name -> unit rest]} {
        if {$unit in $memories} {
            return $unit
        }
        if {$unit in $units} {
            if {[regexp {^([^/]+)/} $rest -> child]} {
                return $unit/$child
            }
            return $unit/(own)
        }
    }
    return ""
}

# A clock gate and the tree under it are charged to the unit of the gate
# when it is a leaf gate, else to the unit of the branch
proc network_place {branch gate} {
    global group_of branch_units
    if {$gate ne "" && ![string match u_core/u_crg/u_gate_* $gate]} {
        set unit  [dict get $group_of $gate]
        set block [block_of $gate]
    } else {
        set unit  [dict get $branch_units $branch]
        set block [expr {$unit eq "trunk" || $unit eq "glue" ? $unit : "$unit/(branch tree)"}]
    }
    return [list $unit [expr {$block eq "" ? $unit : $block}]]
}

set cell_place    [dict create]
set network_count [dict create]
set registers     {}
set unknown_tree  {}
foreach cell [get_cells *] {
    set name  [get_full_name $cell]
    set group [dict get $group_of $name]
    if {$group in $apart} {
        continue
    }
    set master [get_property $cell ref_name]
    set gated  ""

    # Spare cells are tied off and clocked by nothing, so every one of them,
    # flip-flops and clock gates too, counts as logic of its group
    if {[string match spare_* $name]} {
        set class  logic
        set unit   $group
        set block  [block_of $name]
        set branch ""
    } elseif {[dict exists $tree_roots $name] || [dict exists $source_branches $name]
        || [string match sg13g2_slgcp* $master]} {
        set class [expr {[string match sg13g2_slgcp* $master] ? "gates" : "tree"}]
        set output [get_pins -of_objects $cell -filter "direction==output"]
        lassign [net_branch [get_nets -of_objects $output]] branch gate
        dict incr network_count $branch:$class
        lassign [network_place $branch $gate] unit block
        if {$branch eq "other"} {
            lappend unknown_tree $name
        }
    } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $master]} {
        set class registers
        set unit  $group
        set block [block_of $name]
        set input [clock_input $cell]
        lassign [expr {$input eq "" ? {other ""} : [net_branch [get_nets -of_objects $input]]}] branch gate
        set gated [expr {$gate eq "" ? "none" : ([string match u_core/u_crg/u_gate_* $gate] ? "root" : "leaf")}]
        lappend registers $cell
    } else {
        set class logic
        set unit  $group
        set block [block_of $name]
        set branch ""
    }
    if {$block eq ""} {
        set block [expr {$unit in {glue trunk} ? $unit : "$unit/(outside)"}]
    }
    dict set cell_place $name [list $class $unit $block $branch $gated]
}
if {[llength $unknown_tree] > 0} {
    error "[llength $unknown_tree] clock network cells lie on no known branch, such as [lrange $unknown_tree 0 4]"
}

set breakdown_units [concat $units memory_wrappers glue trunk]
set register_count  [dict create]
foreach cell $registers {
    lassign [dict get $cell_place [get_full_name $cell]] class unit block branch gated
    dict incr register_count $branch:$gated
    dict incr register_count $block:$gated
    if {$branch eq "trunk" && $gated eq "none"} {
        dict incr register_count direct:$block
    }
}
puts "breakdown: [llength $registers] registers, [dict size $net_branches] clock nets traced"

# Data pins of the registers for the pass without data activity: the
# outputs, and the drivers of the data inputs
set data_pins [dict create]
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "output"} {
            dict set data_pins [get_full_name $pin] $pin
        } elseif {$port eq "D"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL}} {
                foreach driver [sta::net_driver_pins $net] {
                    dict set data_pins [get_full_name $driver] $driver
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

set breakdown [dict create]

proc add_to {key watts} {
    global breakdown
    set old [expr {[dict exists $breakdown $key] ? [dict get $breakdown $key] : 0.0}]
    dict set breakdown $key [expr {$old + $watts}]
}

proc sum_of {key} {
    global breakdown
    expr {[dict exists $breakdown $key] ? [dict get $breakdown $key] : 0.0}
}

# One cell's power of the first pass: internal, switching, leakage, total
proc breakdown_add {workload name power} {
    global cell_place
    if {![dict exists $cell_place $name]} {
        return
    }
    lassign [dict get $cell_place $name] class unit block branch gated
    lassign $power internal switching leakage
    set dynamic [expr {$internal + $switching}]
    add_to $workload/unit/$unit/$class $dynamic
    add_to $workload/unit/$unit/leakage $leakage
    add_to $workload/block/$block/$class $dynamic
    add_to $workload/block/$block/leakage $leakage
    if {$branch ne ""} {
        add_to $workload/branch/$branch/$class $dynamic
        if {$class eq "registers"} {
            add_to $workload/branch/$branch/$gated $dynamic
        }
    }
}

# Second pass: register data activity held still, so that each register
# keeps only the internal power of its clock pin. The clock-pin share is
# moved from the registers' class to its own. Activities are put back as
# they were. Every activity is read before the first is set, because a read
# after a change propagates the activities of the whole design again.
proc breakdown_clock_pins {workload} {
    global data_pins registers cell_place scene
    set saved {}
    dict for {key pin} $data_pins {
        lassign [get_property $pin activity] density duty origin
        lappend saved $pin $density $duty $origin
    }
    foreach {pin density duty origin} $saved {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    foreach cell $registers {
        set name [get_full_name $cell]
        lassign [dict get $cell_place $name] class unit block branch gated
        lassign [sta::instance_power $cell $scene] internal switching
        set clock [expr {$internal + $switching}]
        foreach key [list unit/$unit block/$block branch/$branch] {
            add_to $workload/$key/clock_pins $clock
            add_to $workload/$key/registers [expr {-$clock}]
        }
        add_to $workload/branch/$branch/pins:$gated $clock
        add_to $workload/branch/$branch/$gated [expr {-$clock}]
        if {$branch eq "trunk" && $gated eq "none"} {
            add_to $workload/direct/$block $clock
        }
    }
    foreach {pin density duty origin} $saved {
        if {$origin eq "user"} {
            set_power_activity -pins $pin -density $density -duty $duty
        } else {
            unset_power_activity -pins $pin
        }
    }
}

# Open share of each root gate: edges passed against the edges at its
# clock pin, and the time its enable is high
proc breakdown_gates {workload} {
    foreach gate [get_cells u_core/u_crg/u_gate_*/u_cell] {
        regexp {u_gate_([a-z]+)/} [get_full_name $gate] -> branch
        set activity {}
        foreach port {CLK GCLK GATE} {
            set net    [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==$port"]]
            set driver [lindex [sta::net_driver_pins $net] 0]
            lappend activity {*}[lrange [get_property $driver activity] 0 1]
        }
        lassign $activity clock_density - gated_density - - enable_duty
        set edges [expr {$clock_density > 0 ? $gated_density / $clock_density : 0.0}]
        add_to $workload/open/$branch $edges
        add_to $workload/enable/$branch $enable_duty
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Milliwatts, with the small negative rest of the second pass shown as zero
proc mw {watts} {
    expr {$watts < 0.0 && $watts > -5e-7 ? 0.0 : $watts * 1e3}
}

proc count_of {key {counts register_count}} {
    upvar #0 $counts table
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc write_breakdown {} {
    global breakdown breakdown_file workloads classes breakdown_units branches branch_names results apart \
        sources routed design
    set out [open $breakdown_file w]
    puts $out "Standard-cell power by unit, clock branch and class, typical corner (1.2 V, 25 C)"
    puts $out "[expr {$routed ? "Routed" : "Placed"}] design: $design"
    puts $out "Activity windows: [join $sources "\n                  "]"
    puts $out ""
    puts $out "Classes: tree = clock buffers, inverters and test muxes with their output nets; gates = clock"
    puts $out "gates with their output nets; clock_pins = internal power of the registers in a second pass"
    puts $out "with the activity of every register D and Q net set to zero; registers = the rest of the"
    puts $out "registers' power; logic = all other cells; leakage of every class apart. A leaf gate and the"
    puts $out "tree under it count in the gate's unit, a root gate and the tree under it in the unit of its"
    puts $out "branch, the clk_host tree in u_pkt and the ADC trees in u_cap."
    puts $out ""

    # Units by class
    set row "%-16s %8.3f %8.3f %10.3f %9.3f %8.3f %8.4f %8.3f"
    foreach workload $workloads {
        puts $out [format "%-16s %8s %8s %10s %9s %8s %8s %8s" $workload {*}$classes total]
        set column_sums [lrepeat [llength $classes] 0.0]
        foreach unit $breakdown_units {
            set values [lmap class $classes {sum_of $workload/unit/$unit/$class}]
            set column_sums [lmap sum $column_sums value $values {expr {$sum + $value}}]
            puts $out [format $row $unit {*}[lmap value $values {mw $value}] [mw [tcl::mathop::+ {*}$values]]]
        }
        puts $out [format $row "standard cells" {*}[lmap value $column_sums {mw $value}] \
            [mw [tcl::mathop::+ {*}$column_sums]]]
        foreach group $apart {
            puts $out [format "%-16s %71.3f" ($group) [mw [lindex [dict get $results $workload $group] 3]]]
        }
        puts $out "(mW)"
        puts $out ""
    }

    # Branches
    puts $out "Clock branches: open = edges passed by the root gate per edge at its clock pin; enable = share"
    puts $out "of time its enable is high; cells = tree cells and clock gates; flops = registers clocked by"
    puts $out "the branch, direct = those behind no leaf gate; pins = clock-pin power behind a leaf gate and"
    puts $out "direct"
    foreach workload $workloads {
        puts $out [format "%-17s %6s %6s %5s %7s %5s %7s %6s %6s %9s %9s %9s" $workload open enable cells tree \
            cells gates flops direct "pins leaf" "pins dir" registers]
        foreach branch $branches {
            set direct [expr {[count_of $branch:none] + [count_of $branch:root]}]
            set flops  [expr {$direct + [count_of $branch:leaf]}]
            set shares [lmap key {open enable} {
                expr {[dict exists $breakdown $workload/$key/$branch]
                      ? [format %5.1f%% [expr {100.0 * [sum_of $workload/$key/$branch]}]] : "-"}
            }]
            set pins_direct [expr {[sum_of $workload/branch/$branch/pins:none] + [sum_of $workload/branch/$branch/pins:root]}]
            puts $out [format "%-17s %6s %6s %5d %7.3f %5d %7.3f %6d %6d %9.3f %9.3f %9.3f" \
                [dict get $branch_names $branch] {*}$shares [count_of $branch:tree network_count] \
                [mw [sum_of $workload/branch/$branch/tree]] [count_of $branch:gates network_count] \
                [mw [sum_of $workload/branch/$branch/gates]] $flops $direct \
                [mw [sum_of $workload/branch/$branch/pins:leaf]] [mw $pins_direct] \
                [mw [sum_of $workload/branch/$branch/registers]]]
        }
        puts $out "(mW)"
        puts $out ""
    }

    # Blocks
    set blocks [lsort -unique [lmap key [dict keys $breakdown [lindex $workloads 0]/block/*] {
        lindex [regexp -inline {/block/(.*)/[^/]+$} $key] 1
    }]]
    puts $out "Blocks: clock = tree, gates and clock pins; data = registers and logic; leaf and direct flops"
    set header [format "%-34s %5s %5s" block leaf dir]
    foreach workload $workloads {
        append header [format " %26s" "$workload clock/data/total"]
    }
    puts $out $header
    foreach block $blocks {
        set line [format "%-34s %5d %5d" $block [count_of $block:leaf] [expr {[count_of $block:none] + [count_of $block:root]}]]
        set totals {}
        foreach workload $workloads {
            set clock [expr {[sum_of $workload/block/$block/tree] + [sum_of $workload/block/$block/gates]
                             + [sum_of $workload/block/$block/clock_pins]}]
            set data  [expr {[sum_of $workload/block/$block/registers] + [sum_of $workload/block/$block/logic]}]
            set total [expr {$clock + $data + [sum_of $workload/block/$block/leakage]}]
            lappend totals $total
            append line [format " %8.3f %8.3f %8.3f" [mw $clock] [mw $data] [mw $total]]
        }
        if {[lindex $totals 0] >= 2e-5} {
            puts $out $line
        }
    }
    puts $out "(mW; blocks under 0.02 mW at full load are left out)"
    puts $out ""

    # Registers on the ungated trunk
    puts $out "Registers on clk_core behind no clock gate, clock-pin power by block"
    puts $out [format "%-34s %6s %10s %10s %10s" block flops {*}$workloads]
    foreach block $blocks {
        set values [lmap workload $workloads {mw [sum_of $workload/direct/$block]}]
        if {[count_of direct:$block] > 0} {
            puts $out [format "%-34s %6d %10.3f %10.3f %10.3f" $block [count_of direct:$block] {*}$values]
        }
    }
    puts $out "(mW)"
    close $out
}
