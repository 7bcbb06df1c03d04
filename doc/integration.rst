.. ============================================================================
.. integration.rst
.. Notes for the integration of the Dufur-PM chip
.. ============================================================================

================================
Dufur-PM integration notes
================================

Dufur-PM is a 2419 µm square die in IHP SG13G2 with a ring of 63 pads. It
takes samples from an external 14-bit ADC on the west side, configuration
packets from a host on the north side, and returns phase and status frames
on a 16-bit output link on the east side. The core clock, the reset and the
test pins enter on the south side. The pad order is given in the Dufur-PM
pinout, and the ports, packets, registers and frames in the Dufur-PM
interface specification.

The chip is made in two speed grades, release 1.0 with a 137.5 MHz core clock
and the 150 MHz grade, which differ in nothing else (Dufur-PM chip
specification, section 9). The board connections and the configuration
sequence are the same for both, apart from the core clock and the times that
count core cycles, such as the status interval and the BIST run.

Each figure in this document names the run that made it. Run E6 is the
final layout of release 1.0 in release 1.6 and K9 that of the 150 MHz
grade, and Q11 and Q12 are the same layouts with spare cells, all four built
by ``make signoff`` from a clean checkout (run M13, record of release 1.6).
R22 to R25 are M13's whole sign-off runs on E6, K9, Q11 and Q12 with the
release bars, F31 to F34 its sign-off slack checks with grounded fill, and
figures marked E6 views or K9 views come from its ``make views-check``
steps (section 6.3). The other figures named by a check come from that
check's step in M13.

1 Board connections
===================

1.1 Supplies
------------

The core supply enters only through the five VDD and five VSS pads, and the
pad drivers are supplied through five IOVDD and six IOVSS pads. Every supply
pad must be bonded, since the core grid is fed from the ten core pads alone.
The 17 outputs on the east side (sg13g2_IOPadOut30mA) switch together once
per host_clk cycle, so the east IOVDD and IOVSS pads need short,
low-inductance returns. The chip is timed at the corners in the following
table.

===========  =======  =====  ===========
Corner       VDD      IOVDD  Temperature
===========  =======  =====  ===========
Slow         1.08 V   3.0 V  125 °C
Typical      1.20 V   3.3 V  25 °C
Fast         1.32 V   3.6 V  -40 °C
===========  =======  =====  ===========

The supply figures are given in the following table.

=============================================  ==================  ===========
Figure                                         Value               Run
=============================================  ==================  ===========
Power of the sign-off workload                 54.7 mW             R22
Of which macros                                15.1 mW             R22
Of which pads                                  13.7 mW             R22
Static IR drop, VDD and VSS                    0.49% and 0.51%     R22
Static IR drop at 1.25 x full load, VDD, VSS   1.39% and 0.99%     ir-map on E6
=============================================  ==================  ===========

1.2 Clocks and signals
----------------------

The three clocks may be mutually asynchronous. The board connections are
listed in the following table, with the budget that the constraints give
each port at its pin. Inputs are timed as driven by a cell of the strength
of sg13g2_buf_4, and each input pad presents 0.24 pF at most.

===============  =========  ======================================================  ======
Port             Clock      Requirement at the pin                                  Load
===============  =========  ======================================================  ======
core_clk         own        137.5 MHz (7.272 ns), or 150 MHz (6.667 ns) on the      -
                            150 MHz grade, low-jitter source
adc_clk          own        40 MHz (25 ns), forwarded by the ADC with its data      -
adc_data[13:0]   adc_clk    Two's complement, valid from 0 to 11 ns after the edge  -
host_clk         own        50 MHz (20 ns)                                          -
host_data[3:0]   host_clk   Valid from 2 to 9 ns after the edge                     -
host_valid       host_clk   Valid from 2 to 9 ns after the edge                     -
out_data[15:0]   host_clk   Changes after the edge, 8 ns to board and receiver      10 pF
out_valid        host_clk   As out_data                                             10 pF
rst_n            none       Asynchronous, low active                                -
test_mode        static     Tied low in operation                                   -
scan_en          static     Tied low in operation                                   -
===============  =========  ======================================================  ======

