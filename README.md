# Dufur-PM

Dufur-PM is a multi-heterodyne phase meter chip for wafer-stage
interferometry in IHP SG13G2. An external 14-bit ADC delivers up to eight beat
tones at 40 MS/s. The chip splits each 32-sample frame into 17 bins with a
polyphase filter bank and a real FFT, or computes the bins directly when two
or fewer tones are enabled, cancels neighboring tones' leakage, tracks every
tone with a time-shared phase-locked loop on a 137.5 MHz core clock (150 MHz
in the faster grade), and returns a 48-bit phase per tone per frame on a
16-bit output link.
Configuration arrives as packets on a 4-bit input link. The core has six
SRAMs and sits in a 63-pad ring.

![Final layout, run E6](runs/routed.png)
![Final layout of the 150 MHz grade, run K9](runs/routed_150.png)

Release 1.6 is signed off. `make signoff` from a clean checkout of commit
bbb142c (run M13) built all four layouts, E6 (137.5 MHz), K9 (the 150 MHz
grade, `GRADE=150`), and Q11 and Q12 with spare cells for metal-only
changes (`SPARE=1`), and passed 82 of 82 steps: the sign-off command ended
SIGNOFF PASS with the release bars on all four levels (runs R22 to R25),
and every own check passed, the space beside wide TopMetal2 lines
(`make tm2-space`) included. The kit's extra DRC rules, which the sign-off
run leaves out at this size, were not run on release 1.6's GDS;
signoff/pending and [runs/release_1_6.rst](runs/release_1_6.rst) say so.

## Targets and results

Each figure names the run that made it; the runs are recorded in
[runs/](runs/README.rst) and release 1.6's in
[runs/release_1_6.rst](runs/release_1_6.rst). The final layouts are E6
(release 1.0), K9 (the 150 MHz grade), and Q11 and Q12, the same with spare
cells. M13 built them from a clean checkout, and R22 to R25 are its runs of
the sign-off command with the release bars on the four levels. The own
checks named in the table are steps of M13. F31 to F34 are the sign-off's
slack check on each layout with its metal fill grounded, as steps of M13,
and "fill-timing" is the flow's own timing of the fill in M13.

