# ============================================================================
# ir_drop.tcl
# Static IR drop of the core supplies against the limit
# ============================================================================

set design    $::env(IR_DESIGN)
set folder    $::env(IR_FOLDER)
set report    $::env(IR_REPORT)
set instances $::env(IR_INSTANCES)
set scale     $::env(IR_SCALE)
set limit     $::env(IR_LIMIT)
if {![string is double -strict $scale] || $scale <= 0 || ![string is double -strict $limit] || $limit <= 0} {
    error "IR_SCALE ($scale) and IR_LIMIT ($limit) must be positive numbers"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set supply   1.20

# ----------------------------------------------------------------------------
# Views (typical corner) and design
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_db $design

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc box_microns {box} {
    format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------

# Every instance draws what the power measurement gave it at full load,
# times the scale of the limit. Pad cells and bond pads draw nothing, since
# the sign-off check leaves the pads' own current out too.
set measured [dict create]
set handle [open $instances]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        set measurement [string trim [string range $line 1 end]]
        continue
    }
    lassign $line name watts
    dict set measured $name [expr {$watts * $scale}]
}
close $handle
if {[dict size $measured] == 0} {
    error "$instances holds no instance powers"
}

set drawn    [dict create cells 0.0 macros 0.0]
set left_out 0.0
set missing  {}

# The database escapes the brackets in a name, the timer's names do not
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set key    [string map {\\ {}} $name]
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} {
        if {[dict exists $measured $key]} {
            set left_out [expr {$left_out + [dict get $measured $key]}]
        }
        set_pdnsim_inst_power -inst $name -power 0.0
        continue
    }
    if {![dict exists $measured $key]} {
        lappend missing $name
        continue
    }
    set watts [dict get $measured $key]
    set_pdnsim_inst_power -inst $name -power $watts
    set kind [expr {[$master isBlock] ? "macros" : "cells"}]
    dict set drawn $kind [expr {[dict get $drawn $kind] + $watts}]
}
if {[llength $missing] > 0} {
    error "[llength $missing] instances have no measured power, such as [lrange $missing 0 4]"
}
puts [format "instance powers: standard cells %.3f mW, macros %.3f mW, pads %.3f mW left out" \
    [expr {[dict get $drawn cells] * 1e3}] [expr {[dict get $drawn macros] * 1e3}] [expr {$left_out * 1e3}]]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Each supply net's block pins lie on the bond pads of its core supply pads,
# and are its only feeds, as at sign-off. They are written out as sources so
# that the count is checked and no other feed is modeled.
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCover]} {
        lappend bond_pads $inst
    }
}

proc bond_pad_at {x y} {
    foreach inst $::bond_pads {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return $inst
        }
    }
    return NULL
}

set outline [open $folder/outline.tsv w]
puts $outline "supply VDD $supply"
puts $outline "limit percent $limit $scale"
puts $outline [format "power drawn %.3f %.3f" [expr {[dict get $drawn cells] * 1e3}] [expr {[dict get $drawn macros] * 1e3}]]
puts $outline "die die [box_microns [$block getDieArea]]"
puts $outline "core core [box_microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $outline "macro [$inst getName] [box_microns [$inst getBBox]]"
    } elseif {[$master isPad] && ![string match *SPACER [$master getType]]} {
        puts $outline "pad [$inst getName] [box_microns [$inst getBBox]]"
    }
}

set feeds [dict create]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set net [$block findNet $net_name]
    set handle [open $folder/$net_name.vsrc w]
    set pads {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set bond [bond_pad_at $x $y]
                if {$bond eq "NULL"} {
                    error "$net_name has a block pin at ([microns $x], [microns $y]) that lies on no bond pad"
                }
                regsub {^IO_BOND_} [$bond getName] {} pad
                set cell [$block findInst $pad]
                if {$cell eq "NULL" || [[$cell getMaster] getType] ne "PAD_POWER"} {
                    error "$net_name has a block pin on [$bond getName], which belongs to no supply pad"
                }
                set size [microns [expr {min([$box dx], [$box dy])}]]
                puts $handle [format "%.3f, %.3f, %.3f, %.3f" [microns $x] [microns $y] $size $volts]
                puts $outline "source $net_name [box_microns $box]"
                lappend pads $pad
            }
        }
    }
    close $handle
    if {[llength $pads] != 5} {
        error "$net_name is fed at [llength $pads] bond pads, not 5: $pads"
    }
    dict set feeds $net_name [lsort $pads]
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set results [dict create]
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $folder/$net_name.vsrc -voltage_file $folder/$net_name.csv \
        -error_file $folder/$net_name.errors

    # Worst and mean drop over the cell and macro pins
    set handle [open $folder/$net_name.csv]
    gets $handle
    set worst -1.0
    set sum   0.0
    set count 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        set sum  [expr {$sum + $drop}]
        incr count
        if {$drop > $worst} {
            set worst $drop
            set place [list $inst $x $y]
        }
    }
    close $handle
    if {$count == 0} {
        error "$net_name has no pins in its voltage file"
    }
    dict set results $net_name [list $worst [expr {$sum / $count}] $count {*}$place]
    puts $outline "worst $net_name [lindex $place 1] [lindex $place 2]"
}
close $outline

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "Static IR drop at $scale times the full-load power, typical corner ($supply V, 25 C)"
puts $out "Routed design: [expr {[info exists ::env(IR_SOURCE)] ? "$::env(IR_SOURCE), copied to $design" : $design}]"
puts $out "Instance powers: $measurement"
puts $out [format "Drawn: standard cells %.3f mW, SRAMs %.3f mW; pads (%.3f mW) left out" \
    [expr {[dict get $drawn cells] * 1e3}] [expr {[dict get $drawn macros] * 1e3}] [expr {$left_out * 1e3}]]
foreach net_name {VDD VSS} {
    puts $out "Sources $net_name: bond pads of [join [dict get $feeds $net_name] {, }]"
}
puts $out "Left out: the package, the bond wires and the pads' own current. Each bond pad is an ideal"
puts $out "source, and the drop is static, without switching current or decoupling."
puts $out ""
puts $out [format "%-5s %10s %8s %10s %7s  %s" net "worst mV" "% supply" "mean mV" pins "worst at x, y (um)"]
dict for {net_name values} $results {
    lassign $values worst mean count inst x y
    puts $out [format "%-5s %10.2f %8.2f %10.2f %7d  %.1f, %.1f  %s" $net_name [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $supply}] [expr {$mean * 1e3}] $count $x $y $inst]
}
puts $out ""
dict for {net_name values} $results {
    set share [expr {100.0 * [lindex $values 0] / $supply}]
    puts $out [format "RAIL %-4s %5.2f%% of %.2f V, limit %.1f%%  %s" $net_name $share $supply $limit \
        [expr {$share <= $limit ? "PASS" : "FAIL"}]]
}
close $out

set handle [open $report]
puts [read $handle]
close $handle
