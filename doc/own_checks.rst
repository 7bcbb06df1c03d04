.. ============================================================================
.. own_checks.rst
.. Clock insertion and idle memory selection checks
.. ============================================================================

==========
Own checks
==========

Two targets of the Dufur-PM chip specification are not measured by the
sign-off command: the core clock insertion delay from the pad (section 8) and
the selection of memories in the idle workload (section 4). Each has a check
of its own, which prints its figures and exits non-zero on a miss. Both are
run by make from tests/own/own.mk.

1 Core clock insertion
======================

1.1 Measurement
---------------

The insertion delay is measured at the slow corner (1.08 V, 125 C) on the
final layout, in OpenROAD's timer with the function-mode constraints and
propagated clocks. It runs from the input pin of the core_clk pad cell
(pad_core_clk/pad, sg13g2_IOPadIn) to the clock pin of every sink of
clk_core, for the rising edge at both ends. The sinks are the clock pins of
flip-flops, latches, macros (functional and BIST clocks) and clock gates.

The pad cell's own delay is counted. The board's driver is not, although it
sets the slew at the pad's input (sg13g2_buf_4 in the constraints). Note that
the sign-off command's clock latency figure is a mean arrival at the
registers, counted from the clock's edge at the port, so it includes that
driver (about 0.3 ns at the slow corner) and is not the latest sink. The
latency reports of the flow's own stages count from the port too, and there
the layout tool's timer gives the driver about 2.4 ns, so they show about
4 ns where this check finds 2 ns.

Parasitics are taken in the following order:

1. The slow-corner SPEF of a sign-off run whose exported layout is identical
   to the one checked.
2. Extraction of the routed wires with the platform's rules, with the
   capacitance scaled by 1.12 as the sign-off command takes max RC at the
   slow corner.
3. An estimate from placement, for a layout without wires.

The limit is applied to the delay with the constraints' 5% late derate.
The nominal delay is printed beside it. The skew of each tree is the spread
of nominal insertion delays among its flip-flops.

=========================================  ==========
Quantity                                   Limit
=========================================  ==========
Pad pin to any clk_core sink, late derate  3.5 ns
=========================================  ==========

1.2 Result
----------

``make clock-insertion`` was run on the final layout of the flow built from
the RTL of commit c7030ad, with parasitics extracted by the check itself
because no sign-off run had exported that layout. As a cross-check it was
also run on an earlier routed layout, once with the SPEF of the sign-off run
made on it and once with its own extraction. Both gave the same figures to
the picosecond. The results are listed in the following table.

==============================  ==============  ==============
Quantity                        Current layout  Earlier layout
==============================  ==============  ==============
Parasitics                      Own extraction  Sign-off SPEF
clk_core sinks                  9,200           9,200
Pad cell delay (late)           0.137 ns        0.137 ns
Insertion, late derate, max     1.983 ns        2.004 ns
Insertion, nominal, max         1.888 ns        1.909 ns
Insertion, late derate, min     0.421 ns        0.422 ns
Skew clk_core (7,678 flops)     0.327 ns        0.273 ns
Skew clk_adc (306 flops)        0.081 ns        0.146 ns
Skew clk_host (658 flops)       0.094 ns        0.096 ns
Verdict                         Pass            Pass
==============================  ==============  ==============

The latest sink of the current layout is
u_core/u_chn/u_sequencer/pipe_valid[2][0] (1.983 ns), and the earliest are the
root clock gates at the core centre (0.421 ns). The check was seen to fail on
the placed layout before the clock tree, where the latest sink lies 35.8 ns
from the pad.

2 Idle memory selection
=======================

2.1 Measurement
---------------

The testbench's idle run (``+test=idle``) is simulated on the RTL in
Verilator. A monitor is bound into each SRAM wrapper and watches the macro's
MEN and BIST_MEN pins of both ports. It samples them at every falling edge of
the ungated core clock, so an enable that is high while the macro's clock
gate is closed is still counted. A cycle in which any of these pins is high
or unknown counts as selected.

The idle window opens at the first periodic status frame after the last
packet, as the idle window of the power measurement does, and closes at the
end of the run. Cycles before the window belong to the configuration, which
loads the coefficients into u_coef and sends status frames through u_ofifo.
They are reported and not judged. Port B of u_ofifo is in the host domain
and is sampled at core clock edges too, for the report only.

===================================  ======
Quantity                             Limit
===================================  ======
Selected cycles in the window,       0
every macro but u_ofifo
===================================  ======

The idle run must also pass the testbench's own checks.

2.2 Result
----------

``make idle-memories`` was run on the RTL of commit c7030ad. The window ran
from 39,542 ns to the end of the run at 92,697 ns, about 7,310 of 12,747
core cycles. The selected cycles are listed in the following table.

========  =============  ======  =====  ==========  =====  ==========
Instance  Configuration  Window  A_MEN  A_BIST_MEN  B_MEN  B_BIST_MEN
========  =============  ======  =====  ==========  =====  ==========
u_coef    96             0       0      0           0      0
u_hist0   0              0       0      0           0      0
u_hist1   0              0       0      0           0      0
u_tone0   0              0       0      0           0      0
u_tone1   0              0       0      0           0      0
u_ofifo   60             210     56     0           154    0
========  =============  ======  =====  ==========  =====  ==========

The pin columns count the window only. The 96 configuration cycles of u_coef
are the 96 coefficient writes, and the 56 writes of u_ofifo in the window are
seven status frames of eight words. The check passes.

The check was seen to fail on two altered copies of the RTL, while the idle
run itself passed on both. With port A of the 256x32 wrapper enabled
whenever its reset is released, u_hist0, u_hist1, u_tone0 and u_tone1 were
each selected in all 7,310 cycles of the window. With the port B enable of
u_tone0 also taken from the output FIFO's write enable, u_tone0 was selected
in 56 cycles of the window.

3 Running
=========

The targets and their main variables are listed in the following table.

=================  ===========================  ==================================================
Target             Variable                     Meaning
=================  ===========================  ==================================================
clock-insertion    FLOW_BUILD                   Flow folder whose final/dufur_chip.def is checked
                   CLOCK_INSERTION_LAYOUT       Another DEF, or a database of the layout tool
                   CLOCK_INSERTION_RUN          Timer command, OpenROAD by default
                   CLOCK_INSERTION_SIGNOFF      Sign-off run folders searched for a matching SPEF
                   CLOCK_INSERTION_SPEF         A SPEF to read instead
idle-memories      IDLE_MEMORIES_RTL            RTL files, the design's by default
=================  ===========================  ==================================================

Each target writes its log and reports under build/own. The clock check
lists every sink with its delays in clock_insertion_sinks.tsv.