| Target | Limit | Release 1.0 | Run | 150 MHz grade | Run | Release 1.0 with spares | Run | 150 MHz with spares | Run |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, all modes and corners | 7.272 ns; 6.667 ns | setup +0.657 ns, hold +0.055 ns (sign-off slack check, 42 items) | R22 | setup +0.269 ns, hold +0.057 ns (42 items) | R23 | setup +0.657 ns, hold +0.056 ns (42 items) | R24 | setup +0.269 ns, hold +0.057 ns (42 items) | R25 |
| Timing with the metal fill | no negative slack | setup +0.536 ns, hold +0.071 ns with grounded fill in the sign-off's timing; +0.630 and +0.078 ns in the flow's | F31, fill-timing | setup +0.159 ns, hold +0.070 ns grounded in the sign-off's; +0.249 and +0.089 ns in the flow's | F32, fill-timing | setup +0.536 ns, hold +0.071 ns grounded in the sign-off's | F33 | setup +0.158 ns, hold +0.070 ns grounded in the sign-off's | F34 |
| Size | about 54,000 cells at LANES = 3 (about 32,000 before synthesis) | 54,176 cells, 8,520 flip-flops | R22 | 56,204 cells, 8,520 flip-flops | R23 | 54,176 cells in synthesis; 65,621 placed, 1,368 of them spares | R24 | 56,204; 67,697 placed, 1,368 spares | R25 |
| Size ceiling | 64,000 cells planned | 52,028 logic cells, buffers and ties aside | R22 | 54,329 | R23 | 52,028 | R24 | 54,329 | R25 |
| Die | at most 5,852,000 um2 (frozen outline) | 2419 x 2419 um, 5,851,561 um2; start utilization 52.73%, 55.86% placed | R22, floorplan-targets | the same outline; start utilization 53.34%, 56.43% placed | R23 | the same outline; 56.59% placed | R24 | the same outline; 57.16% placed | R25 |
| Full-load throughput | 8 tone updates per frame | 8.000 | R22 | 8.000 | R23 | 8.000 | R24 | 8.000 | R25 |
| Loop latency | 26 cycles | 23 worst (tones in bins 5, 7, 9, 11), 167 ns | unit-loop | 23 cycles, 153 ns (bound 173 ns) | unit-loop | as release 1.0 | - | as the grade | - |
| Flip-flops behind a clock gate | 90% | 98.3% of 8,520 on the final netlist | gated-share | 98.3% of 8,520 | gated-share | 98.3% of 8,520, spares left out | gated-share | 98.3% of 8,520, spares left out | gated-share |
| Idle power | 15% of the grade's full load | 6.6% (1.67 of 25.12 mW) on the routed netlist | power-ratios | 6.8% (1.71 of 25.35 mW) | power-ratios | 6.6% (1.67 of 25.13 mW) | power-ratios | 6.8% (1.71 of 25.36 mW) | power-ratios |
| Two-tone power | 70% of the grade's full load | 68.8% (17.28 of 25.12 mW) on the routed netlist | power-ratios | 68.0% (17.24 of 25.35 mW) | power-ratios | 68.8% (17.28 of 25.13 mW) | power-ratios | 68.0% (17.24 of 25.36 mW) | power-ratios |
| Only u_ofifo selected when idle | every cycle | 0 cycles of other macros in the idle window; bench assertion in the idle run | idle-memories | 0 cycles at 6.667 ns | idle-memories | 0 cycles | idle-memories | 0 cycles | idle-memories |
| Core clock insertion | 3.5 ns | 2.304 ns from the pad with the late derate, slow corner; all seven root gates within 17.3 um of the core centre | clock-insertion | 2.072 ns; root gates within 21.2 um | clock-insertion | 2.307 ns; root gates within 17.3 um | clock-insertion | 2.072 ns; root gates within 21.2 um | clock-insertion |
| Static IR drop | 2% per rail at 1.25 x the grade's full load | 1.39% VDD, 0.99% VSS (own map); sign-off at full load 0.51% (limit 1.6%) | ir-map, R22 | 1.13% VDD, 0.94% VSS; sign-off 0.51% | ir-map, R23 | 1.39% VDD, 0.99% VSS; sign-off 0.51% | ir-map, R24 | 1.13% VDD, 0.94% VSS; sign-off 0.51% | ir-map, R25 |
| Scan chains | every chain shifts | 14 of 14 chains, five patterns | scan-shift | 14 of 14 chains | scan-shift | 14 of 14 chains | scan-shift | 14 of 14 chains | scan-shift |
| Control outputs known after reset | every cycle | 0 unknown in 500 host cycles | netlist-xcheck | 0 unknown | netlist-xcheck | 0 unknown | netlist-xcheck | 0 unknown | netlist-xcheck |
| BIST on the final netlist | passes and detects | bist passes; a stuck cell in each of the six macros is named by BIST | bist-netlist, R22 gatesim | the same | bist-netlist, R23 gatesim | the same as release 1.0 | bist-netlist, R24 gatesim | the same as release 1.0 | bist-netlist, R25 gatesim |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | R22 | 99.4% and 98.5% | R23 | 99.4% and 98.6% | R24 | 99.4% and 98.5% | R25 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | R22 | 26 of 30, 17 of 20 | R23 | 26 of 30, 17 of 20 | R24 | 26 of 30, 17 of 20 | R25 |
| DRC and LVS | clean | DRC clean (main and density rules), LVS clean (25 items) | R22 | the same | R23 | DRC clean, LVS clean (25 items) | R24 | DRC clean, LVS clean (25 items) | R25 |
| DRC, the kit's recommended rule TM2.bR | no marker | 0 markers | tm2-space | 0 markers | tm2-space | 0 markers | tm2-space | 0 markers | tm2-space |
| DRC, the kit's extra rules | clean | not run on release 1.6's GDS (release 1.2.1's: no marker, X2) | - | not run (release 1.2.1's: X3) | - | not run (release 1.2.1's: X4) | - | not run (release 1.2.1's: X5) | - |
| Hand-off views against sign-off | stated tolerance | func setup +0.582 against +0.657 ns (0.145), hold +0.061 against +0.055 ns (0.020) | views-check | func setup +0.202 against +0.269 ns (0.133), hold +0.058 against +0.057 ns (0.020) | views-check | func setup +0.582 against +0.657 ns (0.145), hold +0.061 against +0.056 ns (0.020) | views-check | func setup +0.198 against +0.269 ns (0.133), hold +0.058 against +0.057 ns (0.020) | views-check |
| Models' rst_n arcs against the netlist | no more optimistic (0.001 ns) | func pessimistic by 0.000 to 0.081 ns at every corner; shift 0.522 ns pessimistic at the slow corner | views-check | func pessimistic by 0.000 to 0.043 ns at every corner; shift 0.159 ns pessimistic at the slow corner | views-check | passed: no arc more than 0.001 ns optimistic | views-check | passed: no arc more than 0.001 ns optimistic | views-check |
| Reset clear of out_valid and out_data | 12 ns clock-to-output (8 ns external) | latest 9.31 ns at the slow corner, slack +2.49 ns; the probe at 19.5 ns external fails (-3.34 ns) | link-clear | latest 9.13 ns, slack +2.67 ns; probe fails (-3.26 ns) | link-clear | latest 9.31 ns, slack +2.49 ns; probe fails (-3.34 ns) | link-clear | latest 9.13 ns, slack +2.67 ns; probe fails (-3.26 ns) | link-clear |

