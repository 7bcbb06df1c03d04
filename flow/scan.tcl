# ============================================================================
# scan.tcl
# Scan flip-flops in place of every flip-flop
# ============================================================================

source flow/setup.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en [[[$block findInst pad_scan_en] findITerm p2c] getNet]

# The driver of a net, through buffers
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Clock gates that synthesis added have their test enable tied low. They
# must open in shift like the units' root gates, so they get scan_en too.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test [$inst findITerm SCE]
    set driver [source_of [$test getNet]]
    if {$driver ne "" && [string match sg13g2_tielo [[$driver getMaster] getName]]} {
        $test disconnect
        $test connect $scan_en
        incr gates
    }
}

# Tie cells and buffers left driving nothing go
set removed_total 0
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            incr removed
            incr removed_total
        }
    }
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Each flip-flop becomes the scan flip-flop of the same function and drive,
# under its own name. SCE goes to scan_en; SCD stays open until the chains
# are stitched after placement.
set flops 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en
    incr flops
}

puts "scan: $flops flip-flops swapped, $gates clock gates given scan_en, $removed_total dead cells removed"
if {$flops == 0} {
    error "no flip-flop was found to swap"
}

# Nothing of the old masters is left
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flip-flop"
    }
}

global_connect
check_constraints

save_stage scan