test_mode and scan_en are static, and test_mode may change only while rst_n
is low.

1.3 Margins at the pins
-----------------------

The margins of the ports against these budgets, and the output timing that
follows from them, are given in the following table in ns. The clock-to-output
times run from the host_clk pin to the output pin into 10 pF, with the 5%
derates of the constraints.

=================================  ======  =======  ======  ============
Figure                             Slow    Typical  Fast    Run
=================================  ======  =======  ======  ============
adc_data setup margin              10.10   11.50    12.28   E6 views
adc_data hold margin               1.08    0.64     0.43    E6 views
host_data and host_valid setup     7.71    8.92     9.57    E6 views
host_data and host_valid hold      2.77    2.47     2.32    E6 views
out_data and out_valid setup       4.48    7.27     8.68    E6 views
Clock-to-output, latest            7.33    4.53     3.12    E6 views
Clock-to-output, earliest          6.02    3.53     2.33    E6 views
=================================  ======  =======  ======  ============

An output link or datapath reset clears out_valid and out_data from a
host_clk edge through the link's reset synchronizer and the output
registers' clear pins. The sign-off's timing and the views leave clear arcs
out, so ``make link-clear`` times that path on the views of each corner, as
a step of ``make signoff`` on every level (Dufur-PM own checks, section
12). The clear reaches the pins within the times of the following table in
ns, after the host_clk edge at its pin, inside the 12 ns that the
receiver's 8 ns leave in a host_clk period (link-clear steps of run M13).

=====  ========  ======  =======  ======  ===========  ======
Level  Clear     Slow    Typical  Fast    Slack, slow  Probe
=====  ========  ======  =======  ======  ===========  ======
E6     latest    9.31    5.53     3.64    +2.49        -3.34
       earliest  8.03    4.76     3.14
K9     latest    9.13    5.42     3.56    +2.67        -3.26
       earliest  7.82    4.63     3.04
Q11    latest    9.31    5.53     3.64    +2.49        -3.34
       earliest  8.03    4.76     3.14
Q12    latest    9.13    5.42     3.56    +2.67        -3.26
       earliest  7.82    4.63     3.04
=====  ========  ======  =======  ======  ===========  ======

2 Power-up and reset
====================

The chip has no power-on reset. rst_n must be held low while the supplies
ramp, and for at least two cycles of each running clock once they are
within range. rst_n asserts every reset at once without a clock, and each
domain leaves reset through a two-stage synchronizer of its own clock, so a
domain whose clock starts after the release leaves reset two of its edges
after it starts. test_mode and scan_en are low throughout.

After rst_n rises, every register holds its reset value, both FIFOs are
empty, the capture is stopped and out_valid is low. The coefficient table
holds unknown values in both halves, and half 0 is active. The first packet
whose first nibble is sampled at the third host_clk edge after rst_n rises,
or later, is received. host_valid must be 0 at the first two host_clk edges
after rst_n rises.

3 Configuration from cold start
===============================

The host configures the chip as follows, with the packets and registers of
the Dufur-PM interface specification. The values of LOOP_GAIN and
CANCEL_GAIN are defined in the Dufur-PM datapath numerics document.

1. Wait three host_clk cycles after rst_n rises.
2. Optionally run the memory BIST (section 5.2) now, since BIST destroys the
   macros' contents. A STATUS_REQUEST sent right after BIST_START is
   answered once BIST has ended, and the host waits for that frame.
3. Write CONTROL, STATUS_PERIOD, LOOP_GAIN, CANCEL_GAIN and the TONE_BIN of
   each tone to be used with REG_WRITE packets. STATUS_PERIOD is chosen for
   the grade of the part, as given below.
4. Write the 96 coefficient words with COEF_WRITE packets. While no tone is
   enabled they go to the inactive half (half 1 after rst_n) at once.
5. Send COEF_SWAP, which takes effect at once while no tone is enabled and
   clears RELOAD.
6. Write TONE_ENABLE. The write is refused unless every enabled tone lies in
   bins 1 to 15, at least two bins from the next. The capture then starts,
   the first 3 x LANES frames fill the history (9 frames, 7.2 µs), and phase
   frames follow from the next frame on.
