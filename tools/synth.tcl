# ============================================================================
# synth.tcl
# Synthesis script for gatesyn
# ============================================================================

# Arguments: threads, output folder, constraints, then the RTL files in order
lassign $argv threads out sdc
set rtl [lrange $argv 3 end]
file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries (slow corner)
# ----------------------------------------------------------------------------

# Cells and pads as the layout and sign-off read them; SRAMs from the kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

# Wires of the process, not the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# Pads are placed by hand only, or input pads end up as buffers. Scan flops
# come in by the swap after the floorplan, and the plain latch gate and the
# signal holder have no use here.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dllr* sg13g2_dlh* sg13g2_ebufn* sg13g2_einvn*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top dufur_chip $rtl

# Registers pair by name and polarity with the RTL for the sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules so that cells can be counted by unit
set_keep_hierarchy -all -across

# Leaf clock gates for register banks
set_clock_gating -cells sg13g2_slgcp_1

read_sdc $sdc

# Leaf gates need timed clears. rst_n and test_mode reach every clear pin
# through the reset synchronizers, and behind their pads gatesyn takes the
# SDC's bound for asynchronous inputs as untimed (SEQ-011 "no enable can be
# taken"). Synthesis alone therefore times both as inputs of clk_core, with
# the same one-period bound. A second clock would put the crossings' bounds
# on them again, so the host domain keeps its enable multiplexers.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay -clock clk_core 0.0 [get_ports {rst_n test_mode}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/dufur_chip.v
write_register_record $out/registers.tsv
