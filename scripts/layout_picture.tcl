# ============================================================================
# layout_picture.tcl
# Pictures of a placed or routed layout from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $srams/lef/$macro.lef
}

read_def $::env(LAYOUT_DEF)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The supply grid covers the cells at this scale, so it is left out, and so
# are the instance names
set options {}
foreach option {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend options -display_option [list $option false]
}

if {[info exists ::env(LAYOUT_PICTURE)]} {
    file mkdir [file dirname $::env(LAYOUT_PICTURE)]
    save_image -width 800 {*}$options $::env(LAYOUT_PICTURE)
}

# At 500 pixels a row is less than a pixel high and no cell is drawn, so the
# small picture shows their density instead
if {[info exists ::env(LAYOUT_THUMBNAIL)]} {
    file mkdir [file dirname $::env(LAYOUT_THUMBNAIL)]
    save_image -width 500 {*}$options -display_option [list "Heat Maps/Placement Density" true] $::env(LAYOUT_THUMBNAIL)
}

# Each spare cluster is marked by a placement blockage over its cells,
# grown by 10 um so that it shows at the small picture's scale. The
# blockages exist only in this session.
if {[info exists ::env(LAYOUT_CLUSTERS)]} {
    set block [ord::get_db_block]
    set grow  [expr {10 * [$block getDbUnitsPerMicron]}]
    array set cluster {}
    foreach inst [$block getInsts] {
        if {![regexp "^($::env(LAYOUT_CLUSTERS))_" [$inst getName] -> name]} continue
        set box [$inst getBBox]
        if {[info exists cluster($name)]} {
            lassign $cluster($name) x0 y0 x1 y1
            set cluster($name) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            set cluster($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach name [array names cluster] {
        lassign $cluster($name) x0 y0 x1 y1
        odb::dbBlockage_create $block [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
    }
    puts "layout_picture: [array size cluster] clusters marked"
    foreach option {Nets/Signal Nets/Clock} {
        lappend options -display_option [list $option false]
    }
}

# The routed layout shows its signal wires at the size of the small picture
if {[info exists ::env(LAYOUT_ROUTED)]} {
    file mkdir [file dirname $::env(LAYOUT_ROUTED)]
    save_image -width 500 {*}$options $::env(LAYOUT_ROUTED)
}