7. Send STATUS_REQUEST and check that CONFIG_REFUSED is 0, ACTIVE_HALF is 1
   and CAPTURE_RUN is 1.

A packet takes one host_clk cycle for each nibble, and host_valid must be low
for at least one cycle after it. The time of the sequence with all eight
tones is given in the following table.

===================  =======  =======  ============  ========
Packet               Count    Nibbles  Cycles each   Time
===================  =======  =======  ============  ========
REG_WRITE            13       7        8             2.08 µs
COEF_WRITE           96       15       16            30.72 µs
COEF_SWAP            1        1        2             0.04 µs
STATUS_REQUEST       1        1        2             0.04 µs
Total                111                             32.88 µs
===================  =======  =======  ============  ========

The sequence can be sent at the minimum packet spacing. The 8-entry packet
FIFO overruns only while coefficient writes are held back by a pending swap
or a running BIST, which the order above avoids. A refused write leaves
every register unchanged and sets CONFIG_REFUSED until a status frame
reports it.

STATUS_PERIOD = N sends a status frame every N x 1024 core cycles, so the
interval in time follows the core clock of the part's grade. The host must
program N for the grade of its part. Both grades hold the same logic, so the
chip cannot report which grade it is. The interval of each grade is given in
the following table, with the N that comes nearest 1 ms.

============  ===========  ========  ============  ======================
Grade         Core period  Cycles    Time          Nearest 1 ms
============  ===========  ========  ============  ======================
Release 1.0   7.272 ns     N x 1024  N x 7.447 µs  N = 134, 997.8 µs
150 MHz       6.667 ns     N x 1024  N x 6.827 µs  N = 146, 996.7 µs
============  ===========  ========  ============  ======================

The same N = 134 gives 914.8 µs on the 150 MHz grade.

4 Output link
=============

out_data and out_valid change after the rising edge of host_clk, and out_valid
is high for every word of a frame, one word per cycle. It is low for at least
one cycle between frames. The first word of a frame is its header, with the
kind in bits 15:8, and the kind sets the frame's length, as the following
table gives.

==============  ============  ========================  =====================================
Frame           Header 15:8   Header 7:0                Length in words
==============  ============  ========================  =====================================
Phase frame     0x50          Tone mask                 2 + 3N for N enabled tones (26 for 8)
Status frame    0xA0          0x08                      8
==============  ============  ========================  =====================================

A full-load phase frame is sent every 800 ns and uses 27 of the 40 host_clk
cycles of that time. Word 1 of a phase frame is the frame number, so a gap in
the numbers shows frames that the chip dropped, which status word 7 also
counts unless they were lost to a reset.

A receiver takes each run of words with out_valid high as one frame. It
checks the header and the run's length against the header, and discards a
run that does not match. Words with out_valid low are ignored. After any
reset, and whenever it loses step, the receiver waits for the next rise of
out_valid and takes that word as a header. The link sends nothing in reset,
and the first frame after an output link reset is the next one written
whole after the release, so no partial frame follows a reset. A datapath or
capture reset restarts the frame numbers at 0, and the next phase frame
comes after a new history fill.

5 Test
======

5.1 Scan chains
---------------

Every flip-flop is a scan flip-flop. With test_mode and scan_en at 1, the ADC
and host clock trees are switched to core_clk, every clock gate is open, the
reset synchronizers are bypassed and the packet resets are forced inactive,
so only rst_n clears flip-flops. The chains shift on core_clk at up to
20 MHz. The chains are given in the following table.

=============================  ===========================================  ============
Figure                         Value                                        Run
=============================  ===========================================  ============
Chains                         14, chain i in on adc_data[i], out on        E6
                               out_data[i]
Flip-flops per chain           607 to 610 (8,520 in all)                    E6
Lockup latches                 26, where a chain changes clock tree         E6
Shift cycles for one load      610, 30.5 µs at 20 MHz                       E6
Shift check                    14 of 14 chains, five patterns               scan-shift on E6
=============================  ===========================================  ============

Each chain's scan output passes a mux selected by test_mode ahead of its
out_data pad, so out_data[13:0] carry the chains while test_mode is 1. The
chain list in shift order is written by the flow's stitch step, and the
chains are described in the Dufur-PM scan and gate-level checks document.

