# ============================================================================
# spare_route.tcl
# Routes the spare cells' nets alone, every other net held
# ============================================================================

source flow/setup.tcl
source $::env(PNR_HOOKS)

set block   [ord::get_db_block]
set reports $build/spare
file mkdir $reports

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# The router moves neighbouring wires and clock trunks even when their nets
# are fixed, so in this session every other net becomes a special net with
# its shapes as special wires. Only the spares' nets are left to route, and
# their wiring alone is taken into the patched layout.
set held   0
set shapes 0
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set walk  [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "spare_route: $held nets held as special wiring, $shapes shapes"

set spare_nets [lmap net [$block getNets] { expr {[string match spare_* [$net getName]] ? $net : [continue]} }]
puts "spare_route: [llength $spare_nets] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -verbose
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
route_clean_up
check_antennas -report_file $reports/antenna.rpt

# Spare cells beside a violation, for the next try to place elsewhere
# A violation away from every spare cell is laid on the nearest cell of
# the spare net that it names
set report [open $reports/route_drc.rpt]
set found [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
close $report
set violations [expr {[llength $found] / 6}]
set dbu [$block getDbUnitsPerMicron]
set spare_insts [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]

proc box_text {inst} {
    set box [$inst getBBox]
    format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}

set blamed {}
foreach {match sources vx0 vy0 vx1 vy1} $found {
    set hit 0
    foreach inst $spare_insts {
        set box [$inst getBBox]
        if {[$box xMin] / double($dbu) > $vx1 + 1.0 || [$box xMax] / double($dbu) < $vx0 - 1.0} continue
        if {[$box yMin] / double($dbu) > $vy1 || [$box yMax] / double($dbu) < $vy0} continue
        dict set blamed [$inst getName] [box_text $inst]
        set hit 1
    }
    if {$hit} continue
    foreach source $sources {
        if {![regexp {^net:(spare_\S+)$} $source -> name]} continue
        set nearest ""
        set best 1e12
        foreach iterm [[$block findNet $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $vx0) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $vy0)}]
            if {$distance < $best} {
                set best $distance
                set nearest [$iterm getInst]
            }
        }
        if {$nearest ne ""} {
            dict set blamed [$nearest getName] [box_text $nearest]
        }
    }
}
set places [open $reports/avoid.txt w]
foreach {name box} $blamed {
    puts $places $box
}
close $places
puts "spare_route: $violations violations beside [dict size $blamed] spare cells"

# Only the spares' wiring is taken from here, and the held shapes are off
# the grid that a DEF path needs, so they are dropped before it is written
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $reports/routed.def
