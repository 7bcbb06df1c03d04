# ============================================================================
# setup.tcl
# Views, design and constraints for every layout stage
# ============================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# ----------------------------------------------------------------------------
# Views (slow corner)
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} elseif {[file extension $input] eq ".def"} {
    read_def $input
} else {
    read_verilog $input
    link_design dufur_chip
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query that finds nothing stops the flow. The timer only warns, and the
# constraint would then be lost without notice. The timer's own commands are
# wrapped, since the constraints are read in its namespace.
proc strict_query {query real args} {
    set found [$real {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
        error "$query $args matches nothing"
    }
    return $found
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    set origin [namespace origin $query]
    set real [namespace qualifiers $origin]::strict_$query
    if {[info commands $real] eq ""} {
        if {"::$query" ne $origin} {
            rename ::$query {}
            interp alias {} ::$query {} $origin
        }
        rename $origin $real
        interp alias {} $origin {} strict_query $query $real
    }
}

read_sdc constraints/dufur_func.sdc

# Every endpoint and port is constrained. The layout tool's own notes that
# land in a report are no findings. Three kinds are excused: rst_n has
# no input delay, since it is bounded by a maximum delay as an asynchronous
# input, a scan input with no net is the open end of a chain that is not
# stitched yet, and a pin of a spare cell is tied low and never clocked.
proc excused {item} {
    if {$item eq "rst_n"} {
        return 1
    }
    if {[string match spare_* $item]} {
        incr ::spare_pins_excused
        return 1
    }
    if {[regexp {/SCD$} $item]} {
        return [expr {[[get_pins $item] net] eq "NULL"}]
    }
    return 0
}

proc check_constraints {} {
    set failed 0
    set ::spare_pins_excused 0
    foreach kind {-unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks} {
        set report [sta::redirect_string_begin; check_setup -verbose $kind; sta::redirect_string_end]
        set items   [lmap line [split $report "\n"] { expr {[regexp {^\s+\S} $line] ? [string trim $line] : [continue]} }]
        set headers [lmap line [split $report "\n"] { expr {[regexp {^\S} $line] && ![regexp {^\[INFO [A-Z]+-[0-9]+\]} $line] ? $line : [continue]} }]
        set left    [lmap item $items { expr {[excused $item] ? [continue] : $item} }]
        if {[llength $left] > 0 || ([llength $headers] > 0 && [llength $items] == 0)} {
            puts "check_constraints: check_setup $kind"
            puts [join $headers "\n"]
            puts "  [join [lrange $left 0 19] "\n  "]"
            set failed 1
        }
    }
    if {$::spare_pins_excused > 0} {
        puts "check_constraints: $::spare_pins_excused items on pins of spare cells excused"
    }
    if {$failed} {
        error "check_setup found unconstrained logic"
    }
}

# ----------------------------------------------------------------------------
# Parasitics and routing layers
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

# Routing layers and their reserve, once the floorplan has made tracks.
# Metal2 is crowded by cell pins, so it keeps most of its tracks in reserve.
proc set_routing {} {
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*}

# The kit's fanout limit binds every net, clocks included
set_max_fanout 8 [current_design]

# Scan flip-flop of the same function and drive, or nothing for a cell that
# is no flip-flop. The floorplan sizes the core by it and the scan stage
# swaps to it.
proc scan_twin {master} {
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master -> kind]} {
        return sg13g2_s$kind
    }
    return ""
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Macros fixed, inside the core, on the manufacturing grid, apart, and R0 or
# MX only, since their supply pins run upright on Metal4
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $faults] > 0} {
        error "illegal macros: [join $faults {; }]"
    }
}

# Every supply pin of every cell is on its supply net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Each stage keeps its database, and a DEF for the sign-off command
proc save_stage {stage} {
    set folder $::build/$stage
    file mkdir $folder
    write_db  $folder/dufur_chip.odb
    write_def $folder/dufur_chip.def
}
