# ============================================================================
# link_clear_timing.tcl
# Clock-to-output of the output link's reset clear
# ============================================================================

# The sign-off's timing and the views' checks leave preset and clear arcs
# out, so the clear of out_valid and out_data by an output link or datapath
# reset is timed here, from the host_clk edge that raises the synchronized
# request to the pins, on the hand-off views of one corner.
set views    $::env(LINK_VIEWS)
set corner   $::env(LINK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

array set stdcell {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set pads    {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
array set srams   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $platform/lib/sg13g2_stdcell_$stdcell($corner).lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads($corner).lib
read_liberty views/bondpad_70x70.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$srams($corner).lib
}
read_verilog $views/dufur_chip.v
link_design dufur_chip
read_spef $views/dufur_chip_$stdcell($corner).spef
read_sdc $views/dufur_chip_func.sdc
set_propagated_clock [all_clocks]

# LINK_OUTPUT_DELAY, in ns, replaces the receiver's external delay, so that
# a budget that the path cannot meet shows the check failing
if {[info exists ::env(LINK_OUTPUT_DELAY)] && $::env(LINK_OUTPUT_DELAY) ne ""} {
    set_output_delay -clock clk_host -max $::env(LINK_OUTPUT_DELAY) [get_ports {out_valid out_data[*]}]
    puts "link-clear: external delay $::env(LINK_OUTPUT_DELAY) ns in place of the constraints' own"
}
set sta_preset_clear_arcs_enabled 1

set request [get_pins u_core/u_crg/u_sync_link_reset/stage2*/CLK]
set outputs [get_ports {out_valid out_data[*]}]
if {[llength $request] != 1} {
    error "link-clear: [llength $request] synchronized link reset registers, one expected"
}
# The latest and earliest clear over every output, each read before the
# next search, which frees the paths of the one before
proc extreme {paths sign} {
    set best [lindex $paths 0]
    foreach path $paths {
        if {$sign * ([$path data_arrival_time] - [$best data_arrival_time]) > 0} {
            set best $path
        }
    }
    return [list [expr {[$best data_arrival_time] * 1e9}] [get_full_name [$best pin]] [expr {[$best slack] * 1e9}]]
}

set paths [find_timing_paths -from $request -to $outputs -path_delay max -group_path_count 100 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "link-clear: no path from the synchronized link reset to the outputs"
}
lassign [extreme $paths 1] latest latest_pin slack
set paths [find_timing_paths -from $request -to $outputs -path_delay min -group_path_count 100 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "link-clear: no shortest path from the synchronized link reset to the outputs"
}
lassign [extreme $paths -1] earliest earliest_pin
puts [format "link-clear %s: latest %.3f ns at %s, slack %.3f ns; earliest %.3f ns at %s" \
    $corner $latest $latest_pin $slack $earliest $earliest_pin]
if {$slack < 0} {
    puts "link-clear: FAIL, the clear misses the output budget"
    exit 1
}