## Release 1.0

Release 1.0 is the layout of run E2 with its GDS (seal ring, bond pads and
metal fill), the hand-off views of `make views` (LEF, Liberty per mode and
corner, netlist, SPEF per corner, SDC per mode), the pinout
([doc/pinout.rst](doc/pinout.rst)), the workload power figures and the
full-load IR map of [doc/own_checks.rst](doc/own_checks.rst) and
[runs/ir_map.png](runs/ir_map.png), and BIST shown passing and detecting on
the final netlist. The integration notes
([doc/integration.rst](doc/integration.rst)) give the board connections, the
start-up sequence, the link framing, test access and the known limitations.

Nothing is open: signoff/pending is empty. The kit's extra DRC rules, which a
release of over 10,000 cells leaves out of the sign-off run, are judged
apart in run X2.

Known limitations, with their figures in the integration notes, section 7:
the output pads drive the board's 10 pF, above their Liberty limits of 2.6 pF
and 1.2 ns transition (timed within their delay tables); the metal fill is
in the GDS alone, so the sign-off timing does not see it; the fill timing
leaves +0.470 ns of setup with grounded fill (F7), and read +0.014 ns (F6)
while the layout tool's extraction still put 1.6 pF of pad metal on each
port net; the views' Liberty
models carry no derates, and their rst_n arcs, raised in release 1.2.1 to
the netlist's bound, are up to 0.31 ns pessimistic in shift mode.

## Release 1.1

Release 1.1 adds the 150 MHz grade to release 1.0. The RTL, the testbench
and its cases, the outline and pad ring, the macros, the other clocks, the
modes and every port are those of release 1.0; only the core clock runs at
6.667 ns. `make ... GRADE=150` builds the grade into build/grade_150 with
the same scripts and constraints, and signoff/dufur_150.toml signs it off
against its locked limits. The default build stays release 1.0, whose DEF
and netlists rebuild identical to run E2's. The grade closed in its third
layout: the lockup latches of the scan chains stand beside the flip-flop
that takes their bit, and its ECO sizes cells only and keeps 0.20 ns for
the metal fill ([runs/grade_closure.rst](runs/grade_closure.rst)).

The grade hands over the same items as release 1.0: its GDS with seal ring,
bond pads and fill, the views of `make views GRADE=150`, the pinout, which
is unchanged, the workload power figures and the IR map
([runs/ir_map_150.png](runs/ir_map_150.png)), and BIST shown on its final
netlist. The integration notes give the status interval and BIST time per
grade, and the grade's views and fill figures (section 6.5).

