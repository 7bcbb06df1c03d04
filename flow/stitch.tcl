# ============================================================================
# stitch.tcl
# Scan chains stitched by location after placement
# ============================================================================

source flow/setup.tcl
source flow/grades.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chains_max 14

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The output pin of a net's driver, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pad_net {pad pin} {
    [[$::block findInst $pad] findITerm $pin] getNet
}

proc new_inst {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    odb::dbNet_create $::block $name
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A flip-flop belongs to the tree of the first clock and reset unit cell
# above it: the trunk from the core_clk pad, a root gate, or a test clock
# mux. Leaf gates, buffers and inverters on the way are passed.
proc clock_tree_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver_of $net]
        if {$source eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$source getInst]
        set name [$inst getName]
        if {$name eq "pad_core_clk"} {
            return trunk
        }
        if {[regexp {^u_core/u_crg/(u_(gate|mux)_\w+)/u_cell$} $name -> unit]} {
            return $unit
        }
        switch -regexp -- [[$inst getMaster] getName] {
            {^sg13g2_slgcp} { set net [[$inst findITerm CLK] getNet] }
            {^sg13g2_(buf|inv)} { set net [[$inst findITerm A] getNet] }
            default { error "clock of [[$iterm getInst] getName] passes [[$inst getMaster] getName] $name" }
        }
    }
    error "clock of [[$iterm getInst] getName] does not end"
}

# ----------------------------------------------------------------------------
# Scan units
# ----------------------------------------------------------------------------

# A synchronizer's first stage and its second stage form one unit, so that
# the first stage is always followed by its own second stage and no chain
# ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set units {}
set paired 0
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {/stage2(\\?\[\d+\\?\])?\$[^/]*$} $name]} continue
    set members [list $inst]
    if {[regexp {^(.*/)stage1(\\?\[\d+\\?\])?(\$[^/]*)$} $name -> path bit suffix]} {
        set second [$block findInst "${path}stage2${bit}${suffix}"]
        if {$second eq "NULL"} {
            error "synchronizer stage $name has no second stage"
        }
        lappend members $second
        incr paired
    }
    set tree [clock_tree_of [$inst findITerm CLK]]
    foreach member $members {
        if {[clock_tree_of [$member findITerm CLK]] ne $tree} {
            error "synchronizer $name spans two clock trees"
        }
    }
    lassign [centre $inst] x y
    lappend units [list $tree $x $y $members]
}
set unit_flops [tcl::mathop::+ {*}[lmap unit $units { llength [lindex $unit 3] }]]
if {$unit_flops != [llength $flops]} {
    error "units hold $unit_flops flip-flops of [llength $flops]"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The scan inputs are ADC data pads, timed on clk_adc in operation, so every
# chain starts on flip-flops of the ADC trees: a stitch from these pads into
# another clock's flip-flop would be timed as a crossing and fail. The
# other flip-flops are grouped by clock tree, so that a chain changes tree
# as seldom as possible.
set adc_trees {u_mux_adc u_gate_adc}
set host_tree u_mux_host

proc serpentine {members} {
    set xs [lmap unit $members { lindex $unit 1 }]
    set ys [lmap unit $members { lindex $unit 2 }]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1.0}]
    set strip  [expr {min(300.0, max(8.0, sqrt(2.0 * $width * $height / [llength $members])))}]
    set keyed {}
    foreach unit $members {
        lassign $unit - x y
        set row [expr {int(($y - $y0) / $strip)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 3]]
    }
    return $count
}

# Cuts a list of units into pieces of about equal flip-flop counts. A unit is
# never cut.
proc cut {units count} {
    set total [flop_count $units]
    set pieces {}
    set piece {}
    set done 0
    foreach unit $units {
        lappend piece $unit
        incr done [llength [lindex $unit 3]]
        if {[llength $pieces] < $count - 1 && $done >= round(double([llength $pieces] + 1) * $total / $count)} {
            lappend pieces $piece
            set piece {}
        }
    }
    lappend pieces $piece
    return $pieces
}

proc height {piece} {
    set sum 0.0
    foreach unit $piece {
        set sum [expr {$sum + [lindex $unit 2]}]
    }
    expr {$sum / max(1, [llength $piece])}
}

proc by_height {pieces} {
    lsort -command {apply {{a b} {
        expr {[height $a] < [height $b] ? -1 : [height $a] > [height $b] ? 1 : 0}
    }}} $pieces
}

