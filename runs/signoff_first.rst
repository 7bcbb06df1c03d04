.. ============================================================================
.. signoff_first.rst
.. First whole sign-off run of the routed chip
.. ============================================================================

==========================
First whole sign-off (S1)
==========================

1 Run
=====

Run S1 is ``signoff run signoff/dufur.toml -D flow=build/be/flow -j 8`` on the
routed and filled layout of run B6, with both modes (func, shift) at the
slow, typical and fast corners. It judged the layout against the RTL of the
time, before the reset bypass, the bond pad views and the crossing entries
that followed from it. The checks and their verdicts are given in the
following table.

===========  =======  ============================================================
Check        Verdict  Result
===========  =======  ============================================================
lock         pass     The locked limits are unchanged
design       pass
bench        pass     Nine runs, tone updates per frame 8
size         pass
placement    pass
structure    fail     25 scan lockup latches not listed
grid         pass
antenna      pass
mutants      error    A bench run failed on the RTL as the mutation flow reads it
crossings    fail     22,214 crossings without an entry
coverage     pass     99.1% of lines, 98.1% of branches
parasitics   pass
electrical   pass
slack        pass     42 items, setup +0.741 ns, hold +0.014 ns (fast corner)
corners      pass
macros       error    The bond pad had no Liberty or model
exceptions   pass
clocks       pass     13 items, mean clock latency 2.03 ns
constrained  pass
sdc          pass
equiv        fail     out_data[13:0] differ, test_mode not held
gatesim      pass     18 items
routing      pass
power        pass
ir           pass     0.53% worst static drop on VDD and on VSS
rtl          fail     981 register next states differ, 1,199 registers unpaired
lvs          fail     The GDS lacks 1,058,854 shapes of the database
drc          see 3
===========  =======  ============================================================

2 Causes and fixes
==================

The lockup latches were listed under ``[[allow]]``. The crossings failed
because each reset synchronizer's test bypass, a multiplexer, was built with
a consensus gate that passes the raw reset on in functional mode. The bypass
became an OR, which is equal in every reachable state, and the synchronisers,
qualified FIFO words and reset synchronizers were listed. On the layout of
the current RTL (build/flow) the crossings and structure checks then pass,
with 7 items each. The bond pad became a platform cell with a Liberty view
of its own, after which equiv and macros pass on the same layout
(``--only equiv,macros,structure``: 6, 15 and 7 items). Equivalence needed
test_mode held at 0, since the chain ends join out_data only in test mode.

The mutation flow's no-mutant run failed because the flow wrote a variable
part-select of the configuration unit as a select with a negative base, which
the two-state simulator evaluates wrongly. The store now uses a constant
index per tone, and the mutants check runs (runs table and Testbench).

The rtl check pairs registers one by one. Synthesis merges equal registers
and re-encodes pipeline bits in the CORDIC, canceller, channelizer and FFT,
so 3,022 points stay unpaired or differ. the equivalence checker proves the placed and the
routed netlists of build/flow equal to the RTL (41 s each), so those units
are listed under ``[[retimed]]``. The rtl check then passes on that layout
(7 items, 336 of 27,757 compare points resting on 20,000 random cycles).

The LVS failure comes from the GDS merge, which lost the routed wires and
vias of the database. Its repair is recorded in gds_lvs.rst.

3 Not run or open
=================

The DRC of S1 had not finished when this record was written. A whole run
after the fixes above has not been made, so S1 remains the only whole run.
