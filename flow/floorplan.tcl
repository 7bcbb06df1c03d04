# ============================================================================
# floorplan.tcl
# Die, pad ring, macros and keep-outs of the Dufur-PM chip
# ============================================================================

source flow/setup.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# The pad order is that of the Dufur-PM pinout. Each list runs west to east
# (north, south) or south to north (west, east).
set pads(west) {
    pad_west_vss0 pad_adc_data_0 pad_adc_data_1 pad_adc_data_2 pad_adc_data_3 pad_west_iovdd0
    pad_adc_data_4 pad_adc_data_5 pad_adc_data_6 pad_adc_clk pad_adc_data_7 pad_adc_data_8
    pad_adc_data_9 pad_west_iovss0 pad_adc_data_10 pad_adc_data_11 pad_adc_data_12 pad_adc_data_13
    pad_west_vdd0
}
set pads(north_supply) {
    pad_north_vdd0 pad_north_iovss0 pad_north_vss0 pad_north_iovdd0 pad_north_vdd1 pad_north_vss1
}
set pads(north_host) {
    pad_north_iovdd1 pad_host_data_0 pad_host_data_1 pad_host_clk pad_host_data_2 pad_host_data_3
    pad_host_valid pad_north_iovss1
}
set pads(east) {
    pad_east_vss0 pad_out_data_0 pad_out_data_1 pad_out_data_2 pad_out_data_3 pad_east_iovdd0
    pad_out_data_4 pad_out_data_5 pad_out_data_6 pad_out_data_7 pad_out_valid pad_out_data_8
    pad_out_data_9 pad_out_data_10 pad_out_data_11 pad_east_iovss0 pad_out_data_12 pad_out_data_13
    pad_out_data_14 pad_out_data_15 pad_east_vdd0
}
set pads(south) {
    pad_south_vss0 pad_south_iovdd0 pad_south_iovss0 pad_test_mode pad_core_clk pad_rst_n
    pad_scan_en pad_south_iovss1 pad_south_vdd0
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set pad_offset    140.0
set pad_width      80.0
set pad_depth     180.0
set ring_band      35.0
set core_margin  [expr {$pad_offset + $pad_depth + $ring_band}]
set utilization    0.53

# Start area from the netlist. Each flip-flop counts as its scan twin,
# because the swap follows the floorplan and the core is sized for it.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set twin [[ord::get_db] findMaster $twin]
            set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
            incr flops
        }
    }
}
set start_area [expr {$cell_area + $scan_area + $macro_area}]

# Square core at the start utilization, rounded up to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width  [microns [$site getWidth]]
set site_height [microns [$site getHeight]]
set core_side   [expr {sqrt($start_area / $utilization)}]
set core_sites  [expr {int(ceil($core_side / $site_width - 1e-9))}]
set core_rows   [expr {int(ceil($core_side / $site_height - 1e-9))}]

# The core's lower left corner is snapped up to the grid and its upper right
# corner down. The die is therefore measured from the snapped corner and
# rounded up to whole microns, which keeps every row and site.
set corner_x    [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set corner_y    [expr {ceil($core_margin / $site_height - 1e-9) * $site_height}]
set die_core    [expr {ceil(max($corner_x + $core_sites * $site_width, $corner_y + $core_rows * $site_height) + $core_margin - 1e-9)}]

# The longest side of the pad ring, with its pads abutted
set side_pads 0
foreach side {west east south} {
    set side_pads [expr {max($side_pads, [llength $pads($side)])}]
}
set side_pads [expr {max($side_pads, [llength $pads(north_supply)] + [llength $pads(north_host)])}]
set die_pads  [expr {$side_pads * $pad_width + 2 * ($pad_depth + $pad_offset)}]

# The outline was frozen with the RTL, from the frozen netlist at the start
# utilization. A changed netlist is measured against it and no longer sizes
# the die.
set die_frozen 2419
set die_size   $die_frozen
if {$die_pads > $die_size} {
    error "the pads need a die of $die_pads um, more than the frozen $die_size um"
}

puts [format "floorplan: cells %.0f um2 + scan twins of %d flip-flops %.0f um2 + macros %.0f um2 = %.0f um2" \
    $cell_area $flops $scan_area $macro_area $start_area]
puts [format "floorplan: core %.0f um2 / %.2f = %.0f um2, side %.2f um, on the grid %d sites x %.2f = %.2f um by %d rows x %.2f = %.2f um" \
    $start_area $utilization [expr {$start_area / $utilization}] $core_side \
    $core_sites $site_width [expr {$core_sites * $site_width}] $core_rows $site_height [expr {$core_rows * $site_height}]]
puts [format "floorplan: die for the core %.0f um (core margin %g + %g + %g = %g um), for the pads %d x %g + 2 x (%g + %g) = %.0f um, frozen die %.0f um" \
    $die_core $pad_offset $pad_depth $ring_band $core_margin $side_pads $pad_width $pad_depth $pad_offset $die_pads $die_size]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_size $die_size] \
    -core_area [list $core_margin $core_margin [expr {$die_size - $core_margin}] [expr {$die_size - $core_margin}]]

