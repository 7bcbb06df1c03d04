.. ============================================================================
.. integration.rst
.. Notes for the integration of the Dufur-PM chip
.. ============================================================================

================================
Dufur-PM integration notes
================================

1 Board connections
===================

Dufur-PM needs three clocks from the board. core_clk (137.5 MHz) comes from a
low-jitter source on the south side. adc_clk is the clock forwarded by the
ADC with its data, and host_clk is the host link's 50 MHz clock. The three
may be mutually asynchronous. The ADC must present two's complement samples
no later than 11 ns after its clock edge at the pins, and the host must hold
host_data and host_valid from 2 ns to 9 ns after host_clk. out_data and
out_valid change after host_clk and leave 8 ns of the 20 ns period to the
board and receiver, with 10 pF of load on each pin.

The core supply enters only through the five VDD and five VSS pads, and the
pad drivers through the IOVDD and IOVSS pads. The 30 mA output drivers on the
east side switch together once per host_clk cycle, so the east IOVDD and
IOVSS pads need short, low-inductance returns.

test_mode and scan_en are tied low in operation. Both are static, and
test_mode may change only while rst_n is low.

2 Start-up sequence
===================

After power-up rst_n is held low for at least two cycles of each clock that
runs. The host then configures the chip as follows:

1. Wait three host_clk cycles after rst_n rises.
2. Write CONTROL, STATUS_PERIOD, LOOP_GAIN, CANCEL_GAIN and the TONE_BIN of
   each tone with REG_WRITE packets.
3. Write the 96 coefficient words with COEF_WRITE packets. While no tone is
   enabled they go to the inactive half at once.
4. Send COEF_SWAP, which takes effect at once while no tone is enabled.
5. Enable tones with TONE_ENABLE. The capture starts, the first 3 x LANES
   frames fill the history (9 frames, 7.2 us), and phase frames follow from
   the next frame on.

A STATUS_REQUEST at any point returns a status frame whose flags show the
active half, a pending swap and any refused write. The packet formats,
registers and frames are given in the Dufur-PM interface specification.

3 Output link
=============

A receiver takes each run of words with out_valid high as one frame and the
first word as its header (0x50 for a phase frame, 0xA0 for a status frame in
bits 15:8). out_valid is low for at least one cycle between frames, so a
receiver that loses step finds the next frame at the next rise of out_valid.
A full-load phase frame is 26 words long and the link carries one every
800 ns, which uses 27 of the 40 host_clk cycles of a frame period.

4 Test
======

In test_mode the ADC and host clock trees are switched to core_clk, so every
scan chain shifts on core_clk at up to 20 MHz. Chain i shifts in on
adc_data[i] and out on out_data[i], for up to 14 chains. Packet resets are
forced inactive and the reset synchronizers are bypassed, so only rst_n
clears flip-flops. The memory BIST is started in operation by a BIST_START
packet while no tone is enabled, and reports a pass bit for each of the six
macros in the status frame.

5 Hand-off
==========

``make views`` writes the hand-off views of the final layout into
``build/flow/views``, from the final database of the flow. The views are
listed in the following table.

=============================================  ==============================================
File                                           Contents
=============================================  ==============================================
dufur_chip.gds                                 Layout with bond pads, seal ring and fill
dufur_chip.lef                                 Abstract: die, pad pins on their bond pads,
                                               every used layer blocked over the die
dufur_chip.v                                   Final netlist with fill and tap cells
dufur_chip.spef                                Extracted wires, nominal rules
dufur_chip_func.sdc, dufur_chip_shift.sdc      Constraints of each mode with the built trees
dufur_chip_MODE_CORNER.lib                     Timing model of each mode at the slow
                                               (1.08 V, 125 C), typical and fast corners
=============================================  ==============================================

Each corner's timing model is written in a session of its own, with only
that corner's libraries loaded, so that the fast view cannot take the slow
corner's clock-to-output. The following limits apply to the views:

* The kit's extraction rules have one nominal model, so one SPEF is
  written. The sign-off timing takes the slow corner at 1.12 times and the
  fast corner at 0.88 times its capacitance.
* The timing models leave out the extracted capacitance of the output pad
  nets, which makes their clock-to-output about 0.17 ns short of flat timing
  on the same SPEF at the slow corner (6.00 against 6.18 ns into 6 pF). They
  do not carry the 5% derates of the constraints, which a user must apply.
* Every pad pin carries 1.62 pF in the SPEF, of which 0.93 pF lies on the pad
  cell's pin, so a model's input capacitance (1.86 pF) may count the pad cell
  twice against its Liberty (0.24 pF).
* The fast SRAM views are characterized at -55 C, since the kit has none at
  -40 C.
* In function mode the outputs are clocked by host_clk, so the core_clk to
  out_data arcs stand in the shift views alone. scan_en and test_mode have no
  arcs, as both are held by case analysis.

The source constraints of the two modes are constraints/dufur_func.sdc and
constraints/dufur_shift.sdc.