5.2 Memory BIST
---------------

The BIST runs March C- on both ports of each of the six macros. It is started
in operation by a BIST_START packet, which is accepted only while no tone is
enabled, the capture is stopped, the datapath is idle and the output FIFO is
empty. It stops the output link, takes 5,143 core cycles from the request
(37.4 µs on release 1.0, 34.3 µs on the 150 MHz grade), and ends by clearing
the output FIFO and setting RELOAD, BIST_DONE and one BIST_PASS bit for each
macro in the status flags. A good chip returns 0x3F in BIST_PASS, and the
coefficients must then be loaded again (section 3). The read path of the
output FIFO's port B is exercised by the output link and not by the BIST. The
BIST passes on the synthesized and final netlists in the gate-level runs of
R22, and on the final netlist of E6 it also names every macro that holds a
stuck cell (Dufur-PM own checks, section 7).

6 Hand-off views
================

6.1 Views
---------

``make views`` writes the hand-off views of the final layout into
``build/flow/views``. VIEWS_LAYOUT names another finished layout folder,
which is then read as it stands, and VIEWS_BUILD and VIEWS_WORK move the
views and the work files. The views are listed in the following table.

=================================  ===========  ==============================================================
File                               Target       Contents and use
=================================  ===========  ==============================================================
dufur_chip.gds                     views        Layout with bond pads, seal ring and metal, Activ and GatPoly
                                                fill, as judged by DRC and LVS in R22, for the tape-out
dufur_chip.lef                     views        Abstract with the die, each port's pin on its bond pad and
                                                every used layer blocked, for a package or system layout
dufur_chip.v                       views        Final netlist with fill and tap cells, for gate-level
                                                simulation and timing. It has no supply ports, and the
                                                supply bond pads are tied to constants.
dufur_chip_CORNER.spef             views        Extracted wires of each corner, for timing with the netlist
dufur_chip_func.sdc,               views        Constraints of each mode with the built clock trees, for
dufur_chip_shift.sdc                            timing with the netlist or the timing models
dufur_chip_MODE_CORNER.lib         views        Timing model of the chip in each mode at each corner, for
                                                timing the chip as one cell on a board or in a system
=================================  ===========  ==============================================================

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C, and MODE is
func or shift. The corner libraries of the cells, pads, bond pads and
macros that go with the views are those of the sign-off configuration.

6.2 How the views are made
--------------------------

The layout tool writes the GDS copy, LEF, netlist, SDC and SPEF in one
session, and the timing models of each corner in a session of their own,
with only that corner's libraries loaded, so that a fast model cannot take
the slow corner's clock-to-output. The models are timed from the
constraints without the board's driving cell, which the board's own
timing adds, and their clock-to-output tables are indexed by the board's
load alone.

The wires are extracted once with the kit's rules, which hold one model,
and with the technology LEF's via resistance. Each corner's SPEF holds these
values under a capacitance unit of its own, 1.12 pF at the slow corner,
1 pF at the typical and 0.88 pF at the fast corner, as the sign-off's timing
scales them. A pad's net joins the pad cell, its bond pad and the port by
abutment and has no wire, so it is left out of the SPEF, as the sign-off's
extraction leaves it out. The pad's own capacitance is in its Liberty.

6.3 Agreement with the sign-off
-------------------------------

``make views-check`` times the views afresh in OpenSTA, one session for each
mode and corner. The netlist, its SPEF and SDC and the Liberty of the cells,
pads and macros must give the worst setup slack of the sign-off run of the
same layout within 2% of the core period (0.145 ns on release 1.0, 0.133 ns
on the 150 MHz grade) and its worst hold slack
within 0.020 ns, at each mode and corner. Each timing model, placed alone on
a board with the mode's SDC, must then give every port's setup and hold
slack within 2% of the period of the port's clock of the netlist's figure.
rst_n, whose paths are bounded by a maximum delay without clock latency, is
judged clock by clock instead, and its model slack may lie below the
netlist's but never above it by more than 0.001 ns.
The target fails when a session cannot run, when the sign-off report of the
layout is missing, or when a figure lies outside its tolerance. The worst
slacks of each mode are given in the following table in ns.