Nothing is open: signoff/pending is empty for both levels. The kit's extra
DRC rules found no marker on the grade's GDS either (run X3).

Known limitations of the grade, beyond those of release 1.0: its setup
margin with the metal fill is thin, +0.035 ns in the sign-off's own timing
with every fill square grounded (F9), and +0.131 ns in the flow's (F8); its
netlist fills the frozen core to 53.39% at the start, above the 53% at
which release 1.0 froze the outline, since the outline is kept for the
grade.

## Release 1.2

Release 1.2 adds spare cells to the final layouts of both grades, so that
a later logic fix can be made in the metal and via layers alone. An ECO on
each signed-off layout (E2 and K3) places 76 clusters of 18 cells on
average, 1,368 cells and 21,305 um2 in all, on a grid of 170.9 um: inverters,
NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, a buffer of drive 4, two scan
flip-flops with reset, a clock gate in every second cluster, and tie cells
that hold every input, clock pins and resets included, low. Every placed
cell of E2 and K3 keeps its place, size and connections; only fill cells
make way, and only the spares' 342 tie nets are routed, with every other
net held as it stands. `make gds SPARE=1` and `make gds SPARE=1 GRADE=150`
build the levels `dufur_spare` and `dufur_150_spare` into build/spare and
build/grade_150_spare, and their configurations hold a frozen table that
starts from E2 and K3. The integration notes, section 8, tell how a fix
uses the spares and is signed off, and the spare-cell record
([runs/spare_cells.rst](runs/spare_cells.rst)) gives the runs.

![Release 1.0 with spare clusters, run Q5](runs/routed_spare.png)
![150 MHz grade with spare clusters, run Q6](runs/routed_150_spare.png)

The pictures mark each cluster by a hatched box; the IR maps of the spare
layouts are [runs/ir_map_spare.png](runs/ir_map_spare.png) and
[runs/ir_map_150_spare.png](runs/ir_map_150_spare.png). Releases 1.0 and 1.1
rebuilt unchanged from commit b62c18f (M5), whose later commits change
documents and records alone, and the RTL and the testbench do not change.

Nothing is open: signoff/pending is empty for all four levels. Spare
figures of M5: 76 clusters on either grade, 1,368 cells and 21,305 um2
(1.9% of the placed standard cells, final utilization +0.73 points), and
every standard cell within 276 um of a cluster on release 1.0 and 270 um
on the grade (mean 93 and 96 um); the worst lie in the routing channel
between the two bottom macros, where no cluster may go. The frozen check
finds 1,368 cells added and none moved, resized or removed, and 342
rerouted nets, the spares' own. The grade's spare layout keeps K3's thin
margin with grounded fill, +0.035 ns in the sign-off's own timing
(`make fill-slack`, a strict step of `make signoff` on every level since
release 1.2.1).

Known limitations of release 1.2: the kit's extra DRC rules were not run
on the spare layouts' GDS (release 1.2.1 ran them); the spares are not
exercised by any bench; the tie nets hold a few rings of wire through a pin
that the router left (5 on Q1 and 7 on Q2, with one more inherited from
K3), which the sign-off's checks pass; and a fix that uses a spare
flip-flop must join its clock, reset and scan chain and time the hold of
the leaf that it joins, as the integration notes, section 8, describe.

## Release 1.2.1

Release 1.2.1 changes no layout: the RTL, the testbench, the constraints and
the layouts E2, K3, Q1 and Q2 are those of release 1.2, and its GDS are
handed over unchanged. What changed:

- The kit's extra DRC rules judged both spare layouts' GDS (X4, X5):
  each ran 863 rules and counted no marker. The 857 markers where a bond
  pad meets its I/O cell lie inside the kit's black boxes, as in X2 and X3,
  so the spare ECO needed no fix.
