# ============================================================================
# pdn.tcl
# Core ring and power grid fed by the core supply pads
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The floorplan's connection rules, kept in the database, take in the scan
# flip-flops too
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The grid's only feed is the ring, and the ring's only feed is the pad
# ring's supply bus, which the five VDD and five VSS pads drive.
define_pdn_grid -name core -voltage_domains CORE

# The ring takes 30 um of the 35 um band between the core and the pad
# cells. Its two lines stand 5 um apart, because TopMetal2 lines wider than
# 5 um need that space over a parallel run of more than 50 um (TM2.bR).
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
    -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}

# Rails under the cells, and straps at 20 rows on both top metals
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins                -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4. Metal5 straps cross them over
# the whole macro and take them up to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
check_macros

save_stage pdn