=====  =====  ========  ========  ==========  ==============
Mode   Check  Views     Sign-off  Difference  Run
=====  =====  ========  ========  ==========  ==============
func   setup  +0.582    +0.657    -0.074      E6 views, R22
func   hold   +0.061    +0.055    +0.006      E6 views, R22
shift  setup  +3.569    +3.579    -0.010      E6 views, R22
shift  hold   +0.061    +0.055    +0.006      E6 views, R22
=====  =====  ========  ========  ==========  ==============

Every clocked port arc of the timing models lies within 0.009 ns of the
netlist's timing at every corner (E6 views), 2% of its limit. The rst_n
arcs are given in section 7.

``make pinout-check`` compares the Dufur-PM pinout with the final DEF pad by
pad, and fails on any difference in side, order, centre, cell, signal or
direction, in the pad counts or in the ring's dimensions. On the final DEF
of E6 all 63 pads agree, on a die of 2419 µm with the bond pads 105 µm inside
its edge.

6.4 Figures of a new layout
---------------------------

The figures of this document are made again on a new layout by the commands
in the following table. ``make views-check`` prints the margins and output
times of each port group, the slacks against the sign-off and the arc
closest to its limit.

=========================================  ====================================  ==============
Figures                                    Command                               Sections
=========================================  ====================================  ==============
Margins and clock-to-output times          ``make views views-check``            1.3
Views against the sign-off, model arcs     ``make views views-check``            6.3, 7
Output transition into 10 pF               ``make views-check`` (limits files)   7
Slack, power and IR drop of the sign-off   Whole run of the sign-off command     1.1, 6.3
Slack with the metal fill                  ``make fill-timing``                  7
Pad order and ring dimensions              ``make pinout-check``                 Pinout
Space beside wide TopMetal2 lines          ``make tm2-space``                    Own checks, 13
Spare clusters and their reach             ``make spare-figures SPARE=1``        8.1, 8.4
=========================================  ====================================  ==============

6.5 Views of the 150 MHz grade
------------------------------

``make views GRADE=150`` writes the same views of the grade's final layout
into ``build/grade_150/flow/views``, and ``make views-check GRADE=150`` and
``make pinout-check GRADE=150`` judge them as above, with the setup
tolerance at 2% of 6.667 ns. The grade's final layout is run K9, and its
views agree with the sign-off's timing of it (R23) as given in the
following table in ns (K9 views). All 63 pads of K9 agree with the
pinout.

=====  =====  ========  ========  ==========  ==============
Mode   Check  Views     Sign-off  Difference  Run
=====  =====  ========  ========  ==========  ==============
func   setup  +0.202    +0.269    -0.068      K9 views, R23
func   hold   +0.058    +0.057    +0.002      K9 views, R23
shift  setup  +2.589    +2.608    -0.019      K9 views, R23
shift  hold   +0.058    +0.057    +0.002      K9 views, R23
=====  =====  ========  ========  ==========  ==============

The grade's metal fill and its margins are given in section 7.

7 Known limitations
===================

The limitations that a user of the chip or its views must allow for are
described below, and their figures at each corner are given in the
following table.

==========================================  =========  =========  =========  ============
Figure                                      Slow       Typical    Fast       Run
==========================================  =========  =========  =========  ============
Output pads' max_capacitance (load 10 pF)   2.63 pF    4.53 pF    9.69 pF    Liberty
Output transition into 10 pF (limit 1.2)    2.545 ns   1.671 ns   1.220 ns   E6 views
Shift models' rst_n slack below netlist     0.52 ns    0.28 ns    0.14 ns    E6 views
Views' worst func setup against R22         -0.074 ns  +0.000 ns  +0.000 ns  E6 views, R22
==========================================  =========  =========  =========  ============

The output pads drive the board's 10 pF, which lies within the pads' delay
tables (up to 30 pF) but above their stated capacitance and transition
limits. All 17 output pads of E6 are over both limits in each mode at every
corner, at the fast corner by 0.31 pF and 0.020 ns. The sign-off holds the
board load at these pins to the delay tables' range and does not judge
their slew, and the output timing of section 1.3 includes that load.