- The rings on the spare tie nets come from the router's access to
  multi-part Metal1 pins, which its clean-up does not open, and not from the
  ECO's held wiring: three of five came back when the nets were routed again
  with every net free. The ECO is therefore unchanged, and each ring holds
  one via more than a tree needs, on nets held at 0 V.
- The Liberty models' rst_n arcs are raised by the capture clock's insertion
  delay, so that no model is more than 0.001 ns more optimistic than the
  netlist, and `make views-check` judges them clock by clock. On the views
  of release 1.2 it fails on all 12 arcs (L1), by up to 1.84 ns.
- `make fill-slack` is a strict step of `make signoff` on all four levels:
  +0.363 ns setup and +0.052 ns hold on release 1.0 and its spare layout,
  +0.035 and +0.070 ns on the grade and its spare layout.

M7, `make signoff` from a clean checkout of commit 4b20fdf, rebuilt E2, K3,
Q1 and Q2 with identical DEF and netlists (b8f55a4a, df781237, d4f0a24c,
6647d967), so releases 1.0, 1.1 and 1.2 rebuild unchanged, and passed 74 of
74 steps with SIGNOFF PASS and the release bars on all four levels. The
commits after 4b20fdf change documents and records alone. An earlier run,
M6, started beside X4 and X5, lost the grade's sign-off run to the kernel's
out-of-memory killer and passed 72 of 74 steps
([runs/release_1_2_1.rst](runs/release_1_2_1.rst)).

Nothing is open: signoff/pending is empty for all four levels. Known
limitations: the shift-mode rst_n arcs are up to 0.31 ns pessimistic,
since the raised value is the flip-flops' insertion and the worst register
is a clock gate; the rings stay in Q1 and Q2; and the grade's margin with
grounded fill stays thin (+0.035 ns).

## Release 1.3

Release 1.3 mends two faults at the ports and the placement of one root
gate, and lays out all four levels again from the changed RTL and scripts
([runs/release_1_3.rst](runs/release_1_3.rst)):

- A RESET packet for the output link or the datapath now reaches out_valid
  and out_data only just after a rising edge of host_clk. The request is
  synchronized to host_clk before it asserts the link's reset, and the
  output FIFO's write side follows the read side into reset and out of it
  (interface specification, section 6). Before, the pins were cleared at a
  core clock edge between two host_clk rises.
- A RESET packet during BIST no longer makes BIST fail on fault-free
  macros. The SRAM wrappers' read registers and the reader's stop handshake
  are reset by rst_n alone, so a RESET during BIST resets its domains and
  BIST still reports 0x3F on a good chip (interface specification,
  section 5).
- The clock-tree script finds the seven root gates by query and places all
  of them, the direct-bin unit's gate included, at the core centre, and
  `make clock-insertion` fails unless each lies within 30 um of it.

The bench runs link_resets and bist_resets and an assertion on the link
pins show both faults: they fail on the RTL of release 1.2.1 and pass on
release 1.3's, at both grades. The sign-off command takes twelve bench runs
at most, so these two run in the project's own bench targets and not in
the sign-off's bench.

The grade's first layout with the new RTL (K4) signed off, but its setup
slack with grounded fill was -0.056 ns (F15). The grade's ECO margin went
from 0.20 to 0.35 ns, and the next layout (K5) leaves +0.096 ns with
grounded fill (F16). Release 1.0's flow settings are unchanged.

The views check failed in M8 on the grade, where a model's rst_n arc was
0.0017 ns optimistic against a limit of 0.001 ns; each row of that arc is
now raised by the largest insertion of its own and its neighbouring rows,
and the views check passed on all four levels in M9. The spare ECO places
each cluster's flip-flops and clock gate into clear gaps near its point,
so that the widest cluster is 108.96 um on Q5 and 96.00 um on Q6 (target
120 um); the worst distance from a standard cell to a cluster grew to
299.5 um and 337.4 um. signoff/pending lists what is open: the kit's extra
DRC rules, which the sign-off run leaves out at this size and which were not
run on release 1.3's GDS. The limitations of release 1.2.1 stand, with the
figures of the new layouts in the integration notes, section 7.

## Release 1.4