# Tracks on the cells' grid
set pitch_x 0.48
set pitch_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: core (%.2f, %.2f) to (%.2f, %.2f), %.2f x %.2f um, start utilization %.0f / %.0f = %.2f%%" \
    $core_x0 $core_y0 $core_x1 $core_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    $start_area $core_size [expr {100.0 * $start_area / $core_size}]]
if {$start_area > $utilization * $core_size} {
    puts [format "floorplan: the changed netlist fills the frozen core above %.0f%% at the start" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Made before the pads, so that the ring's abutted supply pins join them
add_global_connection -net VDD   -pin_pattern {^(VDD|VDD!|VDDARRAY!|vdd)$} -power
add_global_connection -net VSS   -pin_pattern {^(VSS|VSS!|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $pad_offset

# Pads spread evenly over a stretch of their row, on whole microns
proc place_spread {row names from to} {
    set pitch [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        place_pad -row $row -location [expr {round($from + ($index + 0.5) * $pitch - $::pad_width / 2.0)}] $name
        incr index
    }
}

set row_start [expr {$pad_offset + $pad_depth}]
set row_end   [expr {$die_size - $row_start}]

# The host pads sit together at the east end of the north side, next to the
# channel east of the history macros that carries their nets.
set host_pitch 84.0
set host_start [expr {$row_end - $host_pitch * [llength $pads(north_host)]}]

place_spread IO_WEST  $pads(west)         $row_start  $row_end
place_spread IO_NORTH $pads(north_supply) $row_start  $host_start
place_spread IO_NORTH $pads(north_host)   $host_start $row_end
place_spread IO_EAST  $pads(east)         $row_start  $row_end
place_spread IO_SOUTH $pads(south)        $row_start  $row_end

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads lie outside the pad cells, between them and the seal ring
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} pad_*
remove_io_rows

# Signal ports take the bond pad's Metal5 shape, since signals stay on Metal1
# to Metal5. Supply ports keep TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        odb::dbBPin_destroy $bpin
    }
    foreach {x0 y0 x1 y1} $shapes {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal5 $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros are found by the unit instance that holds them
proc find_macro {unit} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|/)$unit/" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro in $unit, found [llength $found]"
    }
    return [lindex $found 0]
}