The metal fill exists only in the GDS, so neither the sign-off's timing nor
the views' SPEF sees its capacitance. It adds about 6.4% to the wire
capacitance of the design's nets as floating metal and 13.3 to 13.5% when every
square is grounded, and grounded fill bounds the floating fill's effect on
setup. The fill timing leaves the 42 port nets out of its extraction, as
the sign-off's extraction does. The slacks with each fill model are given
in the following table in ns, as the function mode's worst setup at the
slow corner and the worst hold at the fast corner. The flow's own timing
of the fill (``make fill-timing``) and the sign-off's slack check with
every fill square grounded (``make fill-slack``, runs F31 to F34) are
steps of ``make signoff`` on each level, and the table gives them as steps
of M13. Setup and hold TNS are zero in every row.

=====  ======  ========  ========  ========  ========
Run    Layout  Timer     Fill      Setup     Hold
=====  ======  ========  ========  ========  ========
M13    E6      flow      none      +0.743    +0.076
M13    E6      flow      floating  +0.690    +0.078
M13    E6      flow      grounded  +0.630    +0.078
R22    E6      sign-off  none      +0.657    +0.055
F31    E6      sign-off  grounded  +0.536    +0.071
F33    Q11     sign-off  grounded  +0.536    +0.071
M13    K9      flow      none      +0.281    +0.072
M13    K9      flow      floating  +0.282    +0.081
M13    K9      flow      grounded  +0.249    +0.089
R23    K9      sign-off  none      +0.269    +0.057
F32    K9      sign-off  grounded  +0.159    +0.070
F34    Q12     sign-off  grounded  +0.158    +0.070
=====  ======  ========  ========  ========  ========

Every slack stays positive with fill, and in M13 ``make fill-timing
FILL_TIMING_STRICT=1`` and ``make fill-slack`` passed on all four levels.
Grounded fill costs 0.113 ns of setup on release 1.0 and 0.032 ns on the
grade in the flow's timing, and 0.121 ns and 0.110 ns in the sign-off's.
Hold rises with fill. The grade's margin with every fill square grounded
is +0.158 ns.

The views' SPEF comes from the layout tool's extraction, which differs from
the sign-off's on the same layout. The sign-off's figures bind, and the
difference is within the tolerance of section 6.3.

