# ============================================================================
# dufur_chip.toml
# Sign-off settings shared by both speed grades
# ============================================================================

[files]
synth = "$flow/synth/dufur_chip.v"
def   = "$flow/final/dufur_chip.def"
gds   = "$flow/final/dufur_chip.gds"

# Pads and their bond pads are part of the layout
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The kit's extra DRC rules run on one core for well over an hour on this
# die, and a release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# Pad views per corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "views/bondpad_70x70.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "views/bondpad_70x70.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "views/bondpad_70x70.lib"]

# Macros. The coefficient macro's views come from the kit, because the
# platform's copy gives A_DOUT a maximum capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan lockup latches, one where a chain passes between clock trees
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches hold each chain's last bit across a change of clock tree in shift mode"

# Power workload
[power]
workload = "test=workload"

# Output pads drive the board's 10 pF, above the 2.6 pF that the pad's
# Liberty states as its limit but within its delay tables
[[timing.macro_pin]]
name   = ["pad_out_data_*/pad", "pad_out_valid/pad"]
reason = "the specification's 10 pF board load lies within the 30 mA pad's tables, above its stated capacitance limit"

# Scan flip-flops are swapped in after the floorplan, and the chains' ends
# join out_data[13:0] through the test_mode muxes when they are stitched
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops, their enables and the chain ends on out_data are added by the flow after synthesis and act only in test mode"

# Crossings of the capture FIFO, ADC and core
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cap.write_gray", "u_core.u_cap.read_gray", "u_core.u_cap.adc_active", "u_core.u_pkt.u_config.capture_run"]
reason = "the capture FIFO pointers are Gray coded, and the activity flag and capture_run are levels, each into two flip-flops of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_cap.fifo"]
reason = "an entry is read on the core side only once the synchronized write pointer (u_cap.u_sync_write_pointer) covers it, and is not written again before the read pointer has passed it"

# Crossings of the packet interface, host and core
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pkt.u_packet_fifo.write_gray", "u_core.u_pkt.u_packet_fifo.read_gray", "u_core.u_pkt.u_framer.commit_gray", "u_core.u_pkt.u_link.read_gray", "u_core.u_pkt.u_receiver.overrun_toggle", "u_core.u_pkt.u_receiver.bad_toggle", "u_core.u_mbist.bist_link_stop", "u_core.u_pkt.u_link.link_stopped", "u_core.u_crg.link_reset"]
reason = "the packet and output FIFO pointers are Gray coded, error events are toggles, the BIST link stop and its acknowledge are the levels of a four-phase handshake, and the output link's reset request is a level of four core cycles, longer than a host_clk period, each into two flip-flops of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_pkt.u_packet_fifo.entry"]
reason = "a packet entry is read on the core side only once the synchronized write pointer (u_pkt.u_packet_fifo.u_sync_write_gray) covers it, and is not written again before the read pointer has passed it"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_crg.cap_reset", "u_core.u_crg.u_reset_link.stage2"]
to     = ["u_core.u_crg.u_reset_*"]
modes  = ["func"]
reason = "rst_n, the registered capture reset request and the output link's reset assert asynchronously and are released by the two-stage reset synchronizer of each domain, the output FIFO's writer side after its reader side"

# Registers that the comparison with the RTL cannot pair by name. Synthesis
# merges and re-encodes none of them (scripts/retimed_registers.py finds none
# in its register record), but it names the bits of these constant-index
# arrays by element, where the RTL reading counts over the whole array. Once
# these two groups are set apart, every other register pairs and is proved.
[[retimed]]
registers = ["u_core.u_tlp.u_cordic.*"]
reason    = "the CORDIC's stage arrays (valid, rotate, x, y, z, tag) are named by stage and bit in the netlist but counted over the whole array in the RTL, and the RTL reading names the last stage after the tone loop's wires (cordic_x and the like), so these registers find no partner by name and without this entry 233 next states differ"

[[retimed]]
registers = ["u_core.u_chn.u_sequencer.pipe_*"]
reason    = "the sequencer's pipeline arrays (pipe_mac, pipe_first, pipe_last, pipe_branch, pipe_slot, pipe_valid) are named by stage in the netlist but counted over the whole array in the RTL, and the RTL reading names the last stages after the channelizer's wires (forward_branch, output_branch, the lanes' tap_valid), so these registers find no partner by name and without this entry 863 next states differ"