proc distance {ax ay bx by} {
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set adc_units  {}
set core_units {}
foreach unit $units {
    if {[lindex $unit 0] in $adc_trees} {
        lappend adc_units $unit
    } else {
        lappend core_units $unit
    }
}
set count [expr {min($chains_max, [llength $adc_units])}]

set sequence {}
foreach tree [lsort -unique [lmap unit $core_units { lindex $unit 0 }]] {
    lappend sequence {*}[serpentine [lsearch -all -inline -exact -index 0 $core_units $tree]]
}
set pieces [by_height [cut $sequence $count]]

# The ADC flip-flops are shared out by height as the heads of the chains,
# each head in tree order and then from west to east
set heads {}
foreach head [cut [lsort -real -index 2 $adc_units] $count] {
    lappend heads [lsort -dictionary -index 0 [lsort -real -index 1 $head]]
}

# Chain i ends at out_data[i] on the east side, numbered from south to north
# like the pieces. Each piece runs in the direction that starts nearer the
# end of its head and ends nearer its pad, but never starts in the host tree,
# whose clock has no bound to clk_adc.
set block_out {}
for {set chain 0} {$chain < $count} {incr chain} {
    set piece [lindex $pieces $chain]
    lassign [lindex $heads $chain end] - head_x head_y
    lassign [centre [$block findInst pad_out_data_$chain]] out_x out_y
    lassign [lindex $piece 0] first_tree first_x first_y
    lassign [lindex $piece end] last_tree last_x last_y
    set forward [expr {[distance $head_x $head_y $first_x $first_y] + [distance $last_x $last_y $out_x $out_y]}]
    set reverse [expr {[distance $head_x $head_y $last_x $last_y] + [distance $first_x $first_y $out_x $out_y]}]
    if {($first_tree eq $host_tree && $last_tree ne $host_tree) ||
        ($reverse < $forward && !($last_tree eq $host_tree && $first_tree ne $host_tree))} {
        lset pieces $chain [lreverse $piece]
    }
}

# A piece that starts in the host tree anyway is given a trunk flip-flop in
# front, taken from inside a run of trunk flip-flops of another piece, so
# that no tree changes are added there.
for {set chain 0} {$chain < $count} {incr chain} {
    if {[lindex $pieces $chain 0 0] ne $host_tree} continue
    set found 0
    for {set other 0} {$other < $count && !$found} {incr other} {
        set piece [lindex $pieces $other]
        for {set index 1} {$index < [llength $piece] - 1} {incr index} {
            if {[lindex $piece [expr {$index - 1}] 0] eq "trunk" && [lindex $piece $index 0] eq "trunk" &&
                [lindex $piece [expr {$index + 1}] 0] eq "trunk" && [llength [lindex $piece $index 3]] == 1} {
                lset pieces $chain [linsert [lindex $pieces $chain] 0 [lindex $piece $index]]
                lset pieces $other [lreplace $piece $index $index]
                set found 1
                break
            }
        }
    }
    if {!$found} {
        error "no trunk flip-flop to put ahead of the host tree in chain $chain"
    }
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Synthesis reduced out_data[i] = test_mode ? scan_out[i] : link_data[i],
# with scan_out tied low, to an AND of link_data[i] and the inverted
# test_mode. That gate becomes the multiplexer again, with the chain's end
# on its test input.
set test_mode [pad_net pad_test_mode p2c]

# Inversions between a net and test_mode through buffers and inverters, or
# -1 where the net does not come from test_mode
proc inversions_from_test {net} {
    set inversions 0
    while {$net ne $::test_mode} {
        set source [driver_of $net]
        if {$source eq "NULL"} {
            return -1
        }
        set inst [$source getInst]
        switch -regexp -- [[$inst getMaster] getName] {
            {^sg13g2_buf_} { }
            {^sg13g2_inv_} { incr inversions }
            default { return -1 }
        }
        set net [[$inst findITerm A] getNet]
    }
    return $inversions
}

proc output_gate {index} {
    set net [pad_net pad_out_data_$index c2p]
    while 1 {
        set inst [[driver_of $net] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc scan_output {index chain_end} {
    set gate [output_gate $index]
    set master [[$gate getMaster] getName]
    set data ""
    switch -regexp -- $master {
        {^sg13g2_and2_} {
            foreach {test other} {A B B A} {
                if {[inversions_from_test [[$gate findITerm $test] getNet]] % 2 == 1} {
                    set data [[$gate findITerm $other] getNet]
                }
            }
        }
        {^sg13g2_nor2b_} {
            if {[inversions_from_test [[$gate findITerm A] getNet]] % 2 == 0} {
                set data [[$gate findITerm B_N] getNet]
            }
        }
    }
    if {$data eq ""} {
        error "out_data\[$index\] is driven by [$gate getName] ($master), not an AND with the inverted test_mode"
    }
    set name   [$gate getName]
    set output [[$gate findITerm [expr {[string match sg13g2_and2_* $master] ? "X" : "Y"}]] getNet]
    lassign [centre $gate] x y
    odb::dbInst_destroy $gate
    set mux [new_inst sg13g2_mux2_1 $name [expr {$x - 2.0}] [expr {$y - 1.89}]]
    [$mux findITerm A0] connect $data
    [$mux findITerm A1] connect $chain_end
    [$mux findITerm S]  connect $::test_mode
    [$mux findITerm X]  connect $output
    return "$name ($master)"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc q_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [new_net "[$flop getName]_scan_q"]
    }
    $q getNet
}

# A lockup latch is open while the clock of the tree that launches is low,
# so the next tree takes the bit half a period later, whatever the skew
# between the two trees in shift. It is placed beside the flip-flop that
# launches or, where the grade's setting says so, beside the one that takes
# the bit.
set latches 0
proc lockup {from to} {
    set name "scan_lockup_[incr ::latches]"
    lassign [centre [expr {$::grade_setting(lockup_place) eq "capture" ? $to : $from}]] x y
    set latch [new_inst sg13g2_dllrq_1 $name $x $y]
    set tie   [new_inst sg13g2_tiehi "${name}_tie" $x $y]
    set tie_net [new_net "${name}_reset_n"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect [q_net $from]
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm Q] connect [new_net "${name}_q"]
    return $latch
}

foreach inst $flops {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
        $scd disconnect
    }
}

set records {}
set summary {}
for {set chain 0} {$chain < $count} {incr chain} {
    set previous ""
    set previous_tree ""
    set net [pad_net pad_adc_data_$chain p2c]
    set position 0
    set latch_count 0
    set trees_seen {}
    foreach unit [concat [lindex $heads $chain] [lindex $pieces $chain]] {
        lassign $unit tree - - members
        if {$previous ne "" && $tree ne $previous_tree} {
            set latch [lockup $previous [lindex $members 0]]
            set net [[$latch findITerm Q] getNet]
            lappend records [list $chain - [$latch getName] $previous_tree latch]
            incr latch_count
        }
        foreach flop $members {
            [$flop findITerm SCD] connect $net
            lappend records [list $chain [incr position] [$flop getName] $tree flop]
            set net [q_net $flop]
            set previous $flop
        }
        set previous_tree $tree
        if {$tree ni $trees_seen} {
            lappend trees_seen $tree
        }
    }
    set gate [scan_output $chain $net]
    lappend summary [list $chain $position $latch_count $trees_seen $gate]
}

# Tie cells, buffers and inverters left driving nothing go
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Every clock gate opens in shift. Gates whose test enable is still tied or
# driven otherwise are moved to scan_en before its tree is built.
set scan_en [pad_net pad_scan_en p2c]
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $scan_en} {
        $sce disconnect
        $sce connect $scan_en
        incr moved
    }
}
puts "stitch: $moved clock gate test enables moved to scan_en"

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# Loads are taken eight at a time along a serpentine, with a buffer at the
# middle of each group, and the buffers themselves are grouped the same way
# until eight or fewer are left for the pad. Strips are as high as a group
# of eight is wide, so groups come out roughly square.
set fanout 8
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set loads {}
foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [centre [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
    }
}
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
    incr level
    set strip [expr {sqrt($fanout * $core_area / [llength $loads])}]
    set keyed [lmap load $loads {
        lassign $load - x y
        set row [expr {int($y / $strip)}]
        list $row [expr {$row % 2 ? -$x : $x}] $load
    }]
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
    set master [expr {$level == 1 ? "sg13g2_buf_2" : $strip < 400.0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set next {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
        set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set name "scan_en_buffer_${level}_[incr buffers]"
        set buffer [new_inst $master $name $x $y]
        set net [new_net "${name}_x"]
        [$buffer findITerm X] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_en
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
}
puts "stitch: scan_en tree of $buffers buffers in $level levels"

# ----------------------------------------------------------------------------
# Legal places and repair
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement

# Long stitches and the wider test_mode net need buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        error "[$inst getName] is on no chain"
    }
}

check_macros
check_supplies
check_constraints

save_stage stitch
write_verilog $build/stitch/dufur_chip.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Chain list for the shift simulation: one line a cell in shift order, the
# chain, the flip-flop's place in it (a dash for a lockup latch), the
# instance, its clock tree and its kind
set list [open $build/stitch/scan_chains.txt w]
puts $list "# chain position instance clock_tree kind"
puts $list "# chain i shifts in on adc_data\[i\] and out on out_data\[i\] with test_mode and scan_en at 1"
foreach record $records {
    puts $list [join $record "\t"]
}
close $list

set report [open $build/stitch/scan_chains.rpt w]
puts $report [format "%-5s  %-6s  %-8s  %-22s  %s" chain length latches "output gate" "clock trees"]
foreach line $summary {
    lassign $line chain length latch_count trees gate
    puts $report [format "%-5d  %-6d  %-8d  %-22s  %s" $chain $length $latch_count [lindex $gate 0] [join $trees " "]]
}
puts $report "flip-flops [llength $flops], chains $count, synchronizer pairs $paired, lockup latches $latches, scan_en buffers $buffers"
close $report
puts [read [open $build/stitch/scan_chains.rpt]]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