rst_n is bounded to one core period without clock latency, as an
asynchronous input. A Liberty check arc is referenced to the clock pin and
counts the clock's insertion delay, which would make the written rst_n arcs
optimistic by that delay (about 1.6 to 1.9 ns at the slow corner). Each row
of an rst_n setup or recovery arc is therefore raised by the largest latest
capture clock arrival at its own clock transition and its neighbouring
rows' transitions, over the registers that rst_n reaches under that clock.
The models' rst_n slack then lies within 0.001 ns of the netlist's or below
it in func mode, and below it in shift mode, where the arc's worst register
is a clock gate with less insertion than the flip-flops. The following
table gives the netlist's rst_n setup slack and the model's difference from
it in ns at each corner, a positive difference being pessimism (E6 views,
and in brackets the netlist's slack and the difference on K9 views).

=====  =========  ===================================  ===================================  ===================================
Mode   Clock      Slow                                 Typical                              Fast
=====  =========  ===================================  ===================================  ===================================
func   clk_core   +5.428, +0.081 (+4.124, +0.043)      +6.108, +0.035 (+5.083, +0.027)      +6.502, +0.004 (+5.637, +0.016)
func   clk_adc    +5.885, +0.006 (+4.608, +0.003)      +6.398, +0.004 (+5.382, +0.003)      +6.698, +0.002 (+5.827, +0.002)
func   clk_host   +5.874, +0.001 (+5.269, +0.001)      +6.394, +0.001 (+5.793, +0.000)      +6.699, +0.000 (+6.097, +0.000)
shift  clk_scan   +3.569, +0.522 (+2.589, +0.159)      +4.910, +0.282 (+4.082, +0.095)      +5.671, +0.141 (+4.938, +0.071)
=====  =========  ===================================  ===================================  ===================================

No rst_n arc of either layout is more optimistic than the netlist. The
timing models carry no derates, so a board must apply the 5% early and late
derates of the views' SDC to them.

The kit has no SRAM view at -40 °C, so the fast corner's macros are
characterized at -55 °C.

The pending list of the sign-off configuration holds one row of the
project's own: the kit's extra DRC rules, which the sign-off run leaves out
at this size, were not run on the GDS of release 1.6. The chip's sign-off
verdict is given in the README.

8 Metal-only changes
====================

Release 1.2 adds clusters of spare cells to the final layouts of both
grades, so that a later logic fix can be made in the metal and via layers
alone. The clusters are added by an ECO on each signed-off layout, and each
layout with spares is a sign-off level of its own, as the following table
gives.

===============  ===========  ================================  ==========================
Level            Starts from  Command                           Build folder
===============  ===========  ================================  ==========================
dufur_spare      E6           ``make gds SPARE=1``              build/spare/flow
dufur_150_spare  K9           ``make gds SPARE=1 GRADE=150``    build/grade_150_spare/flow
===============  ===========  ================================  ==========================

8.1 Spare cells
---------------

The clusters lie on a grid of 10 x 10 points over the 1708.8 µm core. The
flow asks for a pitch of 180 µm and divides the core into equal steps of
170.9 µm. A point is kept only where standard-cell rows lie all round it
and no routing channel (soft blockage) is near. Each point is moved by up
to 40 µm, or 80 µm where no nearer point is usable or has room for the
cluster's two flip-flops, towards that room and then towards the most clear
row length, which is the fill cells' length less the Metal1 wires that
cross them. The flip-flops and the clock gate go first, each into the
nearest clear gap within 40 µm of the point across (further only where no
such gap is left), taken in whole cell widths from the gap's start; the
legalizer places the other cells around them. A cell next to which the
router leaves a violation is placed elsewhere in the ECO's next round,
while the points stay. The cells of a cluster are listed in the following
table.

=====  ================  ========================  =======================================
Kind   Cell              Count                     Function
=====  ================  ========================  =======================================
inv    sg13g2_inv_1      2                         Inverter
nand2  sg13g2_nand2_1    2                         2-input NAND
nor2   sg13g2_nor2_1     2                         2-input NOR
aoi21  sg13g2_a21oi_1    1                         AND-OR-invert (AOI21)
oai21  sg13g2_o21ai_1    1                         OR-AND-invert (OAI21)
mux2   sg13g2_mux2_1     1                         2-input multiplexer
xor2   sg13g2_xor2_1     1                         2-input XOR
buf    sg13g2_buf_4      1                         Buffer
dff    sg13g2_sdfrbpq_1  2                         Scan flip-flop with reset, as the design's
gate   sg13g2_slgcp_1    1 in even-numbered        Clock gate, as the design's
                         clusters
tie    sg13g2_tielo      4, or 5 with a clock      Tie-low cell, at most 8 pins each
                         gate
=====  ================  ========================  =======================================

A cell is named spare_c<NN>_<kind>_<k>, where NN is the cluster's number from
00 and k counts the cells of one kind from 0, and the tie nets are named
spare_c<NN>_low_<k>. Either spare layout holds 76 clusters with 1,368 cells
and 21,305 µm² of cell area (Q11 and Q12, spare-figures steps of M13).

The ECO places the clusters into the routed layout with the original cells
locked. Signal wires cross the fill cells on Metal1, so each Metal1 shape of
another net near a cluster blocks placement while the spares are placed. The
fill cells are removed and inserted again, so only the gaps that the clusters
take change. The spares' nets are then routed alone, with the other nets held
as they stand, and placement and routing are repeated until the router leaves
no violation. The grade's final stage and the GDS follow as for the releases.

Every input of a spare is tied low through its cluster's tie cells. This
includes D, SCD, SCE, RESET_B and CLK of the flip-flops and GATE, SCE and CLK
of the clock gates, so RESET_B holds the flip-flops in reset and no spare
toggles. The outputs are open. The clock pins are tied as well, because a
first try with them left open failed the sign-off's structure and constraint
checks. With them tied, the constraint, structure and equivalence checks
pass. The flow's constraint check excuses the pins of spare cells, which it
finds by their names, and prints their count (152 unclocked register clock
pins on the spare layout of release 1.0). The spares carry dont_touch in the
database, so that no repair step uses them unasked, and they are on no scan
chain.

8.2 Layers of a fix
-------------------

The core routes signals on Metal1 to Metal5. The supplies run on the
Metal1 rails, TopMetal1 and TopMetal2, joined by via stacks, with Metal5
straps over the SRAMs. The pins and internal shapes of a cell on
Metal1 belong to the cell's layout, which a fix must not edit, so they count
as base layers. The layers that a metal-only fix may change are given in the
following table.

======================================  ==========================================================
Layers                                  In a fix
======================================  ==========================================================
Activ, GatPoly, implants, wells, Cont   Unchanged
Metal1                                  May change outside the cells' own Metal1
Via1 to Via4, Metal2 to Metal5          May change, apart from the supply via stacks and straps
TopVia1, TopMetal1, TopVia2, TopMetal2  Unchanged
======================================  ==========================================================

8.3 Spare flip-flops in a fix
-----------------------------

A spare cell that a fix uses is renamed from its ``spare_`` name to a name of
the fix (eco<n>_ and its kind), because the flow's constraint check, the
floorplan targets, the gated-flop share and the chain checks leave out
``spare_`` instances by name and must count it as a design cell again. A spare
flip-flop that a fix uses has each of its pins taken off the tie net and
joined as in the following table.

=======  ==========================================================================
Pin      Joined to
=======  ==========================================================================
D        The fix's logic
CLK      A leaf clock net of the fix's domain (clknet_leaf_* or the output of an
         sg13g2_slgcp_1 clock gate) whose fanout stays within the limit of 8