# A macro's lower left corner, snapped down to the routing grid
proc place_at {unit x y orient} {
    set inst [find_macro $unit]
    set x [expr {floor($x / $::pitch_x) * $::pitch_x}]
    set y [expr {floor($y / $::pitch_y) * $::pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc macro_width {unit} {
    microns [[[find_macro $unit] getMaster] getWidth]
}
proc macro_height {unit} {
    microns [[[find_macro $unit] getMaster] getHeight]
}

set halo        40.0
set hist_west   60.0
set hist_gap    40.0
set lane_band  250.0
set tone_gap   100.0

set core_xc [expr {($core_x0 + $core_x1) / 2.0}]
set core_yc [expr {($core_y0 + $core_y1) / 2.0}]

# History pair along the north edge, pins south towards the lanes
set hist_x [expr {$core_x0 + $hist_west}]
set hist_y [expr {$core_y1 - [macro_height u_hist0]}]
place_at u_hist0 $hist_x $hist_y R0
place_at u_hist1 [expr {$hist_x + [macro_width u_hist0] + $hist_gap}] $hist_y R0

# Coefficients below the west end of the history pair, pins north, with the
# channelizer lanes in the band between the two rows of pins
place_at u_coef $hist_x [expr {$hist_y - $lane_band - [macro_height u_coef]}] MX

# Tone state pair centred on the south edge, pins north towards the canceller
# and tone loop, with the channel of the clock trunk between them
place_at u_tone0 [expr {$core_xc - $tone_gap / 2.0 - [macro_width u_tone0]}] $core_y0 MX
place_at u_tone1 [expr {$core_xc + $tone_gap / 2.0}] $core_y0 MX

# Output FIFO at mid-height on the east edge beside the output pads
place_at u_ofifo [expr {$core_x1 - [macro_width u_ofifo]}] [expr {$core_yc - [macro_height u_ofifo] / 2.0}] R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set macro_insts [lmap unit {u_hist0 u_hist1 u_coef u_tone0 u_tone1 u_ofifo} { find_macro $unit }]

# Each macro carries its halo, and the rows within it are removed
foreach inst $macro_insts {
    set h [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $h $h $h $h
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# A gap narrower than this between two halos, or a halo and the core edge,
# is a routing channel. It gets a soft blockage, so that placement leaves it
# for the nets that pass and for buffers only.
set channel 120.0

proc halo_box {inst} {
    set box [$inst getBBox]
    list [expr {[microns [$box xMin]] - $::halo}] [expr {[microns [$box yMin]] - $::halo}] \
         [expr {[microns [$box xMax]] + $::halo}] [expr {[microns [$box yMax]] + $::halo}]
}

proc soft_blockage {x0 y0 x1 y1} {
    set x0 [expr {max($x0, $::core_x0)}]
    set y0 [expr {max($y0, $::core_y0)}]
    set x1 [expr {min($x1, $::core_x1)}]
    set y1 [expr {min($y1, $::core_y1)}]
    if {$x1 > $x0 && $y1 > $y0} {
        set blockage [odb::dbBlockage_create $::block \
            [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
        $blockage setSoft
        puts [format "soft blockage %8.2f %8.2f %8.2f %8.2f" $x0 $y0 $x1 $y1]
    }
}

set boxes [lmap inst $macro_insts { halo_box $inst }]

# Between two macros
foreach a $boxes {
    foreach b $boxes {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        if {$gap > 0 && $gap < $channel && $by1 > $ay0 && $by0 < $ay1} {
            soft_blockage $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
        }
        set gap [expr {$by0 - $ay1}]
        if {$gap > 0 && $gap < $channel && $bx1 > $ax0 && $bx0 < $ax1} {
            soft_blockage [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
        }
    }
}

# Between a macro and the core edge
foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    if {$ax0 - $core_x0 > 0 && $ax0 - $core_x0 < $channel} { soft_blockage $core_x0 $ay0 $ax0 $ay1 }
    if {$core_x1 - $ax1 > 0 && $core_x1 - $ax1 < $channel} { soft_blockage $ax1 $ay0 $core_x1 $ay1 }
    if {$ay0 - $core_y0 > 0 && $ay0 - $core_y0 < $channel} { soft_blockage $ax0 $core_y0 $ax1 $ay0 }
    if {$core_y1 - $ay1 > 0 && $core_y1 - $ay1 < $channel} { soft_blockage $ax0 $ay1 $ax1 $core_y1 }
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
check_constraints

save_stage floorplan

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Pad centres along each side, from the die's lower left corner, for the
# pinout
set report [open $build/floorplan/pads.rpt w]
foreach {side names} [list west $pads(west) north [concat $pads(north_supply) $pads(north_host)] east $pads(east) south $pads(south)] {
    set number 0
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        if {$side in {west east}} {
            set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        puts $report [format "%-6s %3d  %-18s %8.1f" $side [incr number] $name $centre]
    }
}
close $report
