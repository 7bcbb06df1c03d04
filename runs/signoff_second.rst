.. ============================================================================
.. signoff_second.rst
.. Repair on extracted wires and the second whole sign-off
.. ============================================================================

================================================
Repair on extracted wires (E1), sign-off (S2)
================================================

1 Run E1
========

Run E1 rebuilds the chip from a clean flow folder (``make gds``, 8 threads)
with the RTL of run R2 and one new stage. R2 had missed hold by 0.02 ns in
shift mode at the fast corner, from the host_valid port to
u_core/u_pkt/u_receiver/valid_q, a port path whose hold buffers were sized on
global-route estimates. The rebuild gave the same final slacks as R2, so the
flow repeats exactly at a pinned thread count.

The new ECO stage (flow/eco.tcl) reads the routed database, extracts the
wires with the platform's rules and repairs setup and then hold with a hold
aim of 0.05 ns, routing and extracting again after each round. The repair
found 12 hold endpoints and added 8 buffers and resized one cell::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -0.016 |  -0.016 | u_core/u_pkt/u_receiver/valid_q$_DFF_PP0_/D
        final |       1 |       8 |            0 |    +0.0% |   0.062 |   0.000 | u_core/u_tone1/u_macro/B_BIST_ADDR[7]

Its first attempt stopped with an internal error of the repair's buffering
step on the output pads' nets, whose 10 pF board load lies above the pads'
stated limit by intent. The design repair round is left out since then
(tools/README.rst, section 3).

The following table compares the final stage of R2 and E1 on extracted
wires, worst over the four scenes, in ns.

=========================  ===========  ===========
Figure                     R2           E1
=========================  ===========  ===========
Setup, worst               +0.04        +0.04
Hold, worst                -0.02        +0.06
Cells added by the ECO     -            9
Detailed route violations  0            0
Antenna violations         0            0
Cell area (mm2)            1.638        1.638
=========================  ===========  ===========

The frozen netlist of E1 has 53,938 cells, 8,643 flip-flops and a gated
share of 93.2% (scripts/gated_share.py on the final netlist). The wiring
check still lists two rings of wire on Metal1 (net2515, net13635), which the
router does not count and the sign-off routing and LVS checks pass.

2 Run S2
========

Run S2 is ``signoff run signoff/dufur.toml -D flow=build/runs/S2 -j 8`` on a
copy of E1's build folder, both modes (func, shift) at the slow, typical and
fast corners. The kit's extra DRC rules were left out (``decks.extra_rules =
false``), as a release of over 10,000 cells leaves them out. It took 29
minutes. The verdicts are given in the following table.

===========  =======  ============================================================
Check        Verdict  Result
===========  =======  ============================================================
lock         pass
design       pass     14 items
bench        pass     16 items, tone updates per frame 8
size         pass     53,980 cells at synthesis (ceiling 64,000)
coverage     pass     3 items
placement    pass
structure    pass     7 items, 26 listed latches
grid         pass     11 items
antenna      pass
crossings    pass     7 items
equiv        pass     6 items
parasitics   pass
electrical   pass     19 items
slack        pass     42 items, setup +0.367 ns, hold +0.035 ns
corners      pass     18 items
exceptions   pass
clocks       pass     13 items
sdc          pass     24 items
constrained  pass     19 items
macros       pass     15 items
routing      pass     6 items
power        pass     58.55 mW at the workload (cells and macros, typical)
ir           pass     2 items
gatesim      pass     22 items, bench runs on the synthesized and final netlists
mutants      open     25 of 30 caught (83.3%, bar 85%), listed in signoff/pending
rtl          pass     7 items, 335 of 27,757 points resting on random cycles
drc          open     3 of 8 items, density only, listed in signoff/pending
lvs          pass     25 items
goals        pass     tone updates per frame 8
record       error    runs/signoff.csv had no row yet
===========  =======  ============================================================

The verdict was ``SIGNOFF FAIL dufur (not signed off): 27 passed; failed:
record; open: mutants, drc``. The DRC lines were::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/M3Fil.h: 9 of '5.18. M3Fil.h: ... [%]: 25.00'
    fail rule/M4Fil.h: 8 of '5.18. M4Fil.h: ... [%]: 25.00'
    fail rule/M5Fil.h: 9 of '5.18. M5Fil.h: ... [%]: 25.00'

Every other rule of the main deck found nothing, so with the extra rules
left out the GDS fails on the metal density of the kit's fill alone. The
mutant survivors are those of the earlier runs (Testbench, section 6).

3 Causes and fixes
==================

The record check is new with this version of the sign-off command: it holds
the main figures of a whole run to a committed runs/signoff.csv, which a run
with ``--record`` writes. The metal density misses come from the kit's metal
fill, which leaves too little metal in the core windows where the routing
is sparse. Both are taken up by the next whole run.

4 Not run
=========

The kit's extra DRC rules were not run in S2. The scan shift, netlist
unknowns, idle memory, clock insertion and power scripts were run on the same
layout outside the sign-off command; their results are in the runs table.