RESET_B  The synchronized reset of the fix's domain
SCD      The scan output of the chain element before it
SCE      A scan enable buffer (scan_en_buffer_*)
Q        The fix's logic and SCD of the next chain element
=======  ==========================================================================

The synchronized resets are the outputs of the reset synchronizers
u_core/u_crg/u_reset_core, u_reset_dp, u_reset_frame, u_reset_host,
u_reset_link, u_reset_cap_core and u_reset_cap_adc of the netlist. Their
clocks and domains are given in the Dufur-PM clocks, resets and test
document, section 3. The added pin and its wire delay the leaf clock, so the
hold of the leaf's registers must be timed again at the fast corner.

The chain list of the spare level (stitch/scan_chains.txt in its build
folder, with the columns chain, position, instance, clock tree and kind) is
updated with the flip-flop at its new position under its new name, and
``make scan-shift`` is run again. Every design flip-flop is meant to be on a
chain, so a flip-flop that a fix leaves off the chains must be listed with
its reason in the fix's record.

8.4 Choice of cluster
---------------------

``make spare-figures SPARE=1`` (with GRADE=150 for the grade) lists each
cluster with its extent and centroid, and the layout pictures
runs/routed_spare.png and runs/routed_150_spare.png mark each cluster as a
hatched box. A fix takes its cells from the cluster nearest the registers of
the cone that it changes, judged by the centroid of the cone's cells in the
final DEF. Within that cluster it takes cells of the kinds it needs, and a
kind that the cluster lacks, such as the clock gate of an odd-numbered
cluster, comes from the next nearest.

8.5 Sign-off of a fix
---------------------

The changed RTL lives in eco/, a copy of rtl/ with the fix, and rtl/ of the
releases stays unchanged. A fix is signed off with a configuration of its own
in signoff/, which includes the grade's locked limits. Its files.synth is
the netlist synthesized from eco/, so the sign-off's equivalence check
compares the changed layout with the changed RTL. Its [frozen] table starts
from the spare level's final DEF (build/spare/flow/final/dufur_chip.def or
build/grade_150_spare/flow/final/dufur_chip.def) and keeps base_layers,
ports, pins, pin_order and outline. base_layers requires the same cells in
the same places, fill cells included, so that only the metal has changed.
Every other check is as for the spare level, and the fix is signed off only
with SIGNOFF PASS.
