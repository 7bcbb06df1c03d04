# ============================================================================
# cts.tcl
# Clock trees, then timing and hold repair on them
# ============================================================================

source flow/setup.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

# The root gates of the core clock and their enable registers sit at the
# core centre, where the trunk ends, so that each unit's branch starts from
# the middle of the die. They are the clock unit's gates whose clock pin is
# on the core clock trunk, the net that the core_clk pad drives. They stand
# in a column around the centre, each register beside its gate, and are
# then legalized.
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The register behind a gate's enable, through buffers
proc enable_register {gate} {
    set net [[$gate findITerm GATE] getNet]
    while 1 {
        set inst [driver_inst $net]
        if {$inst eq "NULL"} {
            return NULL
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Trunk: the core-side net of the pad on the core_clk port
set port_net [[$block findBTerm core_clk] getNet]
set trunk NULL
foreach iterm [$port_net getITerms] {
    foreach pad_pin [[$iterm getInst] getITerms] {
        set net [$pad_pin getNet]
        if {[$pad_pin isOutputSignal] && $net ne "NULL" && $net ne $port_net} {
            set trunk $net
        }
    }
}
if {$trunk eq "NULL"} {
    error "cts: no net behind the core_clk pad"
}

set root_gates {}
foreach inst [$block getInsts] {
    if {![string match u_core/u_crg/* [$inst getName]]} continue
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq $trunk} {
        lappend root_gates $inst
    }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
puts "cts: [llength $root_gates] root gates on [$trunk getName]"
if {[llength $root_gates] == 0} {
    error "cts: no root gate found on the core clock trunk"
}

set row [expr {-([llength $root_gates] / 2)}]
foreach gate $root_gates {
    set y [expr {$centre_y + $row * 3.78}]
    $gate setLocation [expr {round($centre_x * $dbu)}] [expr {round($y * $dbu)}]
    set register [enable_register $gate]
    if {$register ne "NULL" && [string match sg13g2_sdf* [[$register getMaster] getName]]} {
        $register setLocation [expr {round(($centre_x - 18.0) * $dbu)}] [expr {round($y * $dbu)}]
    }
    puts [format "cts: root gate %-34s at (%.1f, %.1f), enable register %s" [$gate getName] $centre_x $y \
        [expr {$register eq "NULL" ? "none" : [$register getName]}]]
    incr row
}
detailed_placement

# Fixed from here on, so that later moves for timing leave the root in place
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so sink clusters hold 8
# at most. The skew bound keeps the builder from spending skew on timing.
# Gates are not copied, so that the netlist keeps the synthesized gates.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -no_gate_clones

report_cts -out_file $build/cts/cts.rpt

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Placement buffers the reset nets as chains, over 30 buffers deep on the
# datapath reset (6,621 clear pins). In shift mode rst_n passes the
# synchronizers' OR bypass, and its bound of one core period then runs down
# that chain to every clear pin. Each reset net is therefore stripped of its
# buffers and given a balanced tree of at most 8 loads a buffer.
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
    string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Drivers that reach clear pins through buffers alone, kept by cell and pin
# because removing the buffers may leave either net's name
proc reset_roots {} {
    set roots {}
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while 1 {
            set driver [driver_inst $net]
            if {$driver eq "NULL" || ![is_buffer $driver]} break
            set net [[$driver findITerm A] getNet]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict incr roots [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $roots
}

proc root_net {root} {
    [[$::block findInst [lindex $root 0]] findITerm [lindex $root 1]] getNet
}

proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend found [$inst getName]
            lappend found {*}[tree_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# Groups of 8 at most, halved along the longer side on a multiple of 8
proc cluster {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half   [expr {(([llength $sorted] + 15) / 16) * 8}]
    concat [cluster [lrange $sorted 0 [expr {$half - 1}]]] [cluster [lrange $sorted $half end]]
}

proc add_tree_buffer {cell pins x y} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -location [list [microns $x] [microns $y]] -buffer_name reset_tree -net_name reset_tree]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend ::reset_nets [[$inst findITerm X] getNet]
    return $inst
}

# Levels from the clear pins up, each buffer at the centre of its loads.
# The rst_n pad's net gets a tree however few its loads are: its loads lie
# across the core, and left to the pad's own drive the later repairs chain
# it again, which costs its shift-mode bound several tenths of a ns.
proc build_reset_tree {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [pin_name $iterm] {*}[pin_location $iterm]]
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set from_pad [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]
    set level 0
    set added 0
    while {[llength $loads] > 8 || ($from_pad && $level == 0)} {
        set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
        set next {}
        foreach group [cluster $loads] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            set inst [add_tree_buffer $cell [lmap load $group { lindex $load 0 }] $x $y]
            lappend next [list [pin_name [$inst findITerm A]] $x $y]
            incr added
        }
        set loads $next
        incr level
    }

    # The root buffer stands at the driver, often a small gate
    if {$level > 0} {
        lassign [pin_location $driver] x y
        add_tree_buffer sg13g2_buf_16 [lmap load $loads { lindex $load 0 }] $x $y
        lappend ::reset_nets $net
        incr added
        incr level
    }
    return [list $level $added]
}

set reset_roots   [reset_roots]
set reset_buffers {}
set reset_nets    {}
dict for {root pins} $reset_roots {
    lappend reset_buffers {*}[tree_buffers [root_net $root]]
}
puts "cts: [llength $reset_buffers] buffers removed from [dict size $reset_roots] reset nets"
if {[llength $reset_buffers] > 0} {
    remove_buffers {*}$reset_buffers
}
dict for {root pins} $reset_roots {
    lassign [build_reset_tree [root_net $root]] levels added
    if {$added > 0} {
        puts [format "cts: reset tree from %-28s %5d clear pins, %d levels, %4d buffers" [join $root /] $pins $levels $added]
    }
}

# Repairs would chain the trees again, for slew on their long wires and
# against crosstalk into the clear pins. Their nets are kept as built until
# global routing has been repaired, and flow/route.tcl frees them then.
foreach net $reset_nets {
    $net setDoNotTouch 1
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair on the built trees
# ----------------------------------------------------------------------------

source flow/corners.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# Hold at 0.1 ns, which the SRAM inputs need at sign-off
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints

save_stage cts
write_verilog $build/cts/dufur_chip.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set reports $build/cts
report_design_area
report_design_area > $reports/area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_scenes
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_slow > $reports/latency.rpt
report_clock_skew -scenes func_slow
report_clock_skew -scenes func_slow > $reports/skew.rpt
report_clock_skew -hold -scenes func_fast >> $reports/skew.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