Release 1.4 mends one fault of release 1.3 in the packet unit, makes the
timing of the output pins' reset clear a step of `make signoff`, and lays
out all four levels again from the changed RTL
([runs/release_1_4.rst](runs/release_1_4.rst)):

- A STATUS_REQUEST executed right behind a RESET of the output link or the
  datapath, and a periodic request that falls due before the reset reaches
  the frame builder, is answered by a status frame once the link has left
  reset, and a BIST_START behind such a RESET is judged with the output
  FIFO empty (interface specification, section 6). The bench run
  reset_status, in the project's own bench targets, fails on release 1.3's
  RTL and passes on release 1.4's at both grades.
- `make link-clear` times the clear of out_valid and out_data by a reset on
  each level's views, after a probe that must fail against a budget that the
  path cannot meet, and is a step of `make signoff` on all four levels
  (own checks, section 12).
- The clock-tree stage gives the rst_n pad's net a reset tree however few
  its loads, which the grade's layout needed with the new RTL.

No ECO script or metal patch of an earlier release fell out of use: the
timing ECO (flow/eco.tcl) and the spare ECO (flow/spare.tcl) run in every
build. Known limitations: no bench run times a periodic request into the
window between a RESET and the frame builder's reset, and none sends
BIST_START right behind a RESET; in test_mode a packet reset resets no
domain, so after a RESET of the link or the datapath no status frame is
started and BIST_START waits until rst_n (packet interface implementation,
section 9).

## Release 1.5

Release 1.5 mends one fault in the coefficient path, which every earlier
release has, and lays out all four levels again from the changed RTL
([runs/release_1_5.rst](runs/release_1_5.rst)):

- A COEF_WRITE executed just ahead of a datapath RESET is now written to
  the inactive half whatever the spacing of the two packets (interface
  specification, section 6). The staging FIFO offers no word to the
  channelizer while a datapath reset is requested (packet interface
  implementation, section 4.3). The bench run coef_reset, in the project's
  own bench targets, fails on release 1.4's RTL and passes on release
  1.5's at both grades.

No ECO script or metal patch of an earlier release fell out of use: the
timing ECO (flow/eco.tcl) and the spare ECO (flow/spare.tcl) run in every
build. Known limitations: no bench run places a datapath RESET a few idle
host cycles behind a COEF_WRITE while tones run, and that case rests on the
same rule. The limitations of release 1.4 stand, with the figures of the
new layouts in the integration notes, section 7. The grade's setup margin
with grounded fill is +0.159 ns (F28), and the worst distance from a
standard cell to a spare cluster is 344.6 um on Q9 and 303.8 um on Q10.

## Release 1.6

Release 1.6 keeps the RTL of release 1.5, widens the gap between the core
ring's lines, and lays out all four levels again
([runs/release_1_6.rst](runs/release_1_6.rst)):

- The core ring's VDD and VSS lines, 10 um wide, stand 5 um apart on both
  top metals, as the kit's recommended rule TM2.bR asks beside a TopMetal2
  line wider than 5 um over a run of more than 50 um (floorplan, section
  5.1).
- `make tm2-space` measures that rule on the final GDS, which the
  sign-off's DRC does not, and is a step of `make signoff` on all four
  levels (own checks, section 13). It fails on release 1.5's GDS with two
  markers, one on each TopMetal2 side of the ring (run Y2).

