.. ============================================================================
.. reset_recovery.rst
.. Recovery misses after the OR reset bypass, and balanced reset trees
.. ============================================================================

=======================================
Reset recovery and reset trees (R1, R2)
=======================================

1 Cause
=======

Run R1 is the flow as it stood, rebuilt from the RTL with the reset
synchronizer's bypass written as an OR (``rst_n = stage2 | (test_mode &
rst_n_async)``). Its final timing missed by 0.77 ns (TNS -72.98 ns) in the
path group of asynchronous checks. The miss is not in functional mode. The
final setup report listed the current mode alone, where the worst recovery
path (stage2 of the datapath reset synchronizer to the canceller's clear
pins) met with 2.44 ns. The worst scene was shift_slow, as the scene report
shows:

.. code-block:: text

   scene shift_slow
   u_core/u_cnl/stage_upper[0]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    7.07    7.84   -0.77 (VIOLATED)

In shift mode test_mode is held high, so rst_n passes the bypass, and its
bound of one core period (set_max_delay 7.272 -ignore_clock_latency) runs to
every clear pin behind the synchronizer. On the datapath reset that is 6,621
pins. The path of 7.84 ns was 2.29 ns of board driver and pad, 1.70 ns of
buffers and the bypass gates, and 3.85 ns in a chain of 30 buffers from the
bypass gate to the clear pin. The chain was built at placement, where only
the functional constraints are read and the reset net was judged against a
full clock period from stage2. The repairs after the clock tree saw the shift
path at +1.18 ns on estimated wires and left it alone. Extraction then added
1.84 ns at the rst_n port, whose bond pad the estimates do not load.

The earlier multiplexer form met by only 0.07 ns (run B6) on the same chain.
The OR form adds one gate and a longer chain on the datapath reset.

2 Fix
=====

After the clock trees, the clock tree stage now removes every buffer between
a reset driver and its clear pins (1,678 buffers on 27 nets in R2) and builds
a balanced tree for each reset net. Loads are halved along the longer side
of their extent until groups of at most 8 remain, and a buffer is placed at
the centre of each group, level by level, with a last buffer next to the
driver. The datapath reset gets 948 buffers in 5 levels. The tree nets keep
dont_touch through the repairs of the clock tree and global routing stages,
because repair_design otherwise chains them again for slew and crosstalk (a
trial brought the shift slack at that stage from 3.06 to 0.30 ns). The route
stage frees them before antenna repair. No timing exception was added, and
placement is unchanged.

The final reports now list the paths of every scene, so that shift-mode
paths appear in setup.rpt and hold.rpt.

3 Results
=========

The following table compares the final timing of both runs on extracted
wires at their worst scene, in ns.

=========================  ===========  ===========
Figure                     R1           R2
=========================  ===========  ===========
Recovery, shift_slow       -0.77        +1.97
Recovery, func_slow        +2.44        +3.60
Recovery TNS               -72.98       0
Setup, clk_core            +0.27        +0.04
Hold, worst                +0.02        -0.02
Removal, worst             +0.25        +0.28
Cell area (mm2)            1.637        1.638
Detailed route violations  0            0
=========================  ===========  ===========

At the clock tree stage the shift recovery slack rose from +1.18 to +3.07 ns.

4 Open points
=============

R2 misses hold by 0.02 ns at shift_fast, from the host_valid port to
u_core/u_pkt/u_receiver/valid_q, a port path with hold buffers already in
place. Setup on clk_core fell from +0.27 to +0.04 ns at func_slow, on a scan
input of the FFT bank. Neither path passes a reset tree. check_wiring found
two loops on Metal1 (net2515, net13635), which the router does not count as
violations. The sign-off command was not run on R2, and the GDS was still
being written when this record was made. Estimates that load the bond pads
(set_extraction_rules_file before the repairs) would show port paths as
extraction does, but were not tried.
