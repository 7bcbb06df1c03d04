# ============================================================================
# spare.tcl
# Spare cell clusters placed into a routed final layout
# ============================================================================

source flow/setup.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/spare
file mkdir $reports

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Mix after the final netlist's use of small cells. The clock gate goes
# into every second cluster.
set cluster_cells {
    inv   sg13g2_inv_1     2
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    mux2  sg13g2_mux2_1    1
    xor2  sg13g2_xor2_1    1
    buf   sg13g2_buf_4     1
    dff   sg13g2_sdfrbpq_1 2
}
set gate_cell    sg13g2_slgcp_1
set tie_cell     sg13g2_tielo
set tie_pin      L_LO
set tie_fanout   8
set spare_pitch  [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 180.0}]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Grid points over the core, kept where standard-cell rows lie all round
# and no routing channel (soft blockage) is near
set core   [$block getCoreArea]
set x0     [microns [$core xMin]]
set y0     [microns [$core yMin]]
set x1     [microns [$core xMax]]
set y1     [microns [$core yMax]]
set across [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
set up     [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
set step_x [expr {($x1 - $x0) / $across}]
set step_y [expr {($y1 - $y0) / $up}]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc covered {boxes x y} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            return 1
        }
    }
    return 0
}

# A cluster takes about 80 um of row, so its point needs rows 30 um to
# either side and 12 um above and below
proc usable {x y} {
    foreach dx {-30 0 30} {
        foreach dy {-12 0 12} {
            if {![covered $::rows [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return 0
            }
        }
    }
    foreach dx {-40 0 40} {
        foreach dy {-20 0 20} {
            if {[covered $::channels [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return 0
            }
        }
    }
    return 1
}

# Free row runs: abutting fill cells merged, by row, in database units
set site   [expr {round(0.48 * $dbu)}]
set row_dy [expr {round(3.78 * $dbu)}]
set row_y0 {}
set row_origin {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_origin [$box yMin] [list [$box xMin] [$row getOrient]]
    if {$row_y0 eq {} || [$box yMin] < $row_y0} {
        set row_y0 [$box yMin]
    }
}
array set runs {}
set spacers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend spacers [list [$box yMin] [$box xMin] [$box xMax]]
}
foreach item [lsort -integer -index 1 $spacers] {
    lassign $item y a b
    if {[info exists runs($y)] && [lindex $runs($y) end 1] == $a} {
        lset runs($y) end 1 $b
    } else {
        lappend runs($y) [list $a $b]
    }
}

# Signal wires cross the fill cells on Metal1. A spare there would short
# them, so no spare goes onto such a shape, nor onto a place where an
# earlier try left the router no way into a spare's pins.
set keep_clear [list [[ord::get_db_tech] findLayer Metal1]]
set margin  [expr {round(0.25 * $dbu)}]
set metal1  {}
set walk  [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [$via getBottomLayer] ni $keep_clear} continue
        } elseif {[$shape getTechLayer] ni $keep_clear} {
            continue
        }
        set box [$shape getBox]
        lappend metal1 [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    }
}

set avoid [expr {[info exists ::env(SPARE_AVOID)] ? $::env(SPARE_AVOID) : ""}]
set avoided {}
if {$avoid ne "" && [file exists $avoid]} {
    set places [open $avoid]
    foreach line [split [read $places] "\n"] {
        if {[llength $line] != 4} continue
        lappend avoided [lmap value $line { expr {round($value * $dbu)} }]
    }
    close $places
}

# Each piece is cut to whole sites
proc add_piece {name origin a b} {
    upvar $name pieces
    set a [expr {$origin + (($a - $origin + $::site - 1) / $::site) * $::site}]
    set b [expr {$origin + (($b - $origin) / $::site) * $::site}]
    if {$b > $a} {
        lappend pieces [list $a $b]
    }
}

# Clear runs: each free run less the boxes that cross its row, as a
# dictionary of rows
proc clear_runs {boxes} {
    array set blocked {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        for {set y [expr {$::row_y0 + (($by0 - $::row_y0) / $::row_dy) * $::row_dy}]} {$y < $by1} {incr y $::row_dy} {
            if {[info exists ::runs($y)] && $y + $::row_dy > $by0} {
                lappend blocked($y) [list $bx0 $bx1]
            }
        }
    }
    set result {}
    foreach y [lsort -integer [array names ::runs]] {
        set origin [lindex [dict get $::row_origin $y] 0]
        set cuts [expr {[info exists blocked($y)] ? [lsort -integer -index 0 $blocked($y)] : {}}]
        set pieces {}
        foreach run $::runs($y) {
            lassign $run a b
            foreach cut $cuts {
                lassign $cut c d
                if {$d <= $a} continue
                if {$c >= $b} break
                if {$c > $a} {
                    add_piece pieces $origin $a $c
                }
                set a [expr {max($a, $d)}]
            }
            if {$b > $a} {
                add_piece pieces $origin $a $b
            }
        }
        dict set result $y $pieces
    }
    return $result
}

# The points are chosen on the runs less the Metal1 shapes alone, so that
# they stay where they are from one round of the ECO to the next and only
# the cells that the router blamed move. The cells go into the runs less
# the avoided places as well.
set room_runs [clear_runs $metal1]
array set clear [clear_runs [concat $metal1 $avoided]]

# Clear row length and room for flip-flops in bins of 10 um
set bin 10.0
set dff_at     [lsearch -exact $cluster_cells dff]
set flop_width [[[ord::get_db] findMaster [lindex $cluster_cells [expr {$dff_at + 1}]]] getWidth]
set flops_per_cluster [lindex $cluster_cells [expr {$dff_at + 2}]]
array set free {}
array set slots {}
set step [expr {round($bin * $dbu)}]
dict for {y pieces} $room_runs {
    set j [expr {int([microns $y] / $bin)}]
    foreach piece $pieces {
        lassign $piece a b
        # Length by bin, and each whole flip-flop's width from the piece's
        # start in the bin of its centre
        for {set i [expr {$a / $step}]} {$i * $step < $b} {incr i} {
            set length [expr {min($b, ($i + 1) * $step) - max($a, $i * $step)}]
            set free($i,$j) [expr {([info exists free($i,$j)] ? $free($i,$j) : 0.0) + [microns $length]}]
        }
        for {set c [expr {$a + $flop_width / 2}]} {$c + $flop_width / 2 <= $b} {incr c $flop_width} {
            set key "[expr {$c / $step}],$j"
            set slots($key) [expr {([info exists slots($key)] ? $slots($key) : 0) + 1}]
        }
    }
}

proc room_near {x y} {
    set total 0.0
    set flops 0
    for {set i [expr {int(($x - 30) / $::bin)}]} {$i <= int(($x + 30) / $::bin)} {incr i} {
        for {set j [expr {int(($y - 15) / $::bin)}]} {$j <= int(($y + 15) / $::bin)} {incr j} {
            if {[info exists ::free($i,$j)]} {
                set total [expr {$total + $::free($i,$j)}]
            }
            if {[info exists ::slots($i,$j)]} {
                incr flops $::slots($i,$j)
            }
        }
    }
    list [expr {min($flops, $::flops_per_cluster)}] $total
}

# Each point moves up to 40 um towards room for the cluster's flip-flops
# and then the most clear row length, so that a cluster stays compact where
# the logic is dense. Up to 80 um where no nearer point is usable or has
# room for the flip-flops.
set points {}
for {set j 0} {$j < $up} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
        set best {}
        set best_room {-1 -1.0}
        foreach offsets {{0 -20 20 -40 40} {-60 60 -80 80 0 -20 20 -40 40}} {
            foreach dy $offsets {
                foreach dx $offsets {
                    set x [expr {$x0 + ($i + 0.5) * $step_x + $dx}]
                    set y [expr {$y0 + ($j + 0.5) * $step_y + $dy}]
                    if {![usable $x $y]} continue
                    lassign [room_near $x $y] flops length
                    lassign $best_room best_flops best_length
                    if {$flops > $best_flops || ($flops == $best_flops && $length > $best_length + 1.0)} {
                        set best [list $x $y]
                        set best_room [list $flops $length]
                    }
                }
            }
            if {$best ne {} && [lindex $best_room 0] == $flops_per_cluster} break
        }
        if {$best ne {}} {
            lappend points $best
        }
    }
}
puts [format "spare: grid %d x %d at %.1f x %.1f um, %d clusters" $across $up $step_x $step_y [llength $points]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The fill cells go and come back after placement, so that only the gaps
# that the clusters take change
remove_fillers

# Each Metal1 shape near a cluster, and each avoided place, is kept clear
# by a placement blockage for as long as the spares are placed
set reach_x 100.0
set reach_y 60.0
proc near_cluster {box} {
    lassign $box bx0 by0 bx1 by1
    set x [expr {($bx0 + $bx1) / 2.0 / $::dbu}]
    set y [expr {($by0 + $by1) / 2.0 / $::dbu}]
    foreach point $::points {
        lassign $point px py
        if {abs($x - $px) < $::reach_x && abs($y - $py) < $::reach_y} {
            return 1
        }
    }
    return 0
}

set keepouts {}
foreach box $metal1 {
    if {[near_cluster $box]} {
        lappend keepouts [odb::dbBlockage_create $block {*}$box]
    }
}
puts "spare: [llength $keepouts] Metal1 shapes kept clear"
foreach box $avoided {
    lappend keepouts [odb::dbBlockage_create $block {*}$box]
}
puts "spare: [llength $avoided] places avoided[expr {$avoid ne {} ? " from $avoid" : {}}]"

# The flip-flops and clock gates are the widest spares, and the legalizer
# can find no gap for them among locked cells near a dense point. Each
# goes into the clear gap nearest its cluster's point, widest first, and
# within 40 um of the point across and up where there is one, so that the
# cluster stays compact; where there is none, into the nearest gap within
# 120 um. A piece is taken in whole cell widths from its start, as its room
# was counted, so that a cell never spoils the room for the next.
set gap_reach [expr {40 * $dbu}]
proc take_gap {inst px py} {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    set best_distance {}
    foreach y [lsort -integer [array names ::clear]] {
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$dy > 3 * $::gap_reach} continue
        set orient [lindex [dict get $::row_origin $y] 1]
        set index 0
        foreach piece $::clear($y) {
            lassign $piece a b
            set room [expr {($b - $a) / $width}]
            set k [expr {min(max(round(double($px - $width / 2 - $a) / $width), 0), $room - 1)}]
            set x [expr {$a + $k * $width}]
            if {$room > 0} {
                set dx [expr {abs($x + $width / 2 - $px)}]
                # Beyond the reach, a gap counts only where no nearer one
                # is left
                set distance [expr {$dx + $dy + ($dx > $::gap_reach || $dy > $::gap_reach ? 1000 * $::dbu : 0)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best [list $y $index $x $orient]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best eq {}} {
        return 0
    }
    lassign $best y index x orient
    lassign [lindex $::clear($y) $index] a b
    set left  [expr {$x > $a ? [list [list $a $x]] : {}}]
    set right [expr {$x + $width < $b ? [list [list [expr {$x + $width}] $b]] : {}}]
    set ::clear($y) [lreplace $::clear($y) $index $index {*}$left {*}$right]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    return 1
}

proc wider {a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}
set wide_cell [[[ord::get_db] findMaster $gate_cell] getWidth]
set gapped 0
set spares {}
set cluster 0
foreach point $points {
    lassign $point x y
    set prefix [format "spare_c%02d" $cluster]
    set kinds $cluster_cells
    if {$cluster % 2 == 0} {
        lappend kinds gate $gate_cell 1
    }
    set inputs {}
    foreach {kind master count} $kinds {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${kind}_$k]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend spares $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Every input tied low, the flip-flops' resets asserted with them
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set k 0} {$k < $ties} {incr k} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] ${prefix}_tie_$k]
        $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        lappend spares $tie
        set net [odb::dbNet_create $block ${prefix}_low_$k]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
    }
    foreach inst [lsort -command wider [lmap inst $spares { expr {[string match ${prefix}_* [$inst getName]] ? $inst : [continue]} }]] {
        if {[[$inst getMaster] getWidth] < $wide_cell} break
        if {[take_gap $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
            incr gapped
        }
    }
    incr cluster
}
puts "spare: [llength $spares] cells, $gapped wide ones in the clear gap nearest their point"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every cell of the layout is locked, so that the placer moves spares alone
set held {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# Each input goes to its nearest tie cell with room left, since the ties'
# nets are routed among wires that stay where they are
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set index 0} {$index < $cluster} {incr index} {
    set prefix [format "spare_c%02d" $index]
    set members [lmap inst $spares { expr {[string match ${prefix}_* [$inst getName]] ? $inst : [continue]} }]
    set ties {}
    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend ties [list [$iterm getNet] {*}[centre $iterm]]
            } elseif {[$iterm isInputSignal]} {
                $iterm disconnect
                lappend inputs $iterm
            }
        }
    }
    set pairs {}
    foreach iterm $inputs {
        lassign [centre $iterm] px py
        foreach tie $ties {
            lassign $tie net tx ty
            lappend pairs [list [expr {abs($px - $tx) + abs($py - $ty)}] $iterm $net]
            set capacity($net) $tie_fanout
        }
    }
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance iterm net
        if {[$iterm getNet] ne "NULL" || $capacity($net) == 0} continue
        $iterm connect $net
        incr capacity($net) -1
    }
}

foreach inst $spares {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set listing [open $reports/spare_cells.txt w]
foreach inst $spares {
    set box [$inst getBBox]
    puts $listing [format "%-24s %-18s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}
close $listing

write_db  $reports/dufur_chip.odb
write_def $reports/dufur_chip.def