The RTL, the timing ECO (flow/eco.tcl) and the spare ECO (flow/spare.tcl)
are those of release 1.5. The grade's layout keeps K8's netlist and
figures; on release 1.0 the clock-tree stage places some cells differently,
and its setup slack is +0.657 ns (R22). Known limitations: the kit's own
TopMetal2 table, run alone with its recommended rules, reports no marker
on release 1.5's ring (run Y1), so the rule rests on the project's own
check. The kit's other recommended rules cover MIM capacitors and npn
transistors, which the design has none of, and the bond pads' exit metal
(Pad.fR), whose markers at the kit's bond pads the sign-off notes and does
not count (own checks, section 13). The two-tone ratio of release 1.0 is 68.8% against the 70% limit. The
limitations of release 1.5 stand, with the figures of the new layouts in
the integration notes, section 7. The grade's setup margin with grounded
fill is +0.158 ns (F34), and the worst distance from a standard cell to a
spare cluster is 356.0 um on Q11 and 303.8 um on Q12.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The integration checks: models, unit benches, the sign-off command's lock, design, bench, coverage and mutants checks, the bench's internal assertions, BIST fault detection and random power-up runs, the flow through placement, the gated flip-flop share, equivalence of the placed netlist, the early sign-off and the floorplan targets |
| `make signoff` | Both grades' layouts and their spare layouts from clean folders to GDS, every check of the sign-off command with the release bars on all four levels, and the own checks of each |
| `make ... GRADE=150` | Any target for the 150 MHz grade, in build/grade_150 |
| `make ... SPARE=1` | Any target for a grade's layout with spare cells, in build/spare or build/grade_150_spare |
| `make spare-figures SPARE=1` | Cluster count, spare area and each standard cell's distance to its nearest cluster |
| `make fill-slack` | The sign-off command's slack check on the final layout with its metal fill as grounded metal in the DEF |
| `make endpoint-classes` | Every endpoint under a slack threshold, sorted by class and cause, from a sign-off run's parasitics |
| `make design-files` | design_150.json from design.json at the grade's period |
| `make bench-verilator` | The top-level testbench runs |
| `make place` | Synthesis, floorplan, scan swap, power grid and placement into build/flow |
| `make picture` | The layout picture of the placed design |
| `make gds` | The layout through the clock trees, routing, the repair on extracted wires and the GDS |
| `make views` | The hand-off views of the final layout: GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode |
| `make views-check` | The views timed afresh against the sign-off run of the same layout, and each model against the netlist port by port |
| `make pinout-check` | The pinout document against the final DEF, pad by pad |
| `make tm2-space` | The space beside TopMetal2 lines wider than 5 um on the final GDS (rule TM2.bR) |
| `make link-clear` | The clear of out_valid and out_data by a reset, timed on the views of each corner, after a probe that must fail |
| `make power POWER_STAGE=final` | Workload power by unit and clock class and the two budget ratios on the routed chip |
| `make ir-map` | The static IR drop map at 1.25 times full-load power, runs/ir_map.png |
| `make fill-timing` | Setup and hold of the final layout with its metal fill as floating and grounded metal |
| `make bench-checks` | The bench runs with assertions on the clock gates, bin_first and idle macro selection |
| `make bist-faults`, `make bist-netlist` | BIST with a stuck cell in each macro in turn, on RTL and on the final netlist |
| `make reset-states` | The bench runs from random power-up states |
| `make cases` | Regenerates the testbench cases from the model |

The test command is `make ci`. The project needs the sign-off command
`signoff`, Verilator, OpenROAD, Python 3 with NumPy, and the synthesis,
place-and-route, simulation and equivalence tools named with their versions
and steps in [tools/README.rst](tools/README.rst). The IHP SG13G2 kit is read
from `$PDK_ROOT`, and `build/` may be a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The chip: clocks, resets, units, memories, timing, power budget, test, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, registers, frames, BIST and resets as seen from outside |
| [doc/numerics.rst](doc/numerics.rst) | The datapath arithmetic, bit for bit |
| [doc/clocking.rst](doc/clocking.rst) | Clock gates, reset synchronizers, crossings and BIST |
| [doc/packet.rst](doc/packet.rst) | The packet interface implementation |
| [doc/floorplan.rst](doc/floorplan.rst) | Die, macros and power grid |
| [doc/pinout.rst](doc/pinout.rst) | The pad ring |
| [doc/testbench.rst](doc/testbench.rst) | The testbench runs |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and their fixes |
| [doc/integration.rst](doc/integration.rst) | Board connections, start-up, output link, test and hand-off |
| [doc/scan.rst](doc/scan.rst) | Scan chains and the gate-level checks |
| [doc/own_checks.rst](doc/own_checks.rst) | The checks that the sign-off command does not make |
